#!/usr/bin/env python3
"""Compare the south and west pins of a pin file with the interface description."""

import argparse
import pathlib
import re
import sys


class DocumentError(Exception):
    pass


def port_table(text):
    """Ports of the table under the Ports heading, one for each index of a pattern."""
    section = re.search(r"^Ports\n=+\n(.*?)^\S[^\n]*\n=+\n", text, re.S | re.M)
    if not section:
        raise DocumentError("no Ports section")
    rows = []
    for block in re.split(r"^   \* - ", section.group(1), flags=re.M)[1:]:
        cells = [cell.strip() for cell in re.split(r"^     -(?: |$)", block.strip("\n"), flags=re.M)]
        rows.append([cell.split("\n")[0].strip() if index < 5 else cell for index, cell in enumerate(cells)])
    if len(rows) < 2:
        raise DocumentError("no port table under Ports")
    header, body = rows[0], rows[1:]
    if header[:5] != ["Port", "Dir", "Width", "Clock", "Edge"]:
        raise DocumentError(f"port table columns are {header[:5]}")

    # A capital letter in a port name stands for an index, such as P in recP_valid (P = 0..7).
    ranges = {}
    for row in body:
        for letter, first, last in re.findall(r"\(([A-Z]) = (\d+)\.\.(\d+)\)", row[0]):
            ranges[letter] = range(int(first), int(last) + 1)
    ports = []
    for row in body:
        name = re.match(r"``(\w+)``", row[0])
        if not name:
            raise DocumentError(f"no port name in '{row[0]}'")
        pattern = name.group(1)
        letter = re.search(r"[A-Z]", pattern)
        names = [pattern]
        if letter:
            if letter.group(0) not in ranges:
                raise DocumentError(f"no range for {letter.group(0)} in {pattern}")
            names = [pattern.replace(letter.group(0), str(index)) for index in ranges[letter.group(0)]]
        for port in names:
            ports.append({"name": port, "width": int(row[2]), "edge": row[4], "pattern": pattern})
    return ports


def abbreviates(part, word):
    """True where part is word shortened by dropping letters, keeping the first."""
    if not word or part[0] != word[0]:
        return False
    letters = iter(word)
    return all(letter in letters for letter in part)


def south_order(text, ports):
    prose = " ".join(text.split())
    sentence = re.search(r"The south edge carries the bundles from west to east in this order:(.*?)\. ", prose)
    fields = re.search(r"Each bundle has (\w+) first, then (\w+), then (\w+) from bit (\d+)\.", prose)
    if not sentence or not fields:
        raise DocumentError("no sentence on the south pin order")
    phrases = [re.sub(r"^(then |the )+", "", phrase.strip()) for phrase in sentence.group(1).split(",")]
    field_order = list(fields.group(1, 2, 3))
    first_bit = int(fields.group(4))

    south = [port for port in ports if port["edge"] == "south"]
    names = {port["name"]: port for port in south}
    patterns = []
    for port in south:
        bundle = re.sub(r"_(" + "|".join(field_order) + r")$", "", port["pattern"])
        if bundle not in patterns:
            patterns.append(bundle)

    order = []
    for phrase in phrases:
        words = phrase.lower().split()
        matches = [bundle for bundle in patterns
                   if all(any(abbreviates(part.lower(), word) for word in words)
                          for part in re.sub(r"[A-Z]$", "", bundle).split("_"))]
        if len(matches) != 1:
            raise DocumentError(f"'{phrase}' names {len(matches)} bundles of the port table")
        bundle = matches[0]
        span = re.search(r"(\d+) to (\d+)", phrase)
        letter = re.search(r"[A-Z]$", bundle)
        if letter and span:
            instances = [bundle.replace(letter.group(0), str(index))
                         for index in range(int(span.group(1)), int(span.group(2)) + 1)]
        elif letter:
            raise DocumentError(f"'{phrase}' gives no range for {bundle}")
        else:
            instances = [bundle]
        for instance in instances:
            for field in field_order:
                port = names.get(f"{instance}_{field}")
                if port is None:
                    continue
                if port["width"] == 1:
                    order.append(port["name"])
                else:
                    order += [f"{port['name']}[{bit}]" for bit in range(first_bit, first_bit + port["width"])]
    expected = sum(port["width"] for port in south)
    if len(order) != expected:
        raise DocumentError(f"the sentence orders {len(order)} of the {expected} south pins")
    return order


def west_pins(ports):
    pins = []
    for port in ports:
        if port["edge"] != "west":
            continue
        if port["width"] == 1:
            pins.append(port["name"])
        else:
            pins += [f"{port['name']}[{bit}]" for bit in range(port["width"])]
    return pins


def read_pin_file(path):
    """Pins of a file written by flow/pin_file.py, in its order."""
    pins = []
    for line in pathlib.Path(path).read_text().splitlines():
        words = line.split()
        if not words or words[0] == "#" or not words[0].isdigit():
            continue
        order, name, _direction, edge = words[:4]
        pins.append((int(order), name, edge))
    return sorted(pins)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--pins", required=True)
    parser.add_argument("--interface", required=True)
    args = parser.parse_args()

    try:
        text = pathlib.Path(args.interface).read_text()
        ports = port_table(text)
        expected_south = south_order(text, ports)
        expected_west = west_pins(ports)
    except (OSError, ValueError, IndexError, DocumentError) as error:
        print(f"CHECK pin_order FAIL cannot read the order from {args.interface}: {error}")
        return 1
    try:
        pins = read_pin_file(args.pins)
    except (OSError, ValueError) as error:
        print(f"CHECK pin_order FAIL cannot read the pins: {error}")
        return 1
    if not pins:
        print(f"CHECK pin_order FAIL no pins in {args.pins}")
        return 1

    # Pins by edge, the south ones from west to east
    found_south = [name for _order, name, edge in pins if edge == "south"]
    west = {name for _order, name, edge in pins if edge == "west"}

    faults = []
    if found_south != expected_south:
        for index, (found, expected) in enumerate(zip(found_south, expected_south)):
            if found != expected:
                faults.append(f"south pin {index} is {found}, expected {expected}")
                break
        else:
            faults.append(f"{len(found_south)} south pins, expected {len(expected_south)}")
    missing = [name for name in expected_west if name not in west]
    extra = sorted(west - set(expected_west))
    if missing:
        faults.append(f"{len(missing)} west pins missing from the west edge, such as {missing[0]}")
    if extra:
        faults.append(f"{len(extra)} pins on the west edge not listed there, such as {extra[0]}")

    if faults:
        print(f"CHECK pin_order FAIL {'; '.join(faults)}")
        return 1
    print(f"CHECK pin_order PASS {len(found_south)} south pins in the documented order, "
          f"{len(expected_west)} west pins on the west edge")
    return 0


if __name__ == "__main__":
    sys.exit(main())
