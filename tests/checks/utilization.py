#!/usr/bin/env python3
"""Hold the placed core's utilization near the floorplan's starting target, or a capped die to its cap."""

import argparse
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "flow"))
from check_floorplan import Design, read_settings, read_sizes  # noqa: E402

MACROS = ("fakeram_256x64", "fakeram7_256x32")
RELEASED_LIMITS = (45.0, 60.0)
# Limits of a derivative whose die is capped. The SRAMs and the synthesized cells alone fill about
# 60% of the largest core that the cap allows, so a layout under 50% has lost some of them. Over
# 80% the cells can no longer be spread at the regions' stated densities.
DERIVATIVE_LIMITS = (50.0, 80.0)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--settings", nargs="+", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--low", type=float)
    parser.add_argument("--high", type=float)
    args = parser.parse_args()

    if not pathlib.Path(args.def_path).is_file():
        print(f"CHECK utilization FAIL no layout {args.def_path}")
        return 1
    design = Design(args.def_path)
    sizes = read_sizes(args.lef)
    settings = read_settings(args.settings)
    derivative = "DIE_AREA_MAX" in settings
    if derivative:
        limits = DERIVATIVE_LIMITS
        target = "derived from the die"
    else:
        limits = RELEASED_LIMITS
        target = "fixed outline" if "CORE_WIDTH" in settings else f"target {float(settings['CORE_UTILIZATION']):.0f}%"
    low = limits[0] if args.low is None else args.low
    high = limits[1] if args.high is None else args.high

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

    # Die against the cap
    die_passed = True
    if derivative:
        die = (design.die[2] - design.die[0]) * (design.die[3] - design.die[1])
        cap = float(settings["DIE_AREA_MAX"])
        die_passed = die <= cap + 1e-6
        print(f"CHECK die area {'PASS' if die_passed else 'FAIL'} {die:,.1f} um2, cap {cap:,.0f} um2")

    passed = low <= utilization <= high
    print(f"CHECK utilization {'PASS' if passed else 'FAIL'} {utilization:.1f}% of a {core:,.0f} um2 core "
          f"(cells {areas['cells']:,.0f}, taps {areas['taps']:,.0f}, macros {areas['macros']:,.0f} um2), "
          f"{target}, limits {low:.0f} to {high:.0f}%")
    return 0 if passed and die_passed else 1


if __name__ == "__main__":
    sys.exit(main())
