#!/usr/bin/env python3
"""M8 strap length of each supply net by region of the floorplan, counted from a DEF."""

import argparse
import re
import sys

SUPPLY_NETS = ("VDD", "VSS")
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)\s*(?:\S+\s*)?\)")


def block_sizes(lef_files):
    sizes = {}
    blocks = set()
    for path in lef_files:
        macro = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "CLASS" and macro and words[1] == "BLOCK":
                blocks.add(macro)
            elif words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
    return {macro: size for macro, size in sizes.items() if macro in blocks}


def read_def(path, sizes):
    units = 1000
    die = None
    core_rows = []
    macros = []
    wires = {net: [] for net in SUPPLY_NETS}
    signal_layers = set()
    section = None
    net = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            units = int(words[3])
        elif words[0] == "DIEAREA":
            numbers = [int(value) for value in re.findall(r"-?\d+", line)]
            die = [value / units for value in numbers[:4]]
        elif words[0] == "ROW":
            left = int(words[3]) / units
            right = left + int(words[7]) * int(words[11]) / units
            core_rows.append((left, int(words[4]) / units, right))
        elif words[0] in ("COMPONENTS", "SPECIALNETS", "NETS") and len(words) > 1:
            section = words[0]
        elif words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
        elif section == "COMPONENTS" and words[0] == "-" and words[2] in sizes:
            place = line.split("+")[1].split()
            x, y = int(place[2]) / units, int(place[3]) / units
            orient = place[5]
            width, height = sizes[words[2]]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            macros.append((words[1], x, y, x + width, y + height))
        elif section == "SPECIALNETS":
            if words[0] == "-":
                net = words[1]
            if net in wires:
                for part in re.split(r"\bNEW\b|\+ ROUTED\b|\+ FIXED\b", line):
                    fields = part.split()
                    if len(fields) < 2 or fields[0] != "M8" or "STRIPE" not in part:
                        continue
                    points = POINT.findall(part)
                    if len(points) != 2:
                        continue
                    (x0, y0), (x1, y1) = points
                    x1 = x0 if x1 == "*" else x1
                    y1 = y0 if y1 == "*" else y1
                    width = int(fields[1]) / units
                    wires[net].append((int(x0) / units, int(y0) / units, int(x1) / units, int(y1) / units, width))
        elif section == "NETS":
            for layer in ("M8", "M9"):
                if re.search(r"(ROUTED|NEW)\s+%s\b" % layer, line):
                    signal_layers.add(layer)
    core = (min(row[0] for row in core_rows), min(row[1] for row in core_rows), max(row[2] for row in core_rows))
    return units, die, macros, wires, signal_layers, core


def regions(macros, core_bottom, core_left, core_right, top, gap):
    """Strip south of the SRAMs, channels between SRAM columns, and the SRAMs themselves."""
    bottom = min(macro[2] for macro in macros)
    spans = sorted((macro[1], macro[3]) for macro in macros)
    columns = []
    for left, right in spans:
        if columns and left - columns[-1][1] < gap:
            columns[-1][1] = max(columns[-1][1], right)
        else:
            columns.append([left, right])
    result = [("strip", [(core_left, core_bottom, core_right, bottom)])]
    for number, (left, right) in enumerate(zip(columns, columns[1:])):
        result.append(("channel %d" % (number + 1), [(left[1], bottom, right[0], top)]))
    result.append(("over SRAMs", [macro[1:] for macro in macros]))
    return result, columns


def merged(wires):
    """Horizontal wires on one centre line merged, so that overlapping straps count once."""
    lines = {}
    for x0, y0, x1, y1, width in wires:
        if y0 != y1:
            raise SystemExit("M8 strap (%s, %s) to (%s, %s) is not horizontal" % (x0, y0, x1, y1))
        lines.setdefault(y0, []).append((min(x0, x1), max(x0, x1), width))
    result = []
    for y, spans in lines.items():
        spans.sort()
        left, right, width = spans[0]
        for x0, x1, span_width in spans[1:]:
            if x0 <= right:
                right = max(right, x1)
                width = max(width, span_width)
            else:
                result.append((left, y, right, y, width))
                left, right, width = x0, x1, span_width
        result.append((left, y, right, y, width))
    return result


def clipped_length(wire, boxes):
    x0, y0, x1, y1, width = wire
    length = 0.0
    for left, low, right, high in boxes:
        if y0 == y1:
            if low <= y0 < high:
                length += max(0.0, min(max(x0, x1), right) - max(min(x0, x1), left))
        elif x0 == x1:
            if left <= x0 < right:
                length += max(0.0, min(max(y0, y1), high) - max(min(y0, y1), low))
    return length


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gap", type=float, default=2.0, help="SRAMs closer than this (um) form one column")
    arguments = parser.parse_args()

    sizes = block_sizes(arguments.lef)
    if not sizes:
        sys.exit("no block macros in the LEF files")
    units, die, macros, wires, signal_layers, (core_left, core_bottom, core_right) = read_def(arguments.def_file, sizes)
    if not macros:
        sys.exit("no SRAMs in %s" % arguments.def_file)
    if signal_layers:
        sys.exit("signal nets route on %s" % ", ".join(sorted(signal_layers)))
    if not any(wires.values()):
        sys.exit("no M8 straps in %s" % arguments.def_file)
    wires = {net: merged(net_wires) for net, net_wires in wires.items()}
    top = die[3]
    region_list, columns = regions(macros, core_bottom, core_left, core_right, top, arguments.gap)

    print("M8 strap length (um) by region, %s" % arguments.def_file)
    print("%-12s %10s %10s" % ("region", "VDD", "VSS"))
    totals = {net: 0.0 for net in SUPPLY_NETS}
    counted = {net: 0.0 for net in SUPPLY_NETS}
    for name, boxes in region_list:
        lengths = {net: sum(clipped_length(wire, boxes) for wire in wires[net]) for net in SUPPLY_NETS}
        for net in SUPPLY_NETS:
            counted[net] += lengths[net]
        print("%-12s %10.1f %10.1f" % (name, lengths["VDD"], lengths["VSS"]))
    everywhere = [(0.0, 0.0, die[2], die[3])]
    for net in SUPPLY_NETS:
        totals[net] = sum(clipped_length(wire, everywhere) for wire in wires[net])
    print("%-12s %10.1f %10.1f" % ("elsewhere", totals["VDD"] - counted["VDD"], totals["VSS"] - counted["VSS"]))
    print("%-12s %10.1f %10.1f" % ("total", totals["VDD"], totals["VSS"]))


if __name__ == "__main__":
    main()
