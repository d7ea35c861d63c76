#!/usr/bin/env python3
"""Stream a routed DEF to GDS with the kit's cell layouts, each cell kept as an instance."""

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file of the platform")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
    parser.add_argument("--cells", nargs="+", required=True, help="GDS files of the cells")
    parser.add_argument("--allow-empty", default="", help="prefix of cells that have no layout")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = args.lef
    config.read_lef_with_def = False
    # Cells come from their GDS, never from the LEF abstracts.
    config.macro_resolution_mode = 2

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()

    for path in args.cells:
        layout.read(path)

    empty = [cell.name for cell in layout.each_cell()
             if cell.cell_index() != top.cell_index() and cell.is_empty() and cell.parent_cells()
             and not (args.allow_empty and cell.name.startswith(args.allow_empty))]
    if empty:
        print(f"cells without a layout: {', '.join(sorted(empty)[:10])}", file=sys.stderr)
        return 1
    extra = [cell for cell in layout.top_cells() if cell.cell_index() != top.cell_index()]
    for cell in extra:
        cell.prune_cell()

    layout.write(args.output)
    print(f"{args.output}: top {top.name}, {len(list(layout.each_cell()))} cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
