#!/usr/bin/env python3
"""Cell counts of a flat netlist by unit, kind and threshold flavour."""

import argparse
import collections
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*|\\\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0", "supply1"}
MACROS = ("fakeram7_",)
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


def kind_of(master):
    if master.startswith(MACROS):
        return "macro"
    if master.startswith(("DFF", "SDF", "ASYNC_DFF")):
        return "register"
    if master.startswith("ICG"):
        return "clock gate"
    if master.startswith(("BUF", "HB")) or master.startswith("INVx"):
        return "buffer or inverter"
    if master.startswith(("TIEHI", "TIELO")):
        return "tie"
    return "logic"


def flavour_of(master):
    match = re.search(r"_ASAP7_75t_(SL|L|R|SRAM)$", master)
    return {"SL": "SLVT", "L": "LVT", "R": "RVT", "SRAM": "SRAM"}[match.group(1)] if match else "-"


def unit_of(instance):
    name = instance[1:] if instance.startswith("\\") else instance
    head = re.split(r"[./]", name, maxsplit=1)
    return head[0] if len(head) > 1 else "(top)"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top", default="kalymnos_sou")
    arguments = parser.parse_args()

    text = open(arguments.netlist).read()
    start = re.search(r"\bmodule\s+%s\b" % re.escape(arguments.top), text)
    if not start:
        sys.exit("cell_counts: no module %s in %s" % (arguments.top, arguments.netlist))
    body = text[start.end():text.index("endmodule", start.end())]

    by_unit = collections.Counter()
    by_kind = collections.Counter()
    by_flavour = collections.Counter()
    unit_kind = collections.defaultdict(collections.Counter)
    unit_copies = collections.defaultdict(set)
    for master, instance in INSTANCE.findall(body):
        if master in KEYWORDS or master.startswith(PHYSICAL):
            continue
        instance_name = unit_of(instance)
        unit = re.sub(r"\d+$", "", instance_name)
        unit_copies[unit].add(instance_name)
        kind = kind_of(master)
        by_unit[unit] += 1
        by_kind[kind] += 1
        unit_kind[unit][kind] += 1
        if kind != "macro":
            by_flavour[flavour_of(master)] += 1

    cells = sum(by_unit.values())
    if cells == 0:
        sys.exit("cell_counts: no cells in %s" % arguments.netlist)
    macros = by_kind["macro"]
    print("netlist %s" % arguments.netlist)
    print("cells %d (macros %d, standard cells %d)" % (cells, macros, cells - macros))
    print()
    print("%-24s %7s %8s %10s %10s %12s" % ("unit", "copies", "cells", "per copy", "registers", "clock gates"))
    for unit, count in sorted(by_unit.items(), key=lambda item: -item[1]):
        copies = len(unit_copies[unit])
        print("%-24s %7d %8d %10d %10d %12d" % (unit, copies, count, count // copies, unit_kind[unit]["register"], unit_kind[unit]["clock gate"]))
    print()
    print("%-24s %8s" % ("kind", "cells"))
    for kind, count in sorted(by_kind.items(), key=lambda item: -item[1]):
        print("%-24s %8d" % (kind, count))
    print()
    standard = sum(by_flavour.values())
    print("%-24s %8s %8s" % ("flavour", "cells", "share"))
    for flavour, count in sorted(by_flavour.items()):
        print("%-24s %8d %7.1f%%" % (flavour, count, 100.0 * count / standard))


if __name__ == "__main__":
    main()
