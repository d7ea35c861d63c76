#!/usr/bin/env python3
"""Draw a routed DEF with its SRAMs and standard cells coloured by unit."""

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

# Units by instance name, first match wins
UNITS = [
    ("ports", 0x1f77b4, r"g_port\["),
    ("crossbar", 0xff7f0e, r"u_crossbar[./]"),
    ("bank engines", 0x2ca02c, r"g_bank\["),
    ("event queue", 0xd62728, r"u_event_queue[./]"),
    ("histogram", 0x9467bd, r"u_histogram[./]"),
    ("configuration", 0x17becf, r"u_config[./]|u_link_(reset|close|cfg_reset)[./]"),
    ("ECO patch", 0x000000, r"eco_"),
]
OTHER = ("other", 0xbdbdbd)
UNIT_RULES = [(name, re.compile(pattern)) for name, _, pattern in UNITS]

# Fill, decap and tap cells are left out of the picture
SKIPPED_MASTERS = re.compile(r"(FILLER|DECAP|TAPCELL)")


def unit_of(instance):
    name = instance.replace("\\", "")
    for unit, rule in UNIT_RULES:
        if rule.match(name):
            return unit
    return OTHER[0]


def read_macros(paths):
    sizes = {}
    classes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if line.startswith("MACRO "):
                    macro = words[1]
                elif macro and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "CLASS":
                    classes.setdefault(macro, words[1])
                elif macro and words == ["END", macro]:
                    macro = None
    return sizes, classes


def read_def(path, with_nets):
    die = None
    scale = None
    components = []
    pins = []
    nets = []
    section = None
    statement = ""
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    scale = float(words[3])
                elif words[0] == "DIEAREA":
                    die = [int(words[i]) for i in (2, 3, 6, 7)]
                elif words[0] in ("COMPONENTS", "PINS"):
                    section = words[0]
                elif words[0] == "NETS":
                    if not with_nets:
                        break
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section == "NETS":
                if words[0] == "-":
                    statement = line
                elif statement:
                    statement += line
                if statement and ("+" in words or words[-1] == ";"):
                    head = statement.split(" + ")[0].split(";")[0]
                    nets.append(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))
                    statement = ""
                continue
            statement += " " + line.strip()
            if not statement.rstrip().endswith(";"):
                continue
            words = statement.split()
            statement = ""
            if section == "COMPONENTS":
                place = placement(words)
                if place:
                    components.append((words[1], words[2]) + place)
            else:
                place = placement(words)
                layer = words.index("LAYER") if "LAYER" in words else None
                if place and layer is not None:
                    pins.append((words[1],) + place)
    if die is None or scale is None:
        sys.exit(f"{path}: no UNITS or DIEAREA")
    if not components:
        sys.exit(f"{path}: no placed components")
    return scale, die, components, pins, nets


def placement(words):
    for keyword in ("PLACED", "FIXED", "COVER"):
        if keyword in words:
            at = words.index(keyword)
            return int(words[at + 2]), int(words[at + 3]), words[at + 5]
    return None


def follow_nets(units, nets, traced):
    """Give each traced cell the unit that most of its neighbours on signal nets belong to."""
    # Clock, reset and scan enable nets reach every unit and would outvote the rest. The ECO
    # patch is no unit of the RTL, so it casts no vote.
    neighbours = {name: [] for name in units if traced.match(name)}
    for connections in nets:
        if len(connections) > 32:
            continue
        cells = [cell for cell, pin in connections if cell != "PIN" and pin not in ("SI", "SE")]
        for cell in cells:
            if cell in neighbours:
                neighbours[cell].extend(other for other in cells if other != cell)

    found = {}
    while True:
        votes = {}
        for cell, others in neighbours.items():
            if cell in found:
                continue
            tally = {}
            for other in others:
                unit = found.get(other) or units.get(other)
                if unit and unit not in (OTHER[0], "ECO patch"):
                    tally[unit] = tally.get(unit, 0) + 1
            if tally:
                votes[cell] = max(sorted(tally), key=tally.get)
        if not votes:
            return found
        found.update(votes)


