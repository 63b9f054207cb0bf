"""GDS of a level: its DEF with the cells' own layouts merged in."""
import argparse
import os
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--allow-empty", default="")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # DEF AND LEF
    # Cells stay empty shells here; their layouts come from the GDS files, and
    # the LEF paths are absolute, since the technology counts them from the DEF.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    lefdef.lef_files = [os.path.abspath(path) for path in args.lef]
    lefdef.macro_resolution_mode = 2
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()

    # CELL LAYOUTS
    for path in args.gds:
        layout.read(path)

    # EMPTY CELLS
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    empty = []
    for index in top.called_cells():
        cell = layout.cell(index)
        if cell.is_empty() or cell.bbox().empty():
            if allowed is None or not allowed.fullmatch(cell.name):
                empty.append(cell.name)
    if empty:
        print(f"gds: {len(empty)} cells have no layout, first {sorted(empty)[:5]}")
        return 1

    # OUTPUT
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            cell.prune_cell()
    layout.write(args.out)
    print(f"gds: {top.name} written to {args.out} with {len(top.called_cells())} cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
