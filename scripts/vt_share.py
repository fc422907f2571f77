#!/usr/bin/env python3
"""SLVT share of the standard cells in a netlist"""
import re
import sys
from collections import Counter

# Fill, decap and tap cells carry no logic and are left out of the share
PHYSICAL_ONLY = ("FILLER", "DECAP", "TAPCELL")

# Count every ASAP7 cell instance by its threshold flavour
def count_flavours(path):
    pattern = re.compile(r"^\s*(\w+_ASAP7_75t_(SL|L|R|SRAM))\s+\S+\s*\(")
    counts = Counter()
    with open(path) as netlist:
        for line in netlist:
            match = pattern.match(line)
            if match and not match.group(1).startswith(PHYSICAL_ONLY):
                counts[match.group(2)] += 1
    return counts

def main():
    if len(sys.argv) < 2:
        print("usage: vt_share.py NETLIST [MAX_PERCENT]")
        return 2
    path = sys.argv[1]
    limit = float(sys.argv[2]) if len(sys.argv) > 2 else 32.0
    counts = count_flavours(path)
    total = sum(counts.values())
    if total == 0:
        print(f"vt_share: FAIL no standard cell found in {path}")
        return 1
    names = {"SL": "SLVT", "L": "LVT", "R": "RVT", "SRAM": "SRAM"}
    for key in ("L", "SL", "R", "SRAM"):
        if counts[key]:
            print(f"vt_share: {names[key]:5s} {counts[key]:8d} {100.0 * counts[key] / total:6.2f}%")
    share = 100.0 * counts["SL"] / total
    verdict = "PASS" if share <= limit else "FAIL"
    print(f"vt_share: {verdict} SLVT {share:.2f}% of {total} cells, limit {limit:g}%")
    return 0 if verdict == "PASS" else 1

if __name__ == "__main__":
    sys.exit(main())