def tint(colour):
    channels = [(colour >> shift) & 0xff for shift in (16, 8, 0)]
    red, green, blue = (channel + (255 - channel) * 11 // 20 for channel in channels)
    return (red << 16) | (green << 8) | blue


def text_region(string, height, dbu):
    generator = db.TextGenerator.default_generator()
    return generator.text(string, dbu, height / generator.dheight())


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="cell and SRAM LEF files")
    parser.add_argument("--title", required=True)
    parser.add_argument("--width", type=int, default=1000, help="picture width in pixels")
    parser.add_argument("--follow-nets", action="store_true",
                        help="colour the unnamed synthesis gates by the units they connect to")
    parser.add_argument("--mark", metavar="PREFIX",
                        help="draw the cells whose instance name starts with PREFIX as enlarged magenta squares")
    parser.add_argument("--mark-names", metavar="FILE",
                        help="mark the cells named in FILE, one instance name a line, in the same way")
    parser.add_argument("--mark-label", default="marked cells", help="legend entry of the cells of --mark-names")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()
    if args.mark and args.mark_names:
        parser.error("give --mark or --mark-names, not both")
    names = None
    if args.mark_names:
        with open(args.mark_names) as listing:
            names = {line.strip() for line in listing if line.strip()}
        if not names:
            sys.exit(f"{args.mark_names} names no cell")
    marking = bool(args.mark or names)

    sizes, classes = read_macros(args.lef)
    scale, die, components, pins, nets = read_def(args.def_file, args.follow_nets)
    dbu = 1.0 / scale
    units = {name: unit_of(name) for name, *_ in components}
    traced = {}
    if args.follow_nets:
        # Gates that synthesis named by number only
        traced = follow_nets(units, nets, re.compile(r"_\d+_$"))

    layout = db.Layout()
    layout.dbu = dbu
    top = layout.create_cell("picture")
    colours = {name: colour for name, colour, _ in UNITS}
    colours[OTHER[0]] = OTHER[1]
    order = [OTHER[0]] + [name for name, _, _ in UNITS]
    cell_layers = {unit: layout.layer(1 + index, 0) for index, unit in enumerate(order)}
    sram_layers = {unit: layout.layer(1 + index, 1) for index, unit in enumerate(order)}
    traced_layers = {unit: layout.layer(1 + index, 2) for index, unit in enumerate(order)}
    die_layer = layout.layer(100, 0)
    pin_layer = layout.layer(101, 0)
    text_layer = layout.layer(102, 0)
    mark_layer = layout.layer(103, 0) if marking else None

    # Cells and SRAMs
    counts = {unit: 0 for unit in order}
    traced_counts = {unit: 0 for unit in order}
    other_kinds = {}
    srams = {unit: 0 for unit in order}
    missing = set()
    sram_labels = []
    marks = db.Region()
    marked = 0
    found = set()
    # Each mark is a square 1.6 um wider than its cell, so that a cluster shows at a few pixels.
    mark_margin = round(0.8 * scale)
    for name, master, x, y, orient in components:
        if SKIPPED_MASTERS.match(master):
            continue
        plain = name.replace("\\", "")
        chosen = plain.startswith(args.mark) if args.mark else names is not None and plain in names
        if chosen:
            found.add(plain)
        if chosen and master in sizes:
            width, height = (round(size * scale) for size in sizes[master])
            half = max(width, height) // 2 + mark_margin
            centre_x, centre_y = x + width // 2, y + height // 2
            marks.insert(db.Box(centre_x - half, centre_y - half, centre_x + half, centre_y + half))
            marked += 1
        if master not in sizes:
            missing.add(master)
            continue
        width, height = (round(size * scale) for size in sizes[master])
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        unit = units[name]
        if classes.get(master) == "BLOCK":
            outline = db.Box(x, y, x + width, y + height)
            top.shapes(sram_layers[unit]).insert(outline)
            srams[unit] += 1
            number = re.search(r"\[(\d+)\]", name.replace("\\", ""))
            if number:
                sram_labels.append((outline, number.group(1)))
        elif name in traced:
            top.shapes(traced_layers[traced[name]]).insert(db.Box(x, y, x + width, y + height))
            traced_counts[traced[name]] += 1
        else:
            top.shapes(cell_layers[unit]).insert(db.Box(x, y, x + width, y + height))
            counts[unit] += 1
            if unit == OTHER[0]:
                kind = re.sub(r"\d+", "N", name)
                other_kinds[kind] = other_kinds.get(kind, 0) + 1
    if missing:
        sys.exit(f"masters without a LEF size: {', '.join(sorted(missing)[:10])}")
    if args.mark and not marked:
        sys.exit(f"no placed cell starts with {args.mark}")
    if names is not None and names - found:
        absent = sorted(names - found)
        sys.exit(f"{len(absent)} cells of {args.mark_names} are not placed: {', '.join(absent[:10])}")
    if marking:
        top.shapes(mark_layer).insert(marks.merged())
    empty = [name for name, _, _ in UNITS[:-1] if counts[name] == 0]
    if empty:
        sys.exit(f"no cell matched the units {', '.join(empty)}: have the instance names changed?")

    # Die outline and pins
    die_box = db.Box(*die)
    line_width = round(0.3 * scale)
    top.shapes(die_layer).insert(db.Region(die_box) - db.Region(die_box.enlarged(-line_width, -line_width)))

    # Each pin is drawn as a short tick into the die, because its real shape is far below a pixel.
    tick = round(1.5 * scale)
    half_width = round(0.08 * scale)
    for _, x, y, _ in pins:
        if min(y - die[1], die[3] - y) < min(x - die[0], die[2] - x):
            inward = tick if y - die[1] < die[3] - y else -tick
            top.shapes(pin_layer).insert(db.Box(x - half_width, y, x + half_width, y + inward))
        else:
            inward = tick if x - die[0] < die[2] - x else -tick
            top.shapes(pin_layer).insert(db.Box(x, y - half_width, x + inward, y + half_width))

    # Title, SRAM numbers and legend
    die_width = die_box.width() * dbu
    text_height = 0.014 * die_width
    for outline, number in sram_labels:
        label = text_region(number, text_height, dbu)
        label.move(outline.center().x - label.bbox().center().x, outline.center().y - label.bbox().center().y)
        top.shapes(text_layer).insert(label)
    title = text_region(args.title, 1.3 * text_height, dbu)
    title.move(die_box.left, die_box.top + round(2.0 * text_height * scale))
    top.shapes(text_layer).insert(title)

    entries = [unit for unit in order[1:] if counts[unit] + srams[unit]] + [OTHER[0]]
    labels = []
    for unit in entries:
        label = f"{unit} {counts[unit]:,}"
        if traced_counts[unit]:
            label += f" + {traced_counts[unit]:,} by nets"
        if srams[unit]:
            label += f", {srams[unit]} SRAMs"
        labels.append(text_region(label, text_height, dbu))
    if marking:
        entries.append(None)
        legend = f"{args.mark}* cells" if args.mark else args.mark_label
        labels.append(text_region(f"{legend} {marked:,}", text_height, dbu))
    swatch_size = round(text_height * scale)
    entry_width = max(label.bbox().width() for label in labels) + 3 * swatch_size
    columns = max(1, min(len(entries), die_box.width() // entry_width))
    pitch = die_box.width() // columns
    for index, (unit, label) in enumerate(zip(entries, labels)):
        left = die_box.left + (index % columns) * pitch
        bottom = die_box.bottom - round((2.2 + 1.8 * (index // columns)) * text_height * scale)
        swatch = db.Box(left, bottom, left + swatch_size, bottom + swatch_size)
        if unit is None:
            top.shapes(mark_layer).insert(swatch)
        elif traced_counts[unit]:
            middle = left + swatch_size // 2
            top.shapes(cell_layers[unit]).insert(db.Box(left, bottom, middle, swatch.top))
            top.shapes(traced_layers[unit]).insert(db.Box(middle, bottom, swatch.right, swatch.top))
        else:
            top.shapes(cell_layers[unit]).insert(swatch)
        label.move(left + round(1.6 * swatch_size), bottom)
        top.shapes(text_layer).insert(label)

    # Render
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    view.clear_layers()

    def add_layer(layer_index, fill, frame, dither):
        info = layout.get_info(layer_index)
        properties = lay.LayerPropertiesNode()
        properties.source = f"{info.layer}/{info.datatype}@1"
        properties.fill_color = fill
        properties.frame_color = frame
        properties.dither_pattern = dither
        view.insert_layer(view.end_layers(), properties)

    add_layer(pin_layer, 0xa0a0a0, 0xa0a0a0, 0)
    for unit in order:
        add_layer(sram_layers[unit], colours[unit], colours[unit], 5)
        add_layer(traced_layers[unit], tint(colours[unit]), tint(colours[unit]), 0)
        add_layer(cell_layers[unit], colours[unit], colours[unit], 0)
    if marking:
        add_layer(mark_layer, 0xff00ff, 0x000000, 0)
    add_layer(die_layer, 0x202020, 0x202020, 0)
    add_layer(text_layer, 0x000000, 0x000000, 0)
    view.max_hier()

    frame = top.bbox().enlarged(round(0.01 * die_box.width()), round(0.01 * die_box.width()))
    height = round(args.width * frame.height() / frame.width())
    view.save_image_with_options(args.output, args.width, height, 0, 1, 0,
                                 frame.to_dtype(dbu), False)

    for unit in order:
        line = f"{unit:14s} {counts[unit]:7d} cells"
        if args.follow_nets:
            line += f" {traced_counts[unit]:7d} by nets"
        if srams[unit]:
            line += f" {srams[unit]:3d} SRAMs"
        print(line)
    if args.mark:
        print(f"{args.mark + '*':14s} {marked:7d} cells marked")
    elif names is not None:
        print(f"{args.mark_label}: {marked:,} cells marked, named in {args.mark_names}")
    print("other, by name:", ", ".join(f"{kind} {count}" for kind, count in
                                       sorted(other_kinds.items(), key=lambda item: -item[1])[:8]))


if __name__ == "__main__":
    main()
