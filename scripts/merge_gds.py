#!/usr/bin/env python3
"""Stream a routed DEF to GDS with the kit's cell layouts."""
import argparse
import re
import sys

import klayout.db as db


def parse_args():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--top", required=True, help="name of the top cell")
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt) for the layer map")
    parser.add_argument("--lef", action="append", default=[], help="LEF file, technology first")
    parser.add_argument("--gds", action="append", default=[], help="cell layouts to merge")
    parser.add_argument("--empty", default="", help="cells that may stay empty (regular expression)")
    parser.add_argument("--out", required=True, help="GDS to write")
    return parser.parse_args()


def main():
    args = parse_args()

    # Read the DEF with the LEF files named here, since the technology file's own LEF paths count
    # from the DEF's folder and a miss there only drops the vias with a warning.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False
    layout = db.Layout()
    print(f"merge: reading {args.def_file}")
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        print(f"merge: FAIL, no cell {args.top} in {args.def_file}")
        return 1

    # Empty every cell below the top, except the vias that the DEF reader made.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()

    # Fill the cells from the kit's layouts. A cell found in several files is taken from the last,
    # so that a block's layout, which holds the kit's cells again, adds no shapes twice.
    stream_options = db.LoadLayoutOptions()
    stream_options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    for path in args.gds:
        print(f"merge: reading {path}")
        layout.read(path, stream_options)

    # Keep only the tree below the top.
    merged = db.Layout()
    merged.dbu = layout.dbu
    merged_top = merged.create_cell(args.top)
    merged_top.copy_tree(top)

    # Stop on a cell with no layout, unless it may stay empty, and on a cell that nothing places.
    allowed = re.compile(args.empty) if args.empty else None
    errors = 0
    empty = 0
    for cell in merged.each_cell():
        if cell.is_empty():
            if allowed and allowed.fullmatch(cell.name):
                empty += 1
            else:
                print(f"merge: FAIL, cell {cell.name} has no layout")
                errors += 1
        if cell.cell_index() != merged_top.cell_index() and cell.parent_cells() == 0:
            print(f"merge: FAIL, cell {cell.name} is placed nowhere")
            errors += 1
    if errors:
        return 1

    merged.write(args.out)
    print(f"merge: wrote {args.out}, {merged.cells()} cells, {empty} kept empty")
    return 0


if __name__ == "__main__":
    sys.exit(main())
