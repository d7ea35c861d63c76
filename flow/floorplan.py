#!/usr/bin/env python3
"""Derive the outline and macro columns of frangipani_pmu from its synthesized netlist."""

import argparse
import math
import pathlib
import re
import sys

ROW_HEIGHT = 0.27
SITE_WIDTH = 0.054
MACRO_GRID_Y = 0.048
BANK_RAM = "fakeram_256x64"
HISTOGRAM_RAM = "fakeram7_256x32"
SCAN_TWINS = {"DFFHQNx1": "SDFHx1", "DFFHQNx2": "SDFHx2", "DFFHQNx3": "SDFHx3"}
INSTANCE = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\]]*)\s*\(", re.M)


def read_settings(paths):
    """Settings of one or more make files; a later file overrides an earlier one."""
    settings = {}
    for path in [paths] if isinstance(paths, str) else paths:
        for line in pathlib.Path(path).read_text().splitlines():
            match = re.match(r"\s*(?:export\s+)?(\w+)\s*\??=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def read_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        master = None
        for line in pathlib.Path(path).read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                master = words[1]
            elif words[:1] == ["SIZE"] and master:
                sizes[master] = (float(words[1]), float(words[3]))
    return sizes


def read_masters(netlist):
    text = pathlib.Path(netlist).read_text()
    return [master for master, _ in INSTANCE.findall(text)
            if master not in ("module", "input", "output", "wire", "inout", "assign")]


def scan_size(master, sizes):
    match = re.match(r"(DFFHQNx\d)(_ASAP7_75t_\w+)$", master)
    if match and match.group(1) in SCAN_TWINS:
        return sizes[SCAN_TWINS[match.group(1)] + match.group(2)]
    return sizes[master]


def snap(value, grid):
    return round(math.floor(value / grid + 1e-9) * grid, 4)


def snap_up(value, grid):
    return round(math.ceil(value / grid - 1e-9) * grid, 4)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--settings", nargs="+", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    settings = read_settings(args.settings)
    utilization = float(settings["CORE_UTILIZATION"]) / 100.0
    aspect = float(settings["CORE_ASPECT_RATIO"])
    margin = float(settings["CORE_MARGIN"])
    channel_target = float(settings["MACRO_CHANNEL_WIDTH"])
    channel_least = float(settings["MACRO_CHANNEL_WIDTH_MIN"])
    tap_distance = float(settings["TAP_DISTANCE"])
    pin_pitch = float(settings["IO_PIN_PITCH"])
    stack_gap = float(settings["MACRO_STACK_GAP"])
    back_gap = float(settings["MACRO_BACK_GAP"])
    sizes = read_sizes(args.lef)

    # Areas, flops at their scan twin's size
    masters = read_masters(args.netlist)
    macro_counts = {BANK_RAM: 0, HISTOGRAM_RAM: 0}
    cell_area = 0.0
    for master in masters:
        if master in macro_counts:
            macro_counts[master] += 1
            continue
        width, height = scan_size(master, sizes)
        cell_area += width * height
    if macro_counts[BANK_RAM] != 16 or macro_counts[HISTOGRAM_RAM] != 4:
        print(f"expected 16 {BANK_RAM} and 4 {HISTOGRAM_RAM}, found {macro_counts}", file=sys.stderr)
        return 1
    bank_width, bank_height = sizes[BANK_RAM]
    histogram_width, histogram_height = sizes[HISTOGRAM_RAM]
    macro_area = 16 * bank_width * bank_height + 4 * histogram_width * histogram_height

    # Core at the target utilization, taps counted from a first guess of the rows
    tap_width, tap_height = sizes[settings["TAP_CELL_NAME"]]
    tap_area = 0.0
    for _ in range(3):
        core_area = (cell_area + macro_area + tap_area) / utilization
        width = math.sqrt(core_area / aspect)
        height = width * aspect
        rows = height / ROW_HEIGHT
        taps_per_row = width / tap_distance + 2 + 10
        tap_area = rows * taps_per_row * tap_width * tap_height
    core_height = round(math.ceil(height / ROW_HEIGHT) * ROW_HEIGHT, 4)
    core_width = round(math.ceil(core_area / core_height / SITE_WIDTH) * SITE_WIDTH, 4)

    # A level that keeps another's outline gives the core's size, and its utilization follows.
    if "CORE_WIDTH" in settings:
        core_width = float(settings["CORE_WIDTH"])
        core_height = float(settings["CORE_HEIGHT"])
        rows = core_height / ROW_HEIGHT
        tap_area = rows * (core_width / tap_distance + 2 + 10) * tap_width * tap_height

    # Macro columns, west to east: four pairs of bank columns, then the histogram pair
    column_widths = [bank_width] * 8 + [histogram_width] * 2
    channel = (core_width - sum(column_widths) - len(column_widths) * SITE_WIDTH - 4 * back_gap) / 5
    if channel < channel_least:
        print(f"channels of {channel:.1f} um are under {channel_least} um", file=sys.stderr)
        return 1
    # Positions are rounded up to whole sites, so that columns placed back to back never overlap.
    columns = []
    x = margin
    for pair in range(5):
        master = BANK_RAM if pair < 4 else HISTOGRAM_RAM
        column_width = bank_width if pair < 4 else histogram_width
        x = snap_up(x, SITE_WIDTH)
        columns.append((2 * pair, master, "MY", x))
        x = snap_up(x + column_width + channel, SITE_WIDTH)
        columns.append((2 * pair + 1, master, "R0", x))
        x += column_width + back_gap
    if x > margin + core_width:
        print(f"macro columns end at {x:.3f} um, past the core", file=sys.stderr)
        return 1
    core_top = margin + core_height
    upper_y = snap(core_top - bank_height, MACRO_GRID_Y)
    lower_y = snap(upper_y - bank_height - stack_gap, MACRO_GRID_Y)
    strip_height = lower_y - margin

    # Pin spans
    south_pin_count = 8 * 41 + 66 + 66 + 34
    south_span = south_pin_count * pin_pitch
    if south_span > core_width:
        print(f"{south_pin_count} south pins need {south_span:.1f} um of {core_width} um", file=sys.stderr)
        return 1
    south_start = snap(margin + (core_width - south_span) / 2 + pin_pitch / 2, MACRO_GRID_Y)
    west_pin_count = 6 + 16 + 16
    west_span = west_pin_count * pin_pitch
    if west_span > strip_height:
        print(f"{west_pin_count} west pins need {west_span:.1f} um of {strip_height:.1f} um", file=sys.stderr)
        return 1
    west_start = snap(margin + (strip_height - west_span) / 2 + pin_pitch / 2, MACRO_GRID_Y)

    used = cell_area + macro_area + tap_area
    lines = [
        f"# Generated by flow/floorplan.py from {args.netlist}; rerun it after synthesis, never edit.",
        f"# Standard cells {cell_area:.1f} um2 with flops at scan size, taps about {tap_area:.1f} um2,",
        f"# macros {macro_area:.1f} um2: {100 * used / (core_width * core_height):.1f}% of the core.",
        f"# Channels of {channel:.2f} um (target {channel_target}), strip of {strip_height:.2f} um under the macros.",
        "",
        "# Outline",
        f"set core_width {core_width}",
        f"set core_height {core_height}",
        f"set core_margin {margin}",
        "",
        "# Macro columns, west to east: column, master, orientation, west edge",
        "set macro_columns {",
    ]
    lines += [f"    {{{index} {master} {orient} {x}}}" for index, master, orient, x in columns]
    lines += [
        "}",
        f"set macro_lower_y {lower_y}",
        f"set macro_upper_y {upper_y}",
        "",
        "# Pins",
        f"set south_pin_start {south_start}",
        f"set west_pin_start {west_start}",
        f"set pin_pitch {pin_pitch}",
        "",
    ]
    pathlib.Path(args.output).parent.mkdir(parents=True, exist_ok=True)
    pathlib.Path(args.output).write_text("\n".join(lines))
    print("\n".join(lines[1:4]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
