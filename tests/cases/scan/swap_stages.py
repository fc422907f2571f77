#!/usr/bin/env python3
# Scan file with two neighbouring flops swapped
#
# Usage: swap_stages.py SCAN_FILE OUT_FILE [CHAIN] [STAGE]
# Swaps stage STAGE and STAGE + 1 (counted from scan_in, from 1) of chain CHAIN.

import sys

source, target = sys.argv[1], sys.argv[2]
chain = int(sys.argv[3]) if len(sys.argv) > 3 else 3
stage = int(sys.argv[4]) if len(sys.argv) > 4 else 100

lines = open(source).read().splitlines()
heads = [i for i, line in enumerate(lines) if line.startswith(f"chain {chain} ")]
if not heads:
    sys.exit(f"swap_stages: {source} has no chain {chain}")
first = heads[0] + stage
second = first + 1
if second >= len(lines) or lines[second].startswith("chain "):
    sys.exit(f"swap_stages: chain {chain} has no stage {stage + 1}")
lines[first], lines[second] = lines[second], lines[first]
open(target, "w").write("\n".join(lines) + "\n")
print(f"swap_stages: chain {chain} stages {stage} and {stage + 1} swapped "
      f"({lines[second]} and {lines[first]})")
