#!/usr/bin/env python3
"""Place the 36 SRAMs of the derivative with 32-bit counter memories in the released part's outline.

Each bank's counter memory is two fakeram7_256x32, bits 31:0 in the low half and 63:32 in the high
half, with all 75 signal pins on one long edge. We put the two halves of a bank on both sides of a
channel of their own, pins facing it, so that no wire has to cross a macro: channel k holds the
engines of banks k (lower tier) and k + 8 (upper tier), the low halves to the west and the high
halves to the east. Eight such channels and the histogram pair's channel share the width that the
18 narrow columns leave. Neighbouring pairs stand back to back.

A narrow macro has room for only one M9 strap of each net, so the grid joins the two macros of each
back-to-back group with M8 straps over their own supply pins (flow/tier_straps.tcl), and a macro
counts as fed at a bump offset when an M9 strap of each net that lies wholly within its group is
under a pad. The columns at the west and east ends stand alone. The generator moves the whole row of
columns east of the core's edge, and the last column west of it, in whole sites, until every group
is fed at every offset of the stated bump range, and keeps the positions that leave the widest
channels. The floorplan stage counts the straps and stacks that the grid really has
(flow/power_sources.py --range --through-m8).
"""

import argparse
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import floorplan  # noqa: E402

ROW_HEIGHT = floorplan.ROW_HEIGHT
SITE_WIDTH = floorplan.SITE_WIDTH
MACRO_GRID_Y = floorplan.MACRO_GRID_Y
RAM = "fakeram7_256x32"
# The SRAMs' supply pins on M4 stop this far inside their outline.
PIN_INSET = 0.048
INSTANCE = re.compile(r"^\s*(fakeram\S*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\].]*)\s*\(", re.M)
BANK_HALF = re.compile(r"^g_bank\[(\d+)\]\.u_bank\.u_ram\.u_ram_(low|high)$")
HISTOGRAM = re.compile(r"^u_histogram\.g_ram\[(\d)\]\.u_ram\.u_ram$")


def read_rams(netlist):
    """Bank halves by (bank, half) and histogram SRAMs by index, with their netlist names."""
    banks, histograms, others = {}, {}, []
    for master, name in INSTANCE.findall(pathlib.Path(netlist).read_text()):
        plain = name.lstrip("\\")
        bank = BANK_HALF.match(plain)
        histogram = HISTOGRAM.match(plain)
        if master != RAM:
            others.append(f"{plain} ({master})")
        elif bank:
            banks[(int(bank.group(1)), bank.group(2))] = plain
        elif histogram:
            histograms[int(histogram.group(1))] = plain
        else:
            others.append(plain)
    return banks, histograms, others


def straps_of(core_x, die_right, pitch):
    """Centres of the M9 straps by net: VDD from the core's edge, VSS half a pitch east."""
    straps = {"VDD": [], "VSS": []}
    index = 0
    x = core_x
    while x <= die_right:
        straps["VDD" if index % 2 == 0 else "VSS"].append(x)
        index += 1
        x = core_x + index * pitch / 2
    return straps


def groups_of(columns, back_gap):
    """Spans of the columns that stand back to back, each with the columns it holds."""
    groups = []
    for column in sorted(columns, key=lambda item: item["x"]):
        left, right = column["x"], column["x"] + column["width"]
        if groups and left - groups[-1]["right"] < back_gap + SITE_WIDTH - 1e-6:
            groups[-1]["right"] = right
            groups[-1]["columns"].append(column)
        else:
            groups.append({"left": left, "right": right, "columns": [column]})
    return groups


def first_gap(groups, straps, strap_width, settings, low, high):
    """The first bump offset and group at which a net has no fed strap, or None.

    A strap serves a group when it lies wholly within the group's span, and each macro of the group
    needs one strap of each net wholly over its own supply pins for the stacks into it."""
    pitch = float(settings["BUMP_PITCH_X"])
    pad = float(settings["BUMP_PAD"])
    step = float(settings["BUMP_ORIGIN_STEP"])
    half = strap_width / 2
    for group in groups:
        for column in group["columns"]:
            for net, centres in straps.items():
                if not any(column["x"] + PIN_INSET + half <= centre <= column["x"] + column["width"] - PIN_INSET - half
                           for centre in centres):
                    return None, f"column at {column['x']:.3f} um has no {net} strap over its pins"
    count = int(round((high - low) / step)) + 1
    for index in range(count):
        origin = low + index * step
        for group in groups:
            for net, centres in straps.items():
                inside = [centre for centre in centres if group["left"] + half <= centre <= group["right"] - half]
                if not any(abs((centre - origin + pitch / 2) % pitch - pitch / 2) <= pad / 2 for centre in inside):
                    return origin, f"group at {group['left']:.3f} um has no fed {net} strap at {origin:.3f} um"
    return None, None


