#!/usr/bin/env python3
"""Difference of two flat netlists: registers added and removed, cells by type and by unit."""

import argparse
import collections
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*|\\\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0", "supply1"}
REGISTER = ("DFF", "SDF", "ASYNC_DFF")


def read_instances(path):
    with open(path) as netlist:
        text = netlist.read()
    instances = {}
    for master, name in INSTANCE.findall(text):
        if master in KEYWORDS:
            continue
        instances[name.lstrip("\\")] = master
    if not instances:
        sys.exit(f"netlist_difference: no instance found in {path}")
    return instances


def unit_of(name):
    parts = name.split(".")
    if len(parts) < 2:
        return "(top)"
    if parts[0] == "u_commit" and len(parts) > 2 and parts[1].startswith("g_stream"):
        return ".".join(parts[:3])
    return parts[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("changed")
    args = parser.parse_args()

    base = read_instances(args.base)
    changed = read_instances(args.changed)
    print(f"netlist difference: {args.base} ({len(base)} cells) to {args.changed} ({len(changed)} cells),"
          f" {len(changed) - len(base):+d}")

    # Registers by name
    base_registers = {n for n, m in base.items() if m.startswith(REGISTER)}
    changed_registers = {n for n, m in changed.items() if m.startswith(REGISTER)}
    added = sorted(changed_registers - base_registers)
    removed = sorted(base_registers - changed_registers)
    print(f"\nregisters: {len(base_registers)} to {len(changed_registers)}, {len(added)} added, {len(removed)} removed")
    for name in added:
        print(f"  added    {name} ({changed[name]})")
    for name in removed:
        print(f"  removed  {name} ({base[name]})")

    # Cells by type
    base_types = collections.Counter(base.values())
    changed_types = collections.Counter(changed.values())
    print("\ncells by type (base, changed, difference), where they differ:")
    for master in sorted(set(base_types) | set(changed_types)):
        delta = changed_types[master] - base_types[master]
        if delta:
            print(f"  {master:32s} {base_types[master]:7d} {changed_types[master]:7d} {delta:+6d}")

    # Cells by unit, from the hierarchical instance names
    base_units = collections.Counter(unit_of(n) for n in base)
    changed_units = collections.Counter(unit_of(n) for n in changed)
    print("\ncells by unit (base, changed, difference), where they differ:")
    for unit in sorted(set(base_units) | set(changed_units)):
        delta = changed_units[unit] - base_units[unit]
        if delta:
            print(f"  {unit:32s} {base_units[unit]:7d} {changed_units[unit]:7d} {delta:+6d}")

    # Instances by name: what a script finds from the difference
    only_changed = collections.Counter(changed[n] for n in changed.keys() - base.keys())
    only_base = collections.Counter(base[n] for n in base.keys() - changed.keys())
    same_name_other_type = sum(1 for n in changed.keys() & base.keys() if changed[n] != base[n])
    print(f"\ninstances by name: {sum(only_changed.values())} only in the changed netlist,"
          f" {sum(only_base.values())} only in the base, {same_name_other_type} with the same name and another type")


if __name__ == "__main__":
    main()
