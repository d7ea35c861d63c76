#!/usr/bin/env python3
"""Feed points of the supply bumps on the M9 straps of a routed DEF, for sign-off's [power] sources.

Without --check it prints the [power] sources in TOML, to be pasted into the sign-off configuration.
With --origin it prints them for that x origin of the bump columns instead of the chosen one.
With --range it checks that every macro has feed points of each net at every origin of the range.
"""

import argparse
import contextlib
import math
import pathlib
import re
import sys
import tomllib

NETS = ("VDD", "VSS")


def read_settings(paths):
    """Settings of one or more make files; a later file overrides an earlier one."""
    settings = {}
    for path in [paths] if isinstance(paths, str) else paths:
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


def read_macros(path, lefs):
    """Each macro of the DEF as its name and box in um, with its size from the LEF files."""
    sizes = {}
    for lef in lefs:
        for name, width, height in re.findall(r"^MACRO (\S+).*?^\s*SIZE (\S+) BY (\S+) ;", pathlib.Path(lef).read_text(),
                                              re.S | re.M):
            sizes[name] = (float(width), float(height))
    text = pathlib.Path(path).read_text()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    macros = []
    for name, master, x, y, orient in re.findall(r"^\s*- (\S+) (\S+) \+ FIXED \( (\S+) (\S+) \) (\w+) ;", text, re.M):
        if master not in sizes:
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = float(x) / scale, float(y) / scale
        macros.append((name, (x, y, x + width, y + height)))
    return macros


def bumps(die, pitch_x, pitch_y, x_origin):
    """Bump centres in a checkerboard of VDD and VSS, reaching past the die's edges. Rows are centred
    on the die; one column of bumps stands at x_origin from the die's west edge."""
    columns = math.ceil((die[2] - die[0]) / pitch_x) + 1
    rows = math.ceil((die[3] - die[1]) / pitch_y)
    x0 = die[0] + x_origin - pitch_x
    y0 = die[1] + ((die[3] - die[1]) - (rows - 1) * pitch_y) / 2
    for row in range(rows):
        for column in range(columns + 1):
            yield NETS[(row + column) % 2], x0 + column * pitch_x, y0 + row * pitch_y


def feed_points(die, straps, pitch_x, pitch_y, pad, layer, x_origin):
    """Points on every strap of the bump's net under its pad: three along each strap."""
    points = {net: [] for net in NETS}
    for net, x, y in bumps(die, pitch_x, pitch_y, x_origin):
        for left, low, right, high in straps[net]:
            middle = (left + right) / 2
            if abs(middle - x) > pad / 2 or right - left > high - low:
                continue
            for offset in (-pad / 3, 0.0, pad / 3):
                along = min(max(y + offset, low + 1.0), high - 1.0)
                points[net].append([layer, round(middle, 3), round(along, 3)])
    return points


def fewest_points(points, macros):
    """The fewest feed points that any macro has of either net on the straps inside its box."""
    return min(sum(1 for _, x, y in points[net] if box[0] <= x <= box[2] and box[1] <= y <= box[3])
               for _, box in macros for net in NETS)


def choose_origin(die, straps, macros, pitch_x, pitch_y, pad, layer, step):
    """The x origin of the bump columns, within one pitch, that gives the SRAMs the most feed points.

    Each SRAM draws its current up the M9 straps that cross it, and M9 is thin, so every SRAM needs
    feed points of both nets on those straps. We take the origins at which the worst SRAM has the
    most points and keep the middle of the longest run of them, so that the block may move a little
    against the bumps.
    """
    origins = [index * step for index in range(int(round(pitch_x / step)))]
    worst = [fewest_points(feed_points(die, straps, pitch_x, pitch_y, pad, layer, origin), macros)
             for origin in origins]
    best = max(worst)
    runs, start = [], None
    for index, value in enumerate(worst + [None]):
        if value == best and start is None:
            start = index
        elif value != best and start is not None:
            runs.append((index - start, start, index - 1))
            start = None
    length, first, last = max(runs)
    return origins[(first + last) // 2], best, origins[first], origins[last]


def on_strap(point, boxes):
    _, x, y = point
    return any(left <= x <= right and low <= y <= high for left, low, right, high in boxes)


def read_macro_vias(path, layer="M4"):
    """For each supply net, the places of its via stacks' lowest cuts, from the layer into the
    macros' supply pins, in um."""
    text = pathlib.Path(path).read_text()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    special = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M).group(1)
    vias = {}
    for block in re.split(r"^\s*- ", special, flags=re.M)[1:]:
        net = block.split()[0]
        if net in NETS:
            vias[net] = [(float(x) / scale, float(y) / scale) for x, y in
                         re.findall(rf"NEW {layer} \d+ \+ SHAPE \w+ \( (\d+) (\d+) \) VIA45\S*", block)]
    return vias


