#!/usr/bin/env python3
"""Compare two SPEF files of one layout net by net.

Prints the nets that each file holds, the total capacitance and summed
resistance of the nets that both hold, and percentiles of the ratio of each
net's capacitance in the first file to that in the second. A file that holds
no net, or a line of a net section that cannot be read, stops the script
with an error, so that no figure is printed from a file that was not read.
"""
import argparse
import sys

UNITS = {"F": 1.0, "PF": 1e-12, "FF": 1e-15, "NF": 1e-9, "UF": 1e-6,
         "OHM": 1.0, "KOHM": 1e3, "MOHM": 1e6}


def read_spef(path):
    """Capacitance (F) and summed resistance (ohm) of each net, by name."""
    names = {}
    nets = {}
    cap_unit = None
    res_unit = None
    section = None
    net = None
    with open(path, errors="replace") as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words or words[0].startswith("//"):
                continue
            key = words[0]
            if key == "*C_UNIT":
                cap_unit = float(words[1]) * UNITS[words[2].upper()]
            elif key == "*R_UNIT":
                res_unit = float(words[1]) * UNITS[words[2].upper()]
            elif key == "*NAME_MAP":
                section = "names"
            elif section == "names" and key.startswith("*") and key[1:].isdigit():
                names[key] = words[1]
            elif key == "*D_NET":
                if cap_unit is None or res_unit is None:
                    raise ValueError(f"{path}:{number}: a net before the units")
                net = names.get(words[1], words[1]).replace("\\", "")
                nets[net] = [float(words[2]) * cap_unit, 0.0]
                section = "net"
            elif key == "*RES" and net is not None:
                section = "res"
            elif key in ("*CONN", "*CAP") and net is not None:
                section = key
            elif key == "*END":
                net = None
                section = None
            elif key.startswith("*") and net is None and not key[1:].isdigit():
                section = key
            elif section == "res":
                if len(words) != 4:
                    raise ValueError(f"{path}:{number}: unread resistor line: {line.strip()}")
                nets[net][1] += float(words[3]) * res_unit
            elif section == "names" and not key.startswith("*"):
                raise ValueError(f"{path}:{number}: unread name map line: {line.strip()}")
    if not nets:
        raise ValueError(f"{path}: no net")
    return nets


def percentile(values, share):
    index = min(len(values) - 1, max(0, round(share * (len(values) - 1))))
    return values[index]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("first")
    parser.add_argument("second")
    parser.add_argument("--floor-ff", type=float, default=0.01,
                        help="nets under this capacitance in the second file are left out of the ratios")
    arguments = parser.parse_args()
    try:
        first = read_spef(arguments.first)
        second = read_spef(arguments.second)
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f"spef_compare: FAIL {error}")
        return 1
    common = sorted(set(first) & set(second))
    if not common:
        print("spef_compare: FAIL the files share no net")
        return 1
    print(f"spef_compare: {len(first)} nets in {arguments.first}, {len(second)} in {arguments.second}, "
          f"{len(common)} in both")
    for label, data in (("first", first), ("second", second)):
        cap = sum(data[name][0] for name in common)
        res = sum(data[name][1] for name in common)
        print(f"spef_compare: {label}: total capacitance {cap * 1e12:.1f} pF, summed resistance {res / 1e6:.1f} Mohm")
    floor = arguments.floor_ff * 1e-15
    ratios = sorted(first[name][0] / second[name][0] for name in common if second[name][0] > floor)
    if not ratios:
        print("spef_compare: FAIL no net above the capacitance floor")
        return 1
    print("spef_compare: capacitance ratio first / second per net, 1st / 50th / 99th percentile: "
          + " / ".join(f"{percentile(ratios, share):.2f}" for share in (0.01, 0.5, 0.99))
          + f" ({len(ratios)} nets over {arguments.floor_ff} fF)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
