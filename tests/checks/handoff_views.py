#!/usr/bin/env python3
"""Hold the hand-off views of the block to its RTL ports and to each other."""

import argparse
import collections
import pathlib
import re
import sys

CLOCKS = ("clk", "cfg_clk")
DIRECTIONS = {"input": "input", "output": "output", "inout": "inout"}


class ViewError(Exception):
    pass


def read(path):
    try:
        return pathlib.Path(path).read_text()
    except OSError as error:
        raise ViewError(f"cannot read {path}: {error.strerror}") from error


def integer(expression, values):
    """Value of a width expression such as RECORD_WIDTH-1."""
    words = re.sub(r"[A-Za-z_]\w*", lambda name: str(values.get(name.group(0), name.group(0))), expression)
    if not re.fullmatch(r"[\d\s+\-*/()]+", words):
        raise ViewError(f"cannot evaluate '{expression}'")
    return int(eval(words))  # noqa: S307, digits and operators only


def bits_of(declarations):
    """Ports as name -> (direction, bit indices or None for a scalar), from bit-level names."""
    ports = {}
    for name, direction in declarations:
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        base, index = (match.group(1), int(match.group(2))) if match else (name, None)
        if base in ports and ports[base][0] != direction:
            raise ViewError(f"{base} has bits of both directions")
        bits = ports.get(base, (direction, set()))[1]
        if index is not None:
            bits.add(index)
        ports[base] = (direction, bits)
    return {name: (direction, frozenset(bits) or None) for name, (direction, bits) in ports.items()}


def rtl_ports(rtl_path, package_paths, design):
    values = {}
    for path in package_paths:
        for name, expression in re.findall(r"localparam\s+int\s+(\w+)\s*=\s*([^;]+);", read(path)):
            try:
                values[name] = integer(expression, values)
            except ViewError:
                pass
    header = re.search(rf"\bmodule\s+{design}\b.*?\)\s*\((.*?)\);", read(rtl_path), re.S)
    if not header:
        raise ViewError(f"no port list of {design} in {rtl_path}")
    ports = {}
    for direction, high, low, name in re.findall(
            r"\b(input|output|inout)\s+(?:logic|wire)?\s*(?:\[([^:\]]+):([^\]]+)\])?\s*(\w+)", header.group(1)):
        bits = None
        if high:
            first, last = integer(high, values), integer(low, values)
            bits = frozenset(range(min(first, last), max(first, last) + 1))
        ports[name] = (direction, bits)
    return ports