def read_m8_links(path, macros, vias):
    """For each macro and net, the x ranges of the M9 straps that M8 ties to its supply pins.

    An M8 strap reaches a macro where one of the macro's via stacks from M4 passes through it, and
    an M9 strap where a cut from M8 to M9 lies on it. Only straps that run east and west count, so
    the stacks' own pads tie nothing."""
    _, m8 = read_straps(path, "M8")
    text = pathlib.Path(path).read_text()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    special = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M).group(1)
    cuts = {}
    for block in re.split(r"^\s*- ", special, flags=re.M)[1:]:
        net = block.split()[0]
        if net in NETS:
            cuts[net] = [(float(x) / scale, float(y) / scale) for x, y in
                         re.findall(r"NEW M8 \d+ \+ SHAPE \w+ \( (\d+) (\d+) \) via8\S*", block)]
    links = {}
    for net in NETS:
        straps = [box for box in m8.get(net, []) if box[2] - box[0] > 1.0 and box[2] - box[0] > box[3] - box[1]]
        for name, box in macros:
            stacks = [(x, y) for x, y in vias.get(net, []) if box[0] <= x <= box[2] and box[1] <= y <= box[3]]
            reached = []
            for left, low, right, high in straps:
                if any(left <= x <= right and low <= y <= high for x, y in stacks):
                    reached += [x for x, y in cuts.get(net, []) if left <= x <= right and low <= y <= high]
            links[(name, net)] = reached
    return links


