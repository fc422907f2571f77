#!/usr/bin/env python3
# Netlist with one scan link cut
#
# Usage: cut_link.py NETLIST SCAN_FILE OUT_NETLIST [CHAIN] [STAGE]
# Ties SI of stage STAGE (counted from scan_in, from 1) of chain CHAIN to 0.

import re
import sys

netlist, scan_file, target = sys.argv[1:4]
chain = int(sys.argv[4]) if len(sys.argv) > 4 else 5
stage = int(sys.argv[5]) if len(sys.argv) > 5 else 500

# Find the flop in the scan file
lines = open(scan_file).read().splitlines()
heads = [i for i, line in enumerate(lines) if line.startswith(f"chain {chain} ")]
if not heads:
    sys.exit(f"cut_link: {scan_file} has no chain {chain}")
flop = lines[heads[0] + stage].replace("\\", "")

# Tie its scan input low
text = open(netlist).read()
instance = re.compile(r"(\\" + re.escape(flop) + r" \s*\([^;]*?\.SI\()([^)]*)(\))", re.S)
text, count = instance.subn(r"\g<1>1'b0\g<3>", text, count=1)
if count != 1:
    sys.exit(f"cut_link: no SI pin of {flop} in {netlist}")
open(target, "w").write(text)
print(f"cut_link: SI of {flop} (chain {chain} stage {stage}) tied to 0")
