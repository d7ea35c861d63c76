#!/usr/bin/env python3
"""Derive the compact derivative's outline, strip, channels and SRAM columns from its die area.

The die area and aspect are inputs. Each region is sized from the area of the units it holds,
taken from synthesis's area report by module (flops at their scan twin's size, grown by the
layout's share of repair and clock cells), at the region's stated density:

- the strip below the SRAM columns holds the port front ends, the crossbar, the configuration
  unit, the event queue, the histogram logic, the reset synchronizers and the top's glue; the
  event queue takes events from all 16 banks, so the placer pulls it up into the channel at the
  middle of the banks, the third from the west, which the strip's lower density allows for;
- each of the four bank channels holds the engines of the four banks whose SRAMs face it, and
  the middle one also holds the room kept beside the event arbiter for the ECO's cells;
- the histogram SRAM columns need no channel of their own: one stands back to back with the
  second bank pair, its pins toward the back of the first, and one at the east end, back to
  back with the last pair, its pins toward the die's edge; the narrow pin channel in front of
  each holds only the hold buffers of their inputs.

The strip's height follows from its units at the strip density, the die's height from the strip
and the SRAM columns, and the width from the die area. The bank channels share the width that the
SRAMs and pin channels leave. The generator then widens each histogram column's pin channel in
whole sites until both its SRAMs have a fed M9 strap of each net at every bump offset of the stated
range, and stops with a message when a region can't hold its cells at its stated density or no
position keeps the range. A strap feeds a histogram SRAM only if it lies wholly over the SRAM's
supply pins, because the grid's via stacks into the SRAM may be dropped where a strap hangs over
its edge; the bank SRAMs are twice as wide and have straps to spare. The floorplan stage counts the
via stacks that the grid really has (flow/power_sources.py --range).
"""

import argparse
import collections
import math
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import floorplan  # noqa: E402
import power_sources  # noqa: E402

ROW_HEIGHT = floorplan.ROW_HEIGHT
SITE_WIDTH = floorplan.SITE_WIDTH
MACRO_GRID_Y = floorplan.MACRO_GRID_Y
BANK_RAM = floorplan.BANK_RAM
HISTOGRAM_RAM = floorplan.HISTOGRAM_RAM
STRIP_UNITS = ("pmu_port", "pmu_crossbar", "pmu_config", "pmu_event_queue", "pmu_histogram", "pmu_reset_sync", "top")
QUEUE_UNIT = "pmu_event_queue"
QUEUE_CHANNEL = 2
# The SRAMs' supply pins on M4 stop this far inside their outline.
PIN_INSET = 0.048
BANK_UNIT = "pmu_bank"
BLOCK = re.compile(r"^=== (\S+) ===\n(.*?)^\s*Chip area for (?:top )?module '\\(\S+)': ([\d.]+)", re.S | re.M)
CELL_LINE = re.compile(r"^\s+(\d+)\s+([\d.]+)\s+(\S+_ASAP7_\S+|fakeram\S+)$", re.M)
SUBMODULE_LINE = re.compile(r"^\s+(\d+)\s+-\s{3}(\S+)$", re.M)


def read_area_report(path):
    """Cells by master and submodules of each module of the area report, and the top's total."""
    text = pathlib.Path(path).read_text()
    modules = {}
    total = None
    for name, body, _, area in BLOCK.findall(text):
        if name == "design hierarchy":
            continue
        cells = collections.Counter()
        for count, _, master in CELL_LINE.findall(body):
            cells[master] += int(count)
        children = [child for count, child in SUBMODULE_LINE.findall(body) for _ in range(int(count))]
        modules[name] = (cells, children, float(area))
    match = re.search(r"Chip area for top module '\\(\S+)': ([\d.]+)", text)
    if not match:
        raise SystemExit(f"{path}: no top module total")
    return modules, match.group(1), float(match.group(2))


def unit_of(module):
    """The unit of a module name, without the parameter hash and variant number."""
    return re.sub(r"(__[0-9a-f]+)?(\$\d+)?$", "", module)


