#!/usr/bin/env python3
"""Write the signal pins of a routed DEF as a table, in order around the outline."""

import argparse
import pathlib
import re
import sys

# Orientation of a pin's placement, applied to its shape's offsets
TURNS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}
EDGES = ("south", "east", "north", "west")


def read_pins(path):
    """Die (um) and the signal pins of a DEF: name, direction, layer and centre (um)."""
    text = pathlib.Path(path).read_text()
    design = re.search(r"^DESIGN (\S+) ;", text, re.M).group(1)
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / scale for value in
           re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    if not section:
        raise ValueError(f"{path} has no PINS section")
    pins = []
    for item in re.split(r"^\s*- ", section.group(1), flags=re.M)[1:]:
        if "+ SPECIAL" in item:
            continue
        name = item.split()[0]
        direction = re.search(r"\+ DIRECTION (\S+)", item)
        shape = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", item)
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", item)
        if not (direction and shape and place):
            raise ValueError(f"pin {name} has no direction, shape or placement")
        left, bottom, right, top = (int(value) for value in shape.groups()[1:])
        dx, dy = TURNS[place.group(3)]((left + right) / 2, (bottom + top) / 2)
        pins.append({
            "name": name.replace("\\", ""),
            "direction": direction.group(1).lower(),
            "layer": shape.group(1),
            "x": (int(place.group(1)) + dx) / scale,
            "y": (int(place.group(2)) + dy) / scale,
        })
    return design, die, pins


def walk(die, pins):
    """Edge of each pin, and the pins counterclockwise from the south-west corner."""
    left, bottom, right, top = die
    for pin in pins:
        gaps = (pin["y"] - bottom, right - pin["x"], top - pin["y"], pin["x"] - left)
        pin["edge"] = EDGES[gaps.index(min(gaps))]
    along = {
        "south": lambda pin: pin["x"],
        "east": lambda pin: pin["y"],
        "north": lambda pin: -pin["x"],
        "west": lambda pin: -pin["y"],
    }
    return sorted(pins, key=lambda pin: (EDGES.index(pin["edge"]), along[pin["edge"]](pin), pin["name"]))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    design, die, pins = read_pins(args.def_path)
    if not pins:
        print(f"no signal pins in {args.def_path}")
        return 1
    lines = [
        f"# Pins of {design} from {pathlib.Path(args.def_path).name}, written by flow/pin_file.py (um). "
        "Order runs counterclockwise from the south-west corner.",
        "order name direction edge layer x y",
    ]
    for order, pin in enumerate(walk(die, pins), 1):
        lines.append(f"{order} {pin['name']} {pin['direction']} {pin['edge']} {pin['layer']} "
                     f"{pin['x']:.3f} {pin['y']:.3f}")
    pathlib.Path(args.output).write_text("\n".join(lines) + "\n")
    print(f"{len(pins)} pins written to {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
