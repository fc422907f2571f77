#!/usr/bin/env python3
# GDS merge

import argparse
import sys

import klayout.db as kdb


def parse_arguments():
    parser = argparse.ArgumentParser(description="Stream a DEF with the layouts of its cells.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lyt", required=True, help="KLayout technology file with the layer map")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first, then cells")
    parser.add_argument("--gds", action="append", default=[], help="layouts of the cells")
    parser.add_argument("--black-box", default="", help="comma-separated masters that have no layout")
    parser.add_argument("--out", required=True)
    return parser.parse_args()


def main():
    args = parse_arguments()
    black_boxes = {name for name in args.black_box.split(",") if name}

    # Read the DEF with the LEF files named here
    # The technology file names its LEF relative to the DEF's folder, so the
    # list is replaced by absolute paths, or the routing vias would be lost.
    technology = kdb.Technology()
    technology.load(args.lyt)
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    lefdef.lef_files = args.lef
    lefdef.read_lef_with_def = False
    layout = kdb.Layout()
    print(f"gds: reading {args.def_file}")
    layout.read(args.def_file, options)
    top = layout.top_cell()
    print(f"gds: top cell {top.name}, {top.child_instances()} instances")

    # Find the masters that the kit's layouts define
    kit_cells = set()
    for path in args.gds:
        library = kdb.Layout()
        library.read(path)
        kit_cells.update(cell.name for cell in library.each_cell())
    masters = {layout.cell(index).name for index in top.each_child_cell()}
    missing = sorted(name for name in masters
                     if name not in kit_cells and name not in black_boxes and not name.startswith("VIA"))
    used_boxes = sorted(masters & black_boxes)

    # Empty the abstracts of the placed cells, then read the kit's layouts over them
    for name in masters:
        if name in kit_cells or name in black_boxes:
            layout.cell(name).clear()
    for path in args.gds:
        print(f"gds: merging {path}")
        layout.read(path)

    # Keep the top cell's tree alone
    merged = kdb.Layout()
    merged.dbu = layout.dbu
    merged_top = merged.create_cell(top.name)
    merged_top.copy_tree(top)
    empty = sorted(cell.name for cell in merged.each_cell()
                   if cell.is_empty() and cell.name not in black_boxes)
    orphans = sorted(cell.name for cell in merged.each_cell()
                     if cell.cell_index() != merged_top.cell_index() and cell.parent_cells() == 0)

    errors = 0
    for name in missing + empty:
        print(f"gds: error: {name} has no layout")
        errors += 1
    for name in orphans:
        print(f"gds: error: {name} is not placed under {top.name}")
        errors += 1
    for name in used_boxes:
        print(f"gds: {name} has no layout in the kit and stays an empty cell (black box)")
    if errors:
        print(f"gds: {errors} errors, {args.out} not written")
        return 1

    merged.write(args.out)
    print(f"gds: wrote {args.out}, {merged.cells()} cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