def behind(banks, histograms, settings, width):
    """Columns of the other arrangement: the released four bank channels, each bank's low half
    facing the channel and its high half behind it, pins toward the low half's back across a pin
    gap, so that the high half's wires cross the low half on M6; histogram columns at both ends
    with their pins outward. Returns columns, channel spans and widths."""
    margin = float(settings["CORE_MARGIN"])
    core_width = float(settings["CORE_WIDTH"])
    back_gap = float(settings["MACRO_BACK_GAP"])
    pin_gap = float(settings["PIN_GAP"])
    edge = float(settings["EDGE_CHANNEL_MIN"])
    fixed = 18 * width + 8 * pin_gap + 5 * back_gap + 20 * SITE_WIDTH
    channel = (core_width - 2 * edge - fixed) / 4
    columns = []
    x = floorplan.snap_up(margin + edge, SITE_WIDTH)

    def add(orient, rams, step):
        nonlocal x
        columns.append({"x": x, "width": width, "orient": orient, "rams": rams})
        x = floorplan.snap_up(x + width + step, SITE_WIDTH)

    add("R0", (histograms[0], histograms[2]), back_gap)
    spans = []
    for pair in range(4):
        west, east = 2 * pair, 2 * pair + 1
        add("MY", (banks[(west, "high")], banks[(west + 8, "high")]), pin_gap)
        add("MY", (banks[(west, "low")], banks[(west + 8, "low")]), channel)
        spans.append((columns[-1]["x"] + width, x))
        add("R0", (banks[(east, "low")], banks[(east + 8, "low")]), pin_gap)
        add("R0", (banks[(east, "high")], banks[(east + 8, "high")]), back_gap)
    add("MY", (histograms[1], histograms[3]), 0)
    channels = [east - west for west, east in spans]
    channels += [columns[0]["x"] - margin, margin + core_width - columns[-1]["x"] - width]
    return columns, spans, channels


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--settings", nargs="+", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--table", help="the derived sizes, in reStructuredText")
    args = parser.parse_args()

    settings = floorplan.read_settings(args.settings)
    sizes = floorplan.read_sizes(args.lef)
    margin = float(settings["CORE_MARGIN"])
    core_width = float(settings["CORE_WIDTH"])
    core_height = float(settings["CORE_HEIGHT"])
    stack_gap = float(settings["MACRO_STACK_GAP"])
    back_gap = float(settings["MACRO_BACK_GAP"])
    halo_x = float(settings["MACRO_ROWS_HALO_X"])
    channel_least = float(settings["BANK_CHANNEL_MIN"])
    pin_pitch = float(settings["IO_PIN_PITCH"])
    search = int(round(float(settings["COLUMN_SEARCH"]) / SITE_WIDTH))
    low, high = (float(value) for value in settings["BUMP_OFFSET_RANGE"].split())
    width, height = sizes[RAM]

    banks, histograms, others = read_rams(args.netlist)
    if len(banks) != 32 or sorted(histograms) != [0, 1, 2, 3] or others:
        print(f"expected 32 bank halves and 4 histogram SRAMs of {RAM}, found {len(banks)} and "
              f"{len(histograms)}, and {others[:3]}", file=sys.stderr)
        return 1

    core_top = margin + core_height
    upper_y = floorplan.snap(core_top - height, MACRO_GRID_Y)
    lower_y = floorplan.snap(upper_y - height - stack_gap, MACRO_GRID_Y)
    strip_height = lower_y - margin

    # West to east: a histogram column with its pins toward the west edge, eight bank channels,
    # and a histogram column with its pins toward the east edge. Columns stand back to back in
    # nine groups of two: the west histogram column and bank 0's low halves, bank k's high halves
    # and bank k + 1's low halves, and bank 7's high halves and the east histogram column.
    rams = [(histograms[0], histograms[2])]
    for k in range(8):
        rams += [(banks[(k, "low")], banks[(k + 8, "low")]), (banks[(k, "high")], banks[(k + 8, "high")])]
    rams.append((histograms[1], histograms[3]))
    orients = ["R0"] + ["MY", "R0"] * 8 + ["MY"]
    edge_least = float(settings["EDGE_CHANNEL_MIN"])
    feed_margin = int(round(float(settings["FEED_MARGIN"]) / SITE_WIDTH))
    strap_width = float(settings["PDN_M9_WIDTH"])
    straps = straps_of(margin, 2 * margin + core_width, float(settings["PDN_M9_PITCH"]))
    group_width = floorplan.snap_up(width + back_gap, SITE_WIDTH) + width

    def group_at(x):
        return [{"x": x, "width": width}, {"x": floorplan.snap_up(x + width + back_gap, SITE_WIDTH), "width": width}]

    def fed_at(x):
        return first_gap(groups_of(group_at(x), back_gap), straps, strap_width, settings, low, high) == (None, None)

    if settings.get("ARRANGEMENT", "across") == "across":
        # Each group goes to the site nearest its place in an even split whose neighbours within the
        # feed margin are fed too, so that the block may move a little against the bumps.
        channel = (core_width - 2 * edge_least - 9 * group_width) / 8
        positions = []
        for group in range(9):
            target = floorplan.snap(margin + edge_least + group * (group_width + channel), SITE_WIDTH)
            least = margin + edge_least if group == 0 else positions[-1] + group_width + channel_least
            chosen = None
            for distance in range(search + 1):
                for x in (target - distance * SITE_WIDTH, target + distance * SITE_WIDTH):
                    x = round(x, 4)
                    if x < least - 1e-6 or x + group_width > margin + core_width - edge_least + 1e-6:
                        continue
                    if all(fed_at(round(x + shift * SITE_WIDTH, 4)) for shift in range(-feed_margin, feed_margin + 1)):
                        chosen = x
                        break
                if chosen is not None:
                    break
            if chosen is None:
                print(f"no place within {settings['COLUMN_SEARCH']} um of {target:.3f} um feeds group {group} at every "
                      f"bump offset from {low} to {high} um with {settings['FEED_MARGIN']} um to spare", file=sys.stderr)
                return 1
            positions.append(chosen)
        columns = []
        for group, x in enumerate(positions):
            for index, column in enumerate(group_at(x)):
                position = 2 * group + index
                columns.append(dict(column, orient=orients[position], rams=rams[position]))
        spans = [(columns[2 * group + 1]["x"] + width, columns[2 * group + 2]["x"]) for group in range(8)]
        channels = [east - west for west, east in spans]
        channels += [columns[0]["x"] - margin, margin + core_width - columns[-1]["x"] - width]

    if settings.get("ARRANGEMENT") == "behind":
        columns, spans, channels = behind(banks, histograms, settings, width)
        groups = groups_of(columns, float(settings["TIER_GROUP_GAP"]))
        _, reason = first_gap(groups, straps, strap_width, settings, low, high)
        if reason:
            print(reason, file=sys.stderr)
            return 1

    # How far the whole row of columns may move against the bumps and stay fed
    tier_gap = float(settings.get("TIER_GROUP_GAP", back_gap))
    moved = []
    for direction in (-1, 1):
        steps = 0
        while steps < 200:
            shifted = [dict(column, x=round(column["x"] + direction * (steps + 1) * SITE_WIDTH, 4)) for column in columns]
            if first_gap(groups_of(shifted, tier_gap), straps, strap_width, settings, low, high) != (None, None):
                break
            steps += 1
        moved.append(steps * SITE_WIDTH)

    # Pins, as in the released floorplan
    south_pin_count = 8 * 41 + 66 + 66 + 34
    south_start = floorplan.snap(margin + (core_width - south_pin_count * pin_pitch) / 2 + pin_pitch / 2, MACRO_GRID_Y)
    west_pin_count = 6 + 16 + 16
    west_start = floorplan.snap(margin + (strip_height - west_pin_count * pin_pitch) / 2 + pin_pitch / 2, MACRO_GRID_Y)

    # Room for the ECO's cells beside the event arbiter: a box as wide as the rows of a bank
    # channel, either across the channel at the gap between the tiers or in the strip right
    # below the channel, wherever the placer puts the arbiter. The base's cells fill it only to
    # the room density, so that the ECO's cells fit beside them up to the room's fill.
    room_channel = int(settings["ECO_ROOM_CHANNEL"])
    room_area = int(settings["ECO_ROOM_CELLS"]) * float(settings["ECO_ROOM_CELL_AREA"])
    eco_room_density = float(settings["ECO_ROOM_DENSITY"])
    box_area = room_area / (float(settings["ECO_ROOM_FILL"]) - eco_room_density)
    room_x1 = floorplan.snap_up(spans[room_channel][0] + halo_x, SITE_WIDTH)
    room_x2 = floorplan.snap(spans[room_channel][1] - halo_x, SITE_WIDTH)
    room_height = floorplan.snap_up(box_area / (room_x2 - room_x1), ROW_HEIGHT)
    if settings.get("ECO_ROOM_PLACE") == "strip":
        halo_y = float(settings["MACRO_ROWS_HALO_Y"])
        room_y1 = floorplan.snap(lower_y - halo_y - room_height - margin, ROW_HEIGHT) + margin
    elif settings.get("ECO_ROOM_PLACE") == "lower":
        room_y1 = floorplan.snap(lower_y + height / 2 - room_height / 2 - margin, ROW_HEIGHT) + margin
    else:
        room_y1 = floorplan.snap(upper_y - stack_gap / 2 - room_height / 2 - margin, ROW_HEIGHT) + margin
    room = (room_x1, round(room_y1, 4), room_x2, round(room_y1 + room_height, 4))

    lines = [
        f"# Generated by flow/sram32_floorplan.py from {args.netlist}; rerun it after synthesis, never edit.",
        f"# 36 {RAM} in 18 columns: bank channels of {min(channels[:-2]):.2f} to {max(channels[:-2]):.2f} um, "
        f"histogram pin channels {channels[-2]:.2f} and {channels[-1]:.2f} um,",
        f"# every SRAM fed at every bump offset from {low} to {high} um, and still with the columns moved "
        f"{moved[0]:.3f} um west or {moved[1]:.3f} um east.",
        "",
        "# Outline",
        f"set core_width {core_width}",
        f"set core_height {core_height}",
        f"set core_margin {margin}",
        "",
        "# SRAMs: instance, orientation, x, y",
        "set macro_places {",
    ]
    for column in columns:
        for name, y in zip(column["rams"], (lower_y, upper_y)):
            lines.append(f"    {{{name} {column['orient']} {column['x']} {y}}}")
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
    lines += [
        "# Room for the ECO's cells near the event arbiter: xmin ymin xmax ymax and its density",
        f"set eco_room {{{room[0]} {room[1]} {room[2]} {room[3]}}}",
        f"set eco_room_density {eco_room_density}",
        "",
    ]
    pathlib.Path(args.output).parent.mkdir(parents=True, exist_ok=True)
    pathlib.Path(args.output).write_text("\n".join(lines))
    print("\n".join(lines[1:4]))

    if args.table:
        rows = [("Item", "Value", "Derivation")]
        rows.append(("Core", f"{core_width} x {core_height} um", "the released part's outline"))
        rows.append(("SRAM", f"{width} x {height} um, {RAM}", "36 of them, 18 columns of two"))
        rows.append(("Tiers", f"lower at y {lower_y}, upper at y {upper_y}", "upper tier flush with the core's north edge, "
                     f"{stack_gap} um between the tiers"))
        rows.append(("Strip", f"{strip_height:.2f} um", "below the lower tier, as released"))
        rows.append(("Bank channels", f"{min(channels[:-2]):.2f} to {max(channels[:-2]):.2f} um",
                     f"an even split of what nine groups of two columns and the pin channels leave, each group "
                     f"at the nearest site that stays fed with {settings['FEED_MARGIN']} um to spare"))
        rows.append(("Rows in a bank channel", f"{min(channels[:-2]) - 2 * halo_x:.2f} um",
                     f"the channel less the keep-out of {halo_x} um each side"))
        rows.append(("Histogram pin channels", f"{channels[-2]:.2f} um west, {channels[-1]:.2f} um east",
                     f"at least {edge_least} um; the east one takes what the groups' places leave"))
        rows.append(("Feed margin", f"{moved[0]:.3f} um west, {moved[1]:.3f} um east",
                     "the whole row of columns moved until a group loses its last fed strap of a net"))
        rows.append(("ECO room", f"{room[2] - room[0]:.2f} x {room[3] - room[1]:.2f} um at ({room[0]}, {room[1]})",
                     f"{settings['ECO_ROOM_CELLS']} cells of {settings['ECO_ROOM_CELL_AREA']} um2 "
                     f"{'below' if settings.get('ECO_ROOM_PLACE') == 'strip' else 'in'} bank channel {room_channel}"
                     f"{' at the middle of the lower tier' if settings.get('ECO_ROOM_PLACE') == 'lower' else ''}, "
                     f"base cells held to {100 * eco_room_density:.0f}%"))
        table = [".. Generated by flow/sram32_floorplan.py --table; rerun it after synthesis, never edit.", "",
                 ".. list-table:: Sizes of the derivative's floorplan", "   :header-rows: 1", ""]
        for row in rows:
            table.append(f"   * - {row[0]}")
            table += [f"     - {cell}" for cell in row[1:]]
        pathlib.Path(args.table).write_text("\n".join(table) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