def netlist_ports(path, design):
    text = read(path)
    module = re.search(rf"\bmodule\s+{design}\b(.*?)\bendmodule\b", text, re.S)
    if not module:
        raise ViewError(f"no module {design}")
    ports = {}
    for direction, high, low, names in re.findall(
            r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", module.group(1), re.M):
        bits = None
        if high:
            bits = frozenset(range(min(int(high), int(low)), max(int(high), int(low)) + 1))
        for name in names.split(","):
            ports[name.strip()] = (direction, bits)
    return ports


def lef_view(path, design):
    text = read(path)
    macro = re.search(rf"^MACRO {design}\s*$(.*?)^END {design}\s*$", text, re.S | re.M)
    if not macro:
        raise ViewError(f"no macro {design}")
    size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", macro.group(1), re.M)
    if not size:
        raise ViewError("no SIZE")
    declarations = []
    for name, body in re.findall(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", macro.group(1), re.S | re.M):
        if re.search(r"USE (POWER|GROUND) ;", body):
            continue
        direction = re.search(r"DIRECTION (\w+)", body)
        declarations.append((name, DIRECTIONS.get(direction.group(1).lower(), "none") if direction else "none"))
    return bits_of(declarations), (float(size.group(1)), float(size.group(2)))


def liberty_view(path, design):
    text = read(path)
    cell = re.search(rf'\bcell\s*\(\s*"?{design}"?\s*\)\s*\{{(.*)', text, re.S)
    if not cell:
        raise ViewError(f"no cell {design}")
    declarations = []
    clocks = set()
    starts = [match for match in re.finditer(r'(?<![\w])pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{', cell.group(1))]
    for index, match in enumerate(starts):
        end = starts[index + 1].start() if index + 1 < len(starts) else len(cell.group(1))
        body = cell.group(1)[match.end():end]
        direction = re.search(r"\bdirection\s*:\s*(\w+)\s*;", body)
        declarations.append((match.group(1), direction.group(1) if direction else "none"))
        if re.search(r"\bclock\s*:\s*true\s*;", body):
            clocks.add(match.group(1))
    return bits_of(declarations), clocks


def def_view(path):
    text = read(path)
    design = re.search(r"^DESIGN (\S+) ;", text, re.M)
    scale = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text)
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    if not (design and scale and die and section):
        raise ViewError("no design, units, die or pins")
    left, bottom, right, top = (float(value) / float(scale.group(1)) for value in die.groups())
    declarations = []
    for item in re.split(r"^\s*- ", section.group(1), flags=re.M)[1:]:
        if "+ SPECIAL" in item:
            continue
        direction = re.search(r"\+ DIRECTION (\w+)", item)
        declarations.append((item.split()[0].replace("\\", ""),
                             direction.group(1).lower() if direction else "none"))
    return design.group(1), bits_of(declarations), (right - left, top - bottom)


def pin_file_ports(path):
    declarations = []
    for line in read(path).splitlines():
        words = line.split()
        if words and words[0].isdigit():
            declarations.append((words[1], words[2]))
    return bits_of(declarations)


def describe(port):
    direction, bits = port
    return direction if bits is None else f"{direction} [{max(bits)}:{min(bits)}]" + (
        "" if len(bits) == max(bits) - min(bits) + 1 else " with gaps")


def compare(name, found, expected):
    faults = []
    for port in sorted(expected.keys() - found.keys()):
        faults.append(f"{name} lacks {port}")
    for port in sorted(found.keys() - expected.keys()):
        faults.append(f"{name} has {port}, which the RTL lacks")
    for port in sorted(found.keys() & expected.keys()):
        if found[port] != expected[port]:
            faults.append(f"{name} has {port} {describe(found[port])}, the RTL {describe(expected[port])}")
    return faults


def sdc_faults(path):
    text = read(path)
    faults = []
    if not text.startswith("# Generated by "):
        faults.append(f"{path.name} does not say in its first line that it is generated")
    for line_number, line in enumerate(text.splitlines(), 1):
        if re.search(r"(^|[;\[{])\s*source\b", line.split("#")[0]):
            faults.append(f"{path.name} sources a file in line {line_number}")
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True)
    parser.add_argument("--rtl", required=True, help="the top's source")
    parser.add_argument("--package", nargs="*", default=[], help="packages that give the port widths")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--pins", required=True)
    parser.add_argument("--sdc", nargs="+", required=True)
    args = parser.parse_args()

    faults = []
    try:
        expected = rtl_ports(args.rtl, args.package, args.design)
    except ViewError as error:
        print(f"CHECK handoff_views FAIL RTL: {error}")
        return 1

    views = collections.OrderedDict()
    readers = [
        ("netlist", lambda: netlist_ports(args.netlist, args.design)),
        ("pin file", lambda: pin_file_ports(args.pins)),
    ]
    for label, reader in readers:
        try:
            views[label] = reader()
        except ViewError as error:
            faults.append(f"{label}: {error}")
    try:
        def_design, views["DEF"], die = def_view(args.def_path)
        if def_design != args.design:
            faults.append(f"DEF is of {def_design}")
    except ViewError as error:
        faults.append(f"DEF: {error}")
        die = None
    try:
        views["LEF"], size = lef_view(args.lef, args.design)
        if die and any(abs(a - b) > 5e-4 for a, b in zip(size, die)):
            faults.append(f"LEF SIZE {size[0]:g} by {size[1]:g}, DEF die {die[0]:g} by {die[1]:g}")
    except ViewError as error:
        faults.append(f"LEF: {error}")
    for path in args.liberty:
        label = pathlib.Path(path).name
        try:
            views[label], clocks = liberty_view(path, args.design)
            for clock in CLOCKS:
                if clock not in clocks:
                    faults.append(f"{label} has no clock pin {clock}")
        except ViewError as error:
            faults.append(f"{label}: {error}")
    for label, ports in views.items():
        faults += compare(label, ports, expected)
    for path in args.sdc:
        try:
            faults += sdc_faults(pathlib.Path(path))
        except ViewError as error:
            faults.append(str(error))

    if faults:
        shown = "; ".join(faults[:5]) + (f"; and {len(faults) - 5} more" if len(faults) > 5 else "")
        print(f"CHECK handoff_views FAIL {shown}")
        return 1
    bits = sum(1 if ports[1] is None else len(ports[1]) for ports in expected.values())
    print(f"CHECK handoff_views PASS {len(expected)} ports ({bits} bits) of the RTL alike in "
          f"{', '.join(views)}; LEF size {size[0]:g} by {size[1]:g} as the die; clocks {' and '.join(CLOCKS)} "
          f"in each Liberty; {len(args.sdc)} SDC files generated, sourcing nothing")
    return 0


if __name__ == "__main__":
    sys.exit(main())
