#!/usr/bin/env python3
"""Feed points of the supply bumps on the M9 straps of a routed DEF, for sign-off's [power] sources."""

import argparse
import math
import pathlib
import re
import sys
import tomllib

NETS = ("VDD", "VSS")


def read_settings(path):
    settings = {}
    for line in pathlib.Path(path).read_text().splitlines():
        match = re.match(r"\s*(?:export\s+)?(\w+)\s*\??=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_straps(path, layer):
    """Die box and, for each supply net, the rectangles of its wires on the layer, in um."""
    text = pathlib.Path(path).read_text()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / scale for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    special = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M).group(1)
    straps = {}
    for block in re.split(r"^\s*- ", special, flags=re.M)[1:]:
        net = block.split()[0]
        if net not in NETS:
            continue
        boxes = []
        for match in re.finditer(rf"(?:ROUTED|NEW) {layer} (\d+) \+ SHAPE \w+ \( (\S+) (\S+) (?:\S+ )?\) \( (\S+) (\S+) (?:\S+ )?\)", block):
            width, x1, y1, x2, y2 = match.groups()
            half = float(width) / 2
            x1, y1 = float(x1), float(y1)
            x2 = x1 if x2 == "*" else float(x2)
            y2 = y1 if y2 == "*" else float(y2)
            if x1 == x2:
                box = (x1 - half, min(y1, y2), x1 + half, max(y1, y2))
            else:
                box = (min(x1, x2), y1 - half, max(x1, x2), y1 + half)
            boxes.append(tuple(value / scale for value in box))
        straps[net] = boxes
    return die, straps


def bumps(die, pitch_x, pitch_y):
    """Bump centres in a checkerboard of VDD and VSS, centred on the die and reaching past its edges."""
    columns = math.ceil((die[2] - die[0]) / pitch_x)
    rows = math.ceil((die[3] - die[1]) / pitch_y)
    x0 = die[0] + ((die[2] - die[0]) - (columns - 1) * pitch_x) / 2
    y0 = die[1] + ((die[3] - die[1]) - (rows - 1) * pitch_y) / 2
    for row in range(rows):
        for column in range(columns):
            yield NETS[(row + column) % 2], x0 + column * pitch_x, y0 + row * pitch_y


def feed_points(die, straps, pitch_x, pitch_y, pad, layer):
    """Points on every strap of the bump's net under its pad: three along each strap."""
    points = {net: [] for net in NETS}
    for net, x, y in bumps(die, pitch_x, pitch_y):
        for left, low, right, high in straps[net]:
            middle = (left + right) / 2
            if abs(middle - x) > pad / 2 or right - left > high - low:
                continue
            for offset in (-pad / 3, 0.0, pad / 3):
                along = min(max(y + offset, low + 1.0), high - 1.0)
                points[net].append([layer, round(middle, 3), round(along, 3)])
    return points


def on_strap(point, boxes):
    _, x, y = point
    return any(left <= x <= right and low <= y <= high for left, low, right, high in boxes)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--check", help="sign-off configuration whose [power] sources must equal the points")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    layer = settings["BUMP_LAYER"]
    die, straps = read_straps(args.def_file, layer)
    points = feed_points(die, straps, float(settings["BUMP_PITCH_X"]), float(settings["BUMP_PITCH_Y"]),
                         float(settings["BUMP_PAD"]), layer)
    if not all(points.values()):
        print(f"no feed point for {[net for net in NETS if not points[net]]}", file=sys.stderr)
        return 1

    if args.check:
        given = tomllib.loads(pathlib.Path(args.check).read_text()).get("power", {}).get("sources", {})
        faults = [f"{net}: {point} lies on no {layer} strap" for net in NETS for point in given.get(net, [])
                  if not on_strap(point, straps[net])]
        if any(given.get(net) != points[net] for net in NETS):
            faults.append(f"[power] sources differ from the bump plan; regenerate them with {sys.argv[0]}")
        for fault in faults[:10]:
            print(fault, file=sys.stderr)
        if faults:
            return 1
        print(f"{args.check}: {sum(len(value) for value in points.values())} feed points on the {layer} straps")
        return 0

    for net in NETS:
        rows = ",\n    ".join(f'["{point[0]}", {point[1]}, {point[2]}]' for point in points[net])
        print(f"sources.{net} = [\n    {rows},\n]")
    return 0


if __name__ == "__main__":
    sys.exit(main())
