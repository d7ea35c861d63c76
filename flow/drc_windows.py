#!/usr/bin/env python3
"""Windows and markers of sign-off's sampled DRC runs on one layout, for the run record.

The reports do not list the windows, so each window is found from the clipped GDS that the
run leaves beside its report: the cell of the die's grid that holds most of its shapes.
"""

import argparse
import collections
import json
import pathlib
import re
import sys

import klayout.db as db

def window_counts(path, width, height):
    """Shapes of the window by the grid cell that holds their middle. Shapes that only touch the
    window are kept whole, so a box around all of them would reach far past it."""
    layout = layout_of(path)
    top = layout.top_cells()[0]
    counts = collections.Counter()
    for index in layout.layer_indexes():
        for shape in top.shapes(index).each():
            box = shape.bbox().to_dtype(layout.dbu)
            if box.width() > width or box.height() > height:
                continue
            counts[(int(box.center().x // width), int(box.center().y // height))] += 1
    if not counts:
        raise ValueError(f"{path}: no shapes")
    return counts


def window_cells(counts):
    """Each window's grid cell: the one that holds most of its shapes, taken by the surest
    window first. A window over SRAMs, which have no shapes of their own, can hold more of a
    neighbour's edge cells than of its own, so it takes its next cell when a window that holds
    far more of that neighbour has taken it; a run never draws one window twice."""
    taken = set()
    cells = {}
    for name in sorted(counts, key=lambda name: -counts[name].most_common(1)[0][1]):
        for cell, _ in counts[name].most_common():
            if cell not in taken:
                cells[name] = cell
                taken.add(cell)
                break
    return cells


def layout_of(path):
    layout = db.Layout()
    layout.read(str(path))
    return layout


def read_run(folder, columns, rows, die):
    report = json.loads((folder / "report.json").read_text())
    check = report["checks"].get("drc")
    if check is None:
        raise ValueError(f"{folder}: no drc check in report.json")
    notes = " ".join(check.get("notes", []))
    match = re.search(r"ran on (\d+) of the die's (\d+) windows", notes)
    if not match:
        raise ValueError(f"{folder}: no window count among the drc notes")
    drawn, total = int(match.group(1)), int(match.group(2))
    if total != columns * rows:
        raise ValueError(f"{folder}: {total} windows, the grid gives {columns * rows}")
    width, height = die[0] / columns, die[1] / rows
    counts = {path.name: window_counts(path, width, height) for path in sorted((folder / "drc").glob("window*.gds"))}
    windows = set(window_cells(counts).values())
    if len(windows) != drawn:
        raise ValueError(f"{folder}: {len(windows)} distinct windows found, the report says {drawn}")
    markers = collections.Counter(line.split()[0] for line in (folder / "drc" / "violations.txt").read_text().splitlines()
                                  if line.strip())
    judged = check["figures"]["drc_violations"]["value"]
    return {"status": check["status"], "windows": windows, "markers": markers, "judged": judged}


def cell_windows(names_path, layout_path, die, columns, rows):
    """Grid cells that hold the origins of the named instances, from the DEF's COMPONENTS."""
    if not layout_path:
        raise ValueError("--cells needs --def")
    names = {line.strip() for line in open(names_path) if line.strip()}
    units, found, windows = 1000.0, set(), set()
    width, height = die[0] / columns, die[1] / rows
    component = re.compile(r"^\s*-\s+(\S+)\s+\S+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    for line in open(layout_path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        match = component.match(line)
        if match and match.group(1) in names:
            found.add(match.group(1))
            windows.add((int(int(match.group(2)) / units // width), int(int(match.group(3)) / units // height)))
    if found != names:
        raise ValueError(f"{len(names - found)} cells of {names_path} are not placed in {layout_path}")
    return windows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--runs", nargs="+", required=True, help="LABEL=FOLDER of each sign-off run with a drc check")
    parser.add_argument("--die", nargs=2, type=float, help="die width and height in um, else from a full run's report")
    parser.add_argument("--grid", nargs=2, type=int, default=(33, 14), help="window columns and rows")
    parser.add_argument("--cells", help="file of instance names, such as an ECO's changed cells, whose windows are listed")
    parser.add_argument("--def", dest="layout", help="DEF that places the cells of --cells")
    args = parser.parse_args()

    columns, rows = args.grid
    runs = {}
    try:
        die = args.die
        for entry in args.runs:
            figures = json.loads((pathlib.Path(entry.split("=", 1)[1]) / "report.json").read_text())["figures"]
            if die is None and "die_width_um" in figures:
                die = (figures["die_width_um"], figures["die_height_um"])
        if die is None:
            raise ValueError("no die size given, and no run reports one")
        for entry in args.runs:
            label, folder = entry.split("=", 1)
            runs[label] = read_run(pathlib.Path(folder), columns, rows, die)
    except (OSError, ValueError, KeyError) as error:
        print(f"drc windows: {error}", file=sys.stderr)
        return 1

    covered = set().union(*(run["windows"] for run in runs.values()))
    for label, run in runs.items():
        top = ", ".join(f"{rule} {count}" for rule, count in run["markers"].most_common())
        print(f"{label}: {run['status']}, {len(run['windows'])} windows, {run['judged']} markers beyond the stock "
              f"rules, {sum(run['markers'].values())} stock markers ({top})")
    print(f"together: {len(covered)} of {columns * rows} windows drawn, {columns * rows - len(covered)} never drawn")
    print("map, row 0 at the south edge (digit: draws that covered the window, '.': never drawn)")
    for row in reversed(range(rows)):
        line = ""
        for column in range(columns):
            count = sum((column, row) in run["windows"] for run in runs.values())
            line += str(count) if count else "."
        print(f"  {row:2d} {line}")
    unchecked = [(column, row) for row in range(rows) for column in range(columns) if (column, row) not in covered]
    print("never drawn (column, row): " + " ".join(f"({column},{row})" for column, row in unchecked))
    if args.cells:
        try:
            region = cell_windows(args.cells, args.layout, die, columns, rows)
        except (OSError, ValueError) as error:
            print(f"drc windows: {error}", file=sys.stderr)
            return 1
        drawn = sorted(window for window in region if window in covered)
        print(f"windows that hold the cells of {args.cells}: {len(region)}, drawn {len(drawn)}: "
              + " ".join(f"({column},{row})" for column, row in drawn))
    return 0 if all(run["status"] == "pass" for run in runs.values()) else 1


if __name__ == "__main__":
    sys.exit(main())
