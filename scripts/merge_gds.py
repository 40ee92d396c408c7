#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# merge_gds.py: GDS of a routed DEF with the kit's cell layouts
# -----------------------------------------------------------------------------

import argparse
import os
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tech", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--allow-empty", default="")
    parser.add_argument("--out", required=True)
    parser.add_argument("gds", nargs="+")
    args = parser.parse_args()

    # DEF with its LEFs named outright, so that vias and pins do not depend on
    # where the DEF lies
    tech = db.Technology()
    tech.load(args.tech)
    options = tech.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.map_file = os.path.join(os.path.dirname(os.path.abspath(args.tech)),
                                                  options.lefdef_config.map_file)
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"merge_gds: {args.def_file} has no cell {args.top}")

    # Cells keep only their names; their layouts come from the kit's GDS
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for gds in args.gds:
        layout.read(gds)

    merged = db.Layout()
    merged.dbu = layout.dbu
    merged.create_cell(args.top).copy_tree(top)

    # Every cell must have a layout, and nothing may stand outside the top
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    errors = 0
    for cell in merged.each_cell():
        if cell.is_empty() and not (allowed and allowed.match(cell.name)):
            print(f"merge_gds: cell {cell.name} has no layout")
            errors += 1
        if cell.name != args.top and cell.parent_cells() == 0:
            print(f"merge_gds: cell {cell.name} is not placed in {args.top}")
            errors += 1
    if errors:
        sys.exit(f"merge_gds: {errors} faults, no GDS written")

    merged.write(args.out)
    print(f"merge_gds: {args.out}, {sum(1 for _ in merged.each_cell())} cells")


if __name__ == "__main__":
    main()
