#!/usr/bin/env python3
"""Copy a netlist with one gate swapped for its pin-compatible complement."""

import re
import sys

# Gates that share pin names and compute different functions
PAIRS = [
    ("XOR2x2", "XNOR2x2"),
    ("XNOR2x2", "XOR2x2"),
    ("AND2x2", "OR2x2"),
    ("OR2x2", "AND2x2"),
    ("NAND2x1", "NOR2x1"),
    ("NOR2x1", "NAND2x1"),
]


def main():
    source, target = sys.argv[1:3]
    text = open(source).read()
    for gate, complement in PAIRS:
        pattern = re.compile(r"^(\s*)%s(_ASAP7_75t_\w+\s)" % gate, re.M)
        match = pattern.search(text)
        if match:
            text = text[:match.start()] + match.group(1) + complement + match.group(2) + text[match.end():]
            open(target, "w").write(text)
            print("swap_gate: line %d now holds %s in place of %s" % (text.count("\n", 0, match.start()) + 1, complement, gate))
            return
    sys.exit("swap_gate: none of the listed gates is in %s" % source)


if __name__ == "__main__":
    main()
