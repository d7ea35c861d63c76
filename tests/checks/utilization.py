#!/usr/bin/env python3
"""Hold the placed core's utilization near the floorplan's starting target."""

import argparse
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "flow"))
from check_floorplan import Design, read_settings, read_sizes  # noqa: E402

MACROS = ("fakeram_256x64", "fakeram7_256x32")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--settings", nargs="+", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--low", type=float, default=45.0)
    parser.add_argument("--high", type=float, default=60.0)
    args = parser.parse_args()

    if not pathlib.Path(args.def_path).is_file():
        print(f"CHECK utilization FAIL no layout {args.def_path}")
        return 1
    design = Design(args.def_path)
    sizes = read_sizes(args.lef)
    settings = read_settings(args.settings)
    target = "fixed outline" if "CORE_WIDTH" in settings else f"target {float(settings['CORE_UTILIZATION']):.0f}%"

    # Core from the rows
    # Rows are cut around the macros, but every edge of the core still has rows along it.
    if len(design.rows) < 2:
        print(f"CHECK utilization FAIL no rows in {args.def_path}")
        return 1
    row_height = sorted({row[1] for row in design.rows})[1] - min(row[1] for row in design.rows)
    left = min(row[0] for row in design.rows)
    right = max(row[2] for row in design.rows)
    bottom = min(row[1] for row in design.rows)
    top = max(row[1] for row in design.rows) + row_height
    core = (right - left) * (top - bottom)

    # Cells, taps and macros
    areas = {"cells": 0.0, "taps": 0.0, "macros": 0.0}
    for master, *_ in design.components.values():
        if master.startswith(("FILLER", "DECAP")):
            continue
        if master not in sizes:
            print(f"CHECK utilization FAIL no LEF size for {master}")
            return 1
        width, height = sizes[master]
        kind = "macros" if master in MACROS else "taps" if master.startswith("TAPCELL") else "cells"
        areas[kind] += width * height
    utilization = 100.0 * sum(areas.values()) / core

    passed = args.low <= utilization <= args.high
    print(f"CHECK utilization {'PASS' if passed else 'FAIL'} {utilization:.1f}% of a {core:,.0f} um2 core "
          f"(cells {areas['cells']:,.0f}, taps {areas['taps']:,.0f}, macros {areas['macros']:,.0f} um2), "
          f"{target}, limits {args.low:.0f} to {args.high:.0f}%")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