def subtree_cells(modules, name):
    cells, children, _ = modules[name]
    total = collections.Counter(cells)
    for child in children:
        total += subtree_cells(modules, child)
    return total


def lef_area(cells, sizes):
    return sum(count * math.prod(floorplan.scan_size(master, sizes)) for master, count in cells.items()
               if not master.startswith("fakeram"))


def fewest_whole_points(points, macros, width, inset):
    """The fewest feed points of either net that any macro has on straps wholly over its pins."""
    return min(sum(1 for _, x, y in points[net]
                   if box[0] + inset <= x - width / 2 and x + width / 2 <= box[2] - inset and box[1] <= y <= box[3])
               for _, box in macros for net in power_sources.NETS)


def fed_everywhere(die, core, columns, sizes, settings, low, high):
    """The first bump offset in [low, high] at which an SRAM has no fed M9 strap of a net, or None."""
    pitch = float(settings["PDN_M9_PITCH"])
    width = float(settings["PDN_M9_WIDTH"])
    straps = {"VDD": [], "VSS": []}
    x = core[0]
    index = 0
    while x <= die[2]:
        net = "VDD" if index % 2 == 0 else "VSS"
        straps[net].append((x - width / 2, die[1], x + width / 2, die[3]))
        x = core[0] + (index + 1) * pitch / 2
        index += 1
    macros = []
    for _, master, _, left, lower_y, upper_y in columns:
        column_width, height = sizes[master]
        for y in (lower_y, upper_y):
            macros.append((master, (left, y, left + column_width, y + height)))
    step = float(settings["BUMP_ORIGIN_STEP"])
    least = int(settings["FEED_POINTS_MIN"])
    pitch_x, pitch_y, pad = (float(settings[key]) for key in ("BUMP_PITCH_X", "BUMP_PITCH_Y", "BUMP_PAD"))
    steps = int(round((high - low) / step))
    for index in range(steps + 1):
        origin = low + index * step
        points = power_sources.feed_points(die, straps, pitch_x, pitch_y, pad, settings["BUMP_LAYER"], origin)
        narrow = [macro for macro in macros if macro[0] == HISTOGRAM_RAM]
        wide = [macro for macro in macros if macro[0] != HISTOGRAM_RAM]
        if narrow and fewest_whole_points(points, narrow, width, PIN_INSET) < least:
            return origin
        if wide and power_sources.fewest_points(points, wide) < least:
            return origin
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="the synthesized netlist that the layout starts from")
    parser.add_argument("--units", required=True, help="synthesis's area report by module")
    parser.add_argument("--settings", nargs="+", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--table", help="the area table by region, in reStructuredText")
    args = parser.parse_args()

    settings = floorplan.read_settings(args.settings)
    sizes = floorplan.read_sizes(args.lef)
    die_area = float(settings["DIE_AREA"])
    die_cap = float(settings["DIE_AREA_MAX"])
    aspect = float(settings["DIE_ASPECT"])
    margin = float(settings["CORE_MARGIN"])
    growth = float(settings["LAYOUT_GROWTH"])
    strip_density = float(settings["STRIP_DENSITY"])
    channel_density = float(settings["CHANNEL_DENSITY_MAX"])
    edge_density = float(settings["EDGE_CHANNEL_DENSITY"])
    edge_least = float(settings["EDGE_CHANNEL_MIN"])
    channel_least = float(settings["MACRO_CHANNEL_WIDTH_MIN"])
    stack_gap = float(settings["MACRO_STACK_GAP"])
    back_gap = float(settings["MACRO_BACK_GAP"])
    halo_x = float(settings["MACRO_ROWS_HALO_X"])
    halo_y = float(settings["MACRO_ROWS_HALO_Y"])
    pin_pitch = float(settings["IO_PIN_PITCH"])
    tap_distance = float(settings["TAP_DISTANCE"])
    offset_low, offset_high = (float(value) for value in settings["BUMP_OFFSET_RANGE"].split())
    if die_area > die_cap:
        print(f"DIE_AREA {die_area:g} um2 is over the cap of {die_cap:g} um2", file=sys.stderr)
        return 1

    # Units, from the area report by module, which must add up to the netlist that is laid out
    modules, top, report_total = read_area_report(args.units)
    _, top_children, top_own = modules[top]
    def subtree_area(name):
        _, children, area = modules[name]
        return area + sum(subtree_area(child) for child in children)

    if abs(subtree_area(top) - report_total) > 0.01:
        print(f"the modules of {args.units} add up to {subtree_area(top):.3f} um2, "
              f"not to the top's {report_total:.3f} um2", file=sys.stderr)
        return 1
    netlist_cells = collections.Counter(floorplan.read_masters(args.netlist))
    report_cells = subtree_cells(modules, top)
    if report_cells != netlist_cells:
        differ = sorted(set(report_cells) ^ set(netlist_cells) | {m for m in report_cells if report_cells[m] != netlist_cells[m]})
        print(f"the area report's cells differ from {args.netlist}'s, for example {differ[:3]}", file=sys.stderr)
        return 1
    unit_area = collections.defaultdict(float)
    unit_count = collections.Counter()
    bank_areas = []
    for child in top_children:
        area = lef_area(subtree_cells(modules, child), sizes)
        unit_area[unit_of(child)] += area
        unit_count[unit_of(child)] += 1
        if unit_of(child) == BANK_UNIT:
            bank_areas.append(area)
    unit_area["top"] = lef_area(modules[top][0], sizes)
    unit_count["top"] = 1
    netlist_area = lef_area(netlist_cells, sizes)
    if abs(sum(unit_area.values()) - netlist_area) > 0.01:
        print(f"units add up to {sum(unit_area.values()):.2f} um2, the netlist holds {netlist_area:.2f} um2",
              file=sys.stderr)
        return 1
    unknown = set(unit_area) - set(STRIP_UNITS) - {BANK_UNIT, QUEUE_UNIT}
    if unknown or unit_count[BANK_UNIT] != 16:
        print(f"units without a region: {sorted(unknown)}, banks {unit_count[BANK_UNIT]}", file=sys.stderr)
        return 1
    macro_counts = {master: netlist_cells[master] for master in (BANK_RAM, HISTOGRAM_RAM)}
    if macro_counts != {BANK_RAM: 16, HISTOGRAM_RAM: 4}:
        print(f"expected 16 {BANK_RAM} and 4 {HISTOGRAM_RAM}, found {macro_counts}", file=sys.stderr)
        return 1

    # Cells each region must hold once laid out
    hold_width, hold_height = sizes[settings["EDGE_HOLD_CELL"]]
    hold_area = 2 * int(settings["HISTOGRAM_RAM_INPUTS"]) * int(settings["EDGE_HOLD_BUFFERS"]) * hold_width * hold_height
    room_area = int(settings["ECO_ROOM_CELLS"]) * float(settings["ECO_ROOM_CELL_AREA"])
    strip_cells = growth * sum(unit_area[unit] for unit in STRIP_UNITS)
    bank_cells = growth * unit_area[BANK_UNIT] / 4
    bank_width, bank_height = sizes[BANK_RAM]
    histogram_width, histogram_height = sizes[HISTOGRAM_RAM]
    column_height = 2 * bank_height + stack_gap

    # The room is a box in the middle channel that the base's cells fill only to the room
    # density, so that the ECO's cells fit beside them up to the room's fill. It counts in
    # that channel as the area it takes from the base's cells.
    eco_room_density = float(settings["ECO_ROOM_DENSITY"])
    room_box_area = room_area / (float(settings["ECO_ROOM_FILL"]) - eco_room_density)
    channel_needs = [bank_cells] * 4
    channel_needs[QUEUE_CHANNEL] += (1 - eco_room_density / channel_density) * room_box_area

    # Outline: the strip holds its cells at the strip density, the columns stand on it, and the
    # width follows from the die area. Rows are whole, sites are whole.
    width = math.sqrt(die_area * aspect)
    for _ in range(20):
        core_width = width - 2 * margin
        strip_height = strip_cells / strip_density / core_width + halo_y
        height = 2 * margin + strip_height + column_height
        width = die_area / height
    core_height = math.ceil((height - 2 * margin) / ROW_HEIGHT - 1e-9) * ROW_HEIGHT
    die_height = round(core_height + 2 * margin, 4)
    core_width = math.floor((die_area / die_height - 2 * margin) / SITE_WIDTH + 1e-9) * SITE_WIDTH
    core_width = round(core_width, 4)
    core_height = round(core_height, 4)
    die_width = round(core_width + 2 * margin, 4)
    if die_width * die_height > die_cap + 1e-6:
        print(f"die {die_width} x {die_height} um is over the cap", file=sys.stderr)
        return 1
    core_top = margin + core_height
    upper_y = floorplan.snap(core_top - bank_height, MACRO_GRID_Y)
    lower_y = floorplan.snap(upper_y - bank_height - stack_gap, MACRO_GRID_Y)
    strip_height = lower_y - margin

    # Pin channels of the histogram columns: their inputs' hold buffers, and never under the least width
    edge_width = max(edge_least, hold_area / 2 / edge_density / column_height + halo_x)
    edge_width = floorplan.snap_up(edge_width, SITE_WIDTH)

    # Bank channels share what is left in proportion to what they hold
    fixed = 8 * bank_width + 2 * histogram_width + 2 * back_gap + 3 * back_gap + 10 * SITE_WIDTH

    def columns_at(west_edge, east_edge):
        """Columns west to east for the given pin channels of the two histogram columns: index,
        master, orient, x, lower, upper."""
        free = core_width - fixed - west_edge - east_edge
        channels = [free * need / sum(channel_needs) for need in channel_needs]
        channel = min(channels)
        placed = []
        x = floorplan.snap_up(margin, SITE_WIDTH)
        for pair in range(4):
            placed.append((2 * pair, BANK_RAM, "MY", x, lower_y, upper_y))
            x = floorplan.snap_up(x + bank_width + channels[pair], SITE_WIDTH)
            placed.append((2 * pair + 1, BANK_RAM, "R0", x, lower_y, upper_y))
            x = floorplan.snap_up(x + bank_width + back_gap, SITE_WIDTH)
            if pair == 0:
                x = floorplan.snap_up(x - back_gap + west_edge, SITE_WIDTH)
                placed.append((8, HISTOGRAM_RAM, "R0", x, lower_y, upper_y))
                x = floorplan.snap_up(x + histogram_width + back_gap, SITE_WIDTH)
        east_x = floorplan.snap(margin + core_width - east_edge - histogram_width, SITE_WIDTH)
        if east_x < x - 1e-6:
            return None, channel
        placed.append((9, HISTOGRAM_RAM, "MY", east_x, lower_y, upper_y))
        return placed, channels

    die = (0.0, 0.0, die_width, die_height)
    core = (margin, margin, margin + core_width, core_top)
    steps = int(round(float(settings["EDGE_CHANNEL_SEARCH"]) / SITE_WIDTH))

    def middle_of_longest_run(fed):
        """The middle of the longest run of fed positions nearest the edge, so that the column may move a little."""
        runs, first = [], None
        for index, value in enumerate(fed + [False]):
            if value and first is None:
                first = index
            elif not value and first is not None:
                runs.append((index - first, first, index - 1))
                first = None
        if not runs:
            return None, 0
        length, first, last = max(runs, key=lambda run: (run[0], -run[1]))
        return (first + last) // 2, length

    # Each histogram column is moved inward from its least edge channel on its own, and keeps
    # the middle of the longest run of positions at which both its SRAMs are fed over the range.
    # The east column's pin channel narrows the bank channels and so moves the west one, so the
    # two searches take turns until neither moves.
    chosen = {8: 0, 9: 0}
    for index in (8, 9, 8, 9, 8, 9):
        fed = []
        for shift in range(steps + 1):
            west = edge_width + (shift if index == 8 else chosen[8]) * SITE_WIDTH
            east = edge_width + (shift if index == 9 else chosen[9]) * SITE_WIDTH
            placed, channels = columns_at(west, east)
            if placed is None or min(channels) < channel_least:
                fed.append(False)
                continue
            column = [item for item in placed if item[0] == index]
            fed.append(fed_everywhere(die, core, column, sizes, settings, offset_low, offset_high) is None)
        middle, length = middle_of_longest_run(fed)
        if middle is None:
            print(f"no position of histogram column {index - 8} within {settings['EDGE_CHANNEL_SEARCH']} um of its "
                  f"pin channel feeds both its SRAMs at every bump offset from {offset_low} to {offset_high} um",
                  file=sys.stderr)
            return 1
        chosen[index] = middle
        chosen[f"run{index}"] = length
    west_edge = edge_width + chosen[8] * SITE_WIDTH
    east_edge = edge_width + chosen[9] * SITE_WIDTH
    columns, channels = columns_at(west_edge, east_edge)
    gap = fed_everywhere(die, core, columns, sizes, settings, offset_low, offset_high)
    if gap is not None:
        print(f"at bump offset {gap:.3f} um an SRAM has no fed strap of a net", file=sys.stderr)
        return 1
    feed_margin = min(chosen["run8"], chosen["run9"]) // 2 * SITE_WIDTH

    # Densities of the regions against their stated limits
    channel_shares = [need / ((width - 2 * halo_x) * (column_height + 2 * halo_y))
                      for need, width in zip(channel_needs, channels)]
    channel_share = max(channel_shares)
    channel = channels[0]
    strip_share = strip_cells / (core_width * (strip_height - halo_y))
    edge_share = hold_area / 2 / ((min(west_edge, east_edge) - halo_x) * column_height)
    faults = []
    if channel_share > channel_density:
        faults.append(f"a bank channel holds its cells at {100 * channel_share:.1f}%, "
                      f"over {100 * channel_density:.0f}%")
    if strip_share > strip_density + 1e-3:
        faults.append(f"the strip of {strip_height:.2f} um holds its cells at {100 * strip_share:.1f}%, "
                      f"over {100 * strip_density:.0f}%")
    if edge_share > edge_density + 1e-3:
        faults.append(f"the histogram pin channels hold their buffers at {100 * edge_share:.1f}%, over {100 * edge_density:.0f}%")

    # Pins
    south_pin_count = 8 * 41 + 66 + 66 + 34
    south_span = south_pin_count * pin_pitch
    if south_span > core_width:
        faults.append(f"{south_pin_count} south pins need {south_span:.1f} um of {core_width} um")
    south_start = floorplan.snap(margin + (core_width - south_span) / 2 + pin_pitch / 2, MACRO_GRID_Y)
    west_pin_count = 6 + 16 + 16
    west_span = west_pin_count * pin_pitch
    if west_span > strip_height:
        faults.append(f"{west_pin_count} west pins need {west_span:.1f} um of {strip_height:.1f} um")
    west_start = floorplan.snap(margin + (strip_height - west_span) / 2 + pin_pitch / 2, MACRO_GRID_Y)
    for fault in faults:
        print(fault, file=sys.stderr)
    if faults:
        return 1

    # The ECO's room: a box across the middle channel, centred on the gap between its SRAM tiers
    queue_column = [item for item in columns if item[0] == 2 * QUEUE_CHANNEL][0]
    room_x1 = floorplan.snap_up(queue_column[3] + bank_width + halo_x, SITE_WIDTH)
    room_x2 = floorplan.snap(room_x1 + channels[QUEUE_CHANNEL] - 2 * halo_x, SITE_WIDTH)
    room_height = floorplan.snap_up(room_box_area / (room_x2 - room_x1), ROW_HEIGHT)
    room_y1 = floorplan.snap(upper_y - stack_gap / 2 - room_height / 2 - margin, ROW_HEIGHT) + margin
    room = (room_x1, round(room_y1, 4), room_x2, round(room_y1 + room_height, 4))

    tap_area = (core_height / ROW_HEIGHT) * (core_width / tap_distance + 12) * math.prod(sizes[settings["TAP_CELL_NAME"]])
    macro_area = 16 * bank_width * bank_height + 4 * histogram_width * histogram_height
    utilization = 100 * (netlist_area + tap_area + macro_area) / (core_width * core_height)
    lines = [
        f"# Generated by flow/compact_floorplan.py from {args.netlist} and {args.units}; rerun it after synthesis, never edit.",
        f"# Die {die_width} x {die_height} um ({die_width * die_height:.1f} um2, cap {die_cap:g}, {die_width / die_height:.3f}:1),"
        f" {utilization:.1f}% of the core at the start.",
        f"# Strip {strip_height:.2f} um at {100 * strip_share:.1f}%, bank channels "
        f"{', '.join(f'{width:.2f}' for width in channels)} um at up to {100 * channel_share:.1f}%,",
        f"# histogram pin channels {west_edge:.3f} and {east_edge:.3f} um at {100 * edge_share:.1f}%.",
        f"# Every SRAM has a fed M9 strap of each net at every bump offset from {offset_low} to {offset_high} um,",
        f"# with either histogram column moved by up to {feed_margin:.3f} um.",
        "",
        "# Outline",
        f"set core_width {core_width}",
        f"set core_height {core_height}",
        f"set core_margin {margin}",
        "",
        "# Macro columns, west to east: column, master, orientation, west edge",
        "set macro_columns {",
    ]
    lines += [f"    {{{index} {master} {orient} {x}}}" for index, master, orient, x, _, _ in columns]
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
        "# Room for the ECO's cells near the event arbiter: xmin ymin xmax ymax and its density",
        f"set eco_room {{{room[0]} {room[1]} {room[2]} {room[3]}}}",
        f"set eco_room_density {eco_room_density}",
        "",
    ]
    pathlib.Path(args.output).parent.mkdir(parents=True, exist_ok=True)
    pathlib.Path(args.output).write_text("\n".join(lines))
    print("\n".join(lines[1:7]))

    if args.table:
        rows = [("Unit", "Instances", "Region", "Area at synthesis, flops at scan size (um2)")]
        for unit in sorted(unit_area, key=lambda name: -unit_area[name]):
            region = "bank channels" if unit == BANK_UNIT else "strip"
            rows.append((unit, str(unit_count[unit]), region, f"{unit_area[unit]:,.1f}"))
        rows.append(("sum of the units", "", "", f"{sum(unit_area.values()):,.1f}"))
        rows.append(("netlist", "", "", f"{netlist_area:,.1f}"))
        table = [".. Generated by flow/compact_floorplan.py --table; rerun it after synthesis, never edit.", "",
                 ".. list-table:: Units by region, from synthesis's area report by module", "   :header-rows: 1", ""]
        for row in rows:
            table.append(f"   * - {row[0]}")
            table += [f"     - {cell}" for cell in row[1:]]
        table += ["", f"Banks: {min(bank_areas):.1f} to {max(bank_areas):.1f} um2 each. Layout growth {growth}.", ""]
        sized = [("Region", "Size", "Cells to hold (um2)", "Density")]
        sized.append(("Die", f"{die_width} x {die_height} um", "", f"{utilization:.1f}% of the core at the start"))
        sized.append(("Strip", f"{core_width} x {strip_height:.2f} um", f"{strip_cells:,.1f}",
                      f"{100 * strip_share:.1f}% (limit {100 * strip_density:.0f}%)"))
        for index, (width, need, share) in enumerate(zip(channels, channel_needs, channel_shares)):
            sized.append((f"Bank channel {index}", f"{width:.2f} x {column_height:.2f} um", f"{need:,.1f}",
                          f"{100 * share:.1f}% (limit {100 * channel_density:.0f}%)"))
        sized.append(("Histogram pin channels", f"{west_edge:.3f} and {east_edge:.3f} um", f"{hold_area:.1f}",
                      f"{100 * edge_share:.1f}% (limit {100 * edge_density:.0f}%)"))
        sized.append(("ECO room", f"{room[2] - room[0]:.2f} x {room[3] - room[1]:.2f} um at x {room[0]}",
                      f"{room_area:.1f}", f"placement density {100 * eco_room_density:.0f}%"))
        table += [".. list-table:: Regions derived from the die area", "   :header-rows: 1", ""]
        for row in sized:
            table.append(f"   * - {row[0]}")
            table += [f"     - {cell}" for cell in row[1:]]
        pathlib.Path(args.table).write_text("\n".join(table) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