def check_range(die, straps, macros, settings, bounds, least, vias, links=None):
    """Exit status 1 and the gaps where a macro has under `least` feed points of a net at an origin.

    A feed point counts for a macro only on a strap that has a via stack into the macro's supply
    pins, because the grid drops the stack where a strap hangs over the macro's edge, or, with
    links, on a strap that an M8 strap with such a stack reaches."""
    layer = settings["BUMP_LAYER"]
    pitch_x, pitch_y, pad = (float(settings[key]) for key in ("BUMP_PITCH_X", "BUMP_PITCH_Y", "BUMP_PAD"))
    step = float(settings["BUMP_ORIGIN_STEP"])
    low, high = bounds
    if any(not straps.get(net) for net in NETS):
        print(f"FEED FAIL no {layer} straps of {[net for net in NETS if not straps.get(net)]}")
        return 1
    reaching = {}
    for name, box in macros:
        for net in NETS:
            reaching[(name, net)] = [(left, right) for left, low_y, right, high_y in straps[net]
                                     if any(left <= x <= right and box[0] <= x <= box[2] and box[1] <= y <= box[3]
                                            for x, y in vias.get(net, []))]
            if links is not None:
                reaching[(name, net)] += [(left, right) for left, low_y, right, high_y in straps[net]
                                          if any(left <= x <= right for x in links[(name, net)])]
    gaps = []
    fewest = None
    count = int(round((high - low) / step)) + 1
    for index in range(count):
        origin = round(low + index * step, 4)
        points = feed_points(die, straps, pitch_x, pitch_y, pad, layer, origin)
        for name, box in macros:
            for net in NETS:
                found = sum(1 for _, x, y in points[net] if box[1] <= y <= box[3]
                            and any(left <= x <= right for left, right in reaching[(name, net)]))
                fewest = found if fewest is None else min(fewest, found)
                if found < least:
                    gaps.append(f"{origin:.3f} um: {name} has {found} feed points of {net}")
    for gap in gaps[:10]:
        print(f"FEED gap at {gap}")
    verdict = "FAIL" if gaps else "PASS"
    print(f"FEED {verdict} {count} bump offsets from {low:.3f} to {high:.3f} um, {len(macros)} macros, "
          f"fewest feed points of a net {fewest} (at least {least}), {len(gaps)} gaps")
    return 1 if gaps else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", nargs="+", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files with the macros' sizes")
    parser.add_argument("--check", help="sign-off configuration whose [power] sources must equal the points")
    parser.add_argument("--origin", type=float, help="x origin of the bump columns in um, instead of the chosen one")
    parser.add_argument("--range", nargs=2, type=float, metavar=("LOW", "HIGH"),
                        help="check every origin from LOW to HIGH um in steps of BUMP_ORIGIN_STEP")
    parser.add_argument("--least", type=int, default=3, help="feed points of each net that every macro needs")
    parser.add_argument("--through-m8", action="store_true",
                        help="with --range, count the M9 straps that M8 straps tie to a macro's stacks too")
    args = parser.parse_args()
    if args.check and args.origin is not None:
        parser.error("--check compares with the chosen origin, so it takes no --origin")

    settings = read_settings(args.settings)
    layer = settings["BUMP_LAYER"]
    pitch_x, pitch_y, pad = (float(settings[key]) for key in ("BUMP_PITCH_X", "BUMP_PITCH_Y", "BUMP_PAD"))
    die, straps = read_straps(args.def_file, layer)
    macros = read_macros(args.def_file, args.lef)
    if not macros:
        print("no macro found in the DEF", file=sys.stderr)
        return 1
    if args.range:
        vias = read_macro_vias(args.def_file)
        links = read_m8_links(args.def_file, macros, vias) if args.through_m8 else None
        return check_range(die, straps, macros, settings, args.range, args.least, vias, links)
    # A level whose SRAMs draw through M8 from straps beyond their own is signed off at a stated
    # origin, and each SRAM's feed points are counted on the straps that reach it.
    through_m8 = args.through_m8 or settings.get("FEED_THROUGH_M8") == "1"
    if through_m8:
        if args.origin is None and not settings.get("BUMP_ORIGIN"):
            print("a grid fed through M8 needs a stated BUMP_ORIGIN or --origin", file=sys.stderr)
            return 1
        origin = low = high = args.origin if args.origin is not None else float(settings["BUMP_ORIGIN"])
        vias = read_macro_vias(args.def_file)
        with contextlib.redirect_stdout(sys.stderr):
            if check_range(die, straps, macros, settings, (origin, origin), args.least, vias,
                           read_m8_links(args.def_file, macros, vias)):
                return 1
        fewest = args.least
    else:
        origin, fewest, low, high = choose_origin(die, straps, macros, pitch_x, pitch_y, pad, layer,
                                                  float(settings["BUMP_ORIGIN_STEP"]))
    # A level whose bump range is a condition of its floorplan is signed off at a stated origin.
    if settings.get("BUMP_ORIGIN") and not through_m8:
        origin = float(settings["BUMP_ORIGIN"])
        fewest = fewest_points(feed_points(die, straps, pitch_x, pitch_y, pad, layer, origin), macros)
    points = feed_points(die, straps, pitch_x, pitch_y, pad, layer, origin)
    if not all(points.values()):
        print(f"no feed point for {[net for net in NETS if not points[net]]}", file=sys.stderr)
        return 1
    if fewest == 0:
        print(f"at every origin some macro has no feed point of a net on its straps", file=sys.stderr)
        return 1
    summary = (f"bump columns at {origin:.3f} um from the die's west edge, modulo {pitch_x:g} um "
               f"(origins {low:.3f} to {high:.3f} um give each of the {len(macros)} macros "
               f"{fewest} or more feed points of each net)")
    if through_m8:
        summary = (f"bump columns at {origin:.3f} um from the die's west edge, modulo {pitch_x:g} um "
                   f"(each of the {len(macros)} macros has {fewest} or more feed points of each net on the straps "
                   f"that reach it directly or through M8)")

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
        print(f"{args.check}: {sum(len(value) for value in points.values())} feed points on the {layer} straps; "
              + summary)
        return 0

    if args.origin is not None and not through_m8:
        points = feed_points(die, straps, pitch_x, pitch_y, pad, layer, args.origin)
        if not all(points.values()):
            print(f"no feed point for {[net for net in NETS if not points[net]]}", file=sys.stderr)
            return 1
        summary = (f"bump columns at {args.origin:.3f} um from the die's west edge, modulo {pitch_x:g} um, as given "
                   f"(each of the {len(macros)} macros has {fewest_points(points, macros)} or more feed points of "
                   f"each net; the chosen origin is {origin:.3f} um, within {low:.3f} to {high:.3f} um)")

    print(f"# {summary}")
    for net in NETS:
        rows = ",\n    ".join(f'["{point[0]}", {point[1]}, {point[2]}]' for point in points[net])
        print(f"sources.{net} = [\n    {rows},\n]")
    return 0


if __name__ == "__main__":
    sys.exit(main())
