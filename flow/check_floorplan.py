#!/usr/bin/env python3
"""Hold a placed DEF and the flow settings to the floorplan and scan targets."""

import argparse
import collections
import pathlib
import re
import sys

ASPECT = 2.5
ASPECT_TOLERANCE = 0.02
UTILIZATION_TOLERANCE = 5.0
BANK_RAM = "fakeram_256x64"
HISTOGRAM_RAM = "fakeram7_256x32"
PLANNED_ORIENT = {0: "FN", 1: "N"}
SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
SUPPLY_LAYERS = {"M8", "M9"}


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


def sections(text):
    """Statements of each DEF section, one string per statement."""
    found = {}
    for match in re.finditer(r"^(COMPONENTS|PINS|NETS|SPECIALNETS) \d+ ;(.*?)^END \1", text, re.S | re.M):
        body = match.group(2).replace("\\", "")
        found[match.group(1)] = [item.strip() for item in re.split(r"^\s*- ", body, flags=re.M) if item.strip()]
    return found


class Design:
    def __init__(self, path):
        text = pathlib.Path(path).read_text()
        self.scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        numbers = [float(value) / self.scale for value in
                   re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
        self.die = numbers
        self.rows = []
        for match in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
            x, y, count, _, step, _ = (float(value) for value in match.groups())
            self.rows.append((x / self.scale, y / self.scale, (x + count * step) / self.scale))
        parts = sections(text)
        self.components = {}
        for item in parts.get("COMPONENTS", []):
            match = re.match(r"(\S+) (\S+).*?\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", item, re.S)
            if match:
                name, master, status, x, y, orient = match.groups()
                self.components[name] = (master, status, float(x) / self.scale, float(y) / self.scale, orient)
            else:
                name, master = item.split()[:2]
                self.components[name] = (master, "UNPLACED", None, None, None)
        self.pins = {}
        for item in parts.get("PINS", []):
            name = item.split()[0]
            layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", item)
            place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", item)
            if layer and place:
                x = float(place.group(1)) / self.scale
                y = float(place.group(2)) / self.scale
                self.pins[name] = (layer.group(1), x, y)
        self.nets = {}
        for item in parts.get("NETS", []):
            name = item.split()[0]
            self.nets[name] = re.findall(r"\( (\S+) (\S+) \)", item)
        self.supply_layers = collections.defaultdict(set)
        for item in parts.get("SPECIALNETS", []):
            name = item.split()[0]
            self.supply_layers[name].update(re.findall(r"(?:ROUTED|NEW) (M\d+)", item))


def south_pin_order():
    names = []
    for port in range(8):
        names.append(f"rec{port}_valid")
        names += [f"rec{port}_data[{bit}]" for bit in range(40)]
    for link in ("cfg_in", "cfg_out"):
        names += [f"{link}_valid", f"{link}_ready"]
        names += [f"{link}_data[{bit}]" for bit in range(64)]
    names += ["ev_valid", "ev_ready"]
    names += [f"ev_data[{bit}]" for bit in range(32)]
    return names


def west_pins():
    return (["clk", "rst_n", "cfg_clk", "cfg_rst_n", "scan_en", "test_mode"]
            + [f"scan_in[{bit}]" for bit in range(16)] + [f"scan_out[{bit}]" for bit in range(16)])


def check(design, settings, sizes):
    faults = []
    core_x = min(row[0] for row in design.rows)
    core_y = min(row[1] for row in design.rows)
    core_right = design.die[2] - core_x
    core_top = design.die[3] - core_y
    core_width = core_right - core_x
    core_height = core_top - core_y

    # Outline
    aspect = core_width / core_height
    if abs(aspect / ASPECT - 1) > ASPECT_TOLERANCE:
        faults.append(f"core aspect {aspect:.3f}:1, planned {ASPECT}:1")
    aspect_setting = float(settings["CORE_ASPECT_RATIO"])
    if abs(aspect_setting * ASPECT - 1) > 1e-6:
        faults.append(f"CORE_ASPECT_RATIO {aspect_setting} is not {1 / ASPECT}")

    # Utilization
    used = 0.0
    for master, _status, _x, _y, _orient in design.components.values():
        if master.startswith(("FILLER", "DECAP")):
            continue
        width, height = sizes[master]
        used += width * height
    utilization = 100.0 * used / (core_width * core_height)
    if "CORE_WIDTH" in settings:
        # A fixed outline: the core must be exactly the one given.
        planned = (float(settings["CORE_WIDTH"]), float(settings["CORE_HEIGHT"]))
        if abs(core_width - planned[0]) > 1e-3 or abs(core_height - planned[1]) > 1e-3:
            faults.append(f"core {core_width:.3f} x {core_height:.3f} um, planned {planned[0]} x {planned[1]} um")
    else:
        target = float(settings["CORE_UTILIZATION"])
        if abs(utilization - target) > UTILIZATION_TOLERANCE:
            faults.append(f"utilization {utilization:.1f}%, planned {target:.0f}%")

    # Macros
    halo_x = float(settings["MACRO_ROWS_HALO_X"])
    halo_y = float(settings["MACRO_ROWS_HALO_Y"])
    macros = {name: value for name, value in design.components.items()
              if value[0] in (BANK_RAM, HISTOGRAM_RAM)}
    banks = {}
    histograms = []
    boxes = []
    for name, (master, status, x, y, orient) in macros.items():
        if status not in ("FIXED", "FIRM"):
            faults.append(f"macro {name} is {status}")
            continue
        width, height = sizes[master]
        box = (x, y, x + width, y + height)
        boxes.append(box)
        if box[0] < core_x - 1e-6 or box[2] > core_right + 1e-6 or box[1] < core_y - 1e-6 or box[3] > core_top + 1e-6:
            faults.append(f"macro {name} lies outside the core")
        if master == BANK_RAM:
            banks[int(re.search(r"bank\D*(\d+)", name).group(1))] = (name, box, orient)
        else:
            histograms.append((name, box, orient))
        for row_x, row_y, row_right in design.rows:
            if (row_x < box[2] + halo_x - 1e-3 and row_right > box[0] - halo_x + 1e-3
                    and row_y < box[3] + halo_y - 1e-3 and row_y + 0.27 > box[1] - halo_y + 1e-3):
                faults.append(f"a row at y {row_y:.3f} enters the keep-out of {name}")
                break
    boxes.sort()
    for index, first in enumerate(boxes):
        for second in boxes[index + 1:]:
            if first[0] < second[2] - 1e-6 and second[0] < first[2] - 1e-6 and \
                    first[1] < second[3] - 1e-6 and second[1] < first[3] - 1e-6:
                faults.append(f"macros at {first[:2]} and {second[:2]} overlap")
    if sorted(banks) != list(range(16)) or len(histograms) != 4:
        faults.append(f"found banks {sorted(banks)} and {len(histograms)} histogram SRAMs")
        return faults, utilization

    columns = []
    for column in range(8):
        _, lower, lower_orient = banks[column]
        _, upper, upper_orient = banks[column + 8]
        columns.append((lower, upper, lower_orient, upper_orient, f"banks {column} and {column + 8}"))
    histograms.sort(key=lambda item: (item[1][0], item[1][1]))
    for pair in (histograms[0:2], histograms[2:4]):
        (_, lower, lower_orient), (_, upper, upper_orient) = sorted(pair, key=lambda item: item[1][1])
        columns.append((lower, upper, lower_orient, upper_orient, f"{pair[0][0]} and {pair[1][0]}"))
    columns.sort(key=lambda item: item[0][0])
    least_channel = float(settings["MACRO_CHANNEL_WIDTH_MIN"])
    stack_gap = float(settings["MACRO_STACK_GAP"])
    back_gap = float(settings["MACRO_BACK_GAP"])
    for index, (lower, upper, lower_orient, upper_orient, label) in enumerate(columns):
        if abs(upper[3] - core_top) > 0.05:
            faults.append(f"{label}: the column is not flush with the north edge")
        if abs(upper[1] - lower[3] - stack_gap) > 0.05 or abs(upper[0] - lower[0]) > 1e-6:
            faults.append(f"{label}: the two SRAMs are not stacked")
        planned = PLANNED_ORIENT[index % 2]
        if lower_orient != planned or upper_orient != planned:
            faults.append(f"{label}: oriented {lower_orient}/{upper_orient}, planned {planned}")
        if index % 2:
            channel = lower[0] - columns[index - 1][0][2]
            if channel < least_channel:
                faults.append(f"{label}: channel of {channel:.2f} um, under {least_channel} um")
        elif index:
            gap = lower[0] - columns[index - 1][0][2]
            if gap < back_gap - 1e-6:
                faults.append(f"{label}: {gap:.3f} um from the column behind it, under {back_gap} um")

    # Pins
    order = south_pin_order()
    previous = -1.0
    for name in order:
        if name not in design.pins:
            faults.append(f"pin {name} is not placed")
            continue
        layer, x, y = design.pins[name]
        if y > 0.5:
            faults.append(f"pin {name} is not on the south edge")
        if x <= previous:
            faults.append(f"pin {name} breaks the south pin order")
        previous = x
    for name in west_pins():
        if name not in design.pins:
            faults.append(f"pin {name} is not placed")
        elif design.pins[name][1] > 0.5:
            faults.append(f"pin {name} is not on the west edge")
    signal_pins = set(order) | set(west_pins())
    extra = set(name for name in design.pins if name not in ("VDD", "VSS")) - signal_pins
    if extra:
        faults.append(f"pins outside the plan: {sorted(extra)[:5]}")

    # Layers
    low = settings["MIN_ROUTING_LAYER"]
    high = settings["MAX_ROUTING_LAYER"]
    if low not in SIGNAL_LAYERS or high != "M7":
        faults.append(f"signal routing on {low} to {high}, planned within M1 to M7")
    for name in signal_pins & set(design.pins):
        if design.pins[name][0] not in SIGNAL_LAYERS:
            faults.append(f"pin {name} is on {design.pins[name][0]}")
    for net in ("VDD", "VSS"):
        if not SUPPLY_LAYERS <= design.supply_layers[net]:
            faults.append(f"{net} has no straps on {sorted(SUPPLY_LAYERS - design.supply_layers[net])}")

    # Scan
    scan_flops = {name for name, value in design.components.items() if value[0].startswith("SDFH")}
    plain_flops = [name for name, value in design.components.items()
                   if re.match(r"DFFH", value[0])]
    if plain_flops:
        faults.append(f"{len(plain_flops)} flops have no scan, such as {plain_flops[0]}")
    net_of = {}
    for net, pins in design.nets.items():
        for inst, pin in pins:
            net_of[(inst, pin)] = net
    scan_input = {}
    for (inst, pin), net in net_of.items():
        if pin == "SI":
            scan_input.setdefault(net, []).append(inst)

    def buffer_tree(net):
        """The nets that a net reaches through buffers and inverters."""
        reached = [net]
        for current in reached:
            for inst, pin in design.nets.get(current, []):
                master = design.components.get(inst, ("",))[0]
                if pin == "A" and re.match(r"(BUF|HB\d|INV)", master):
                    output = net_of.get((inst, "Y"))
                    if output and output not in reached:
                        reached.append(output)
        return reached

    chains = 0
    chained = set()
    for chain in range(int(settings["SCAN_CHAIN_COUNT"])):
        net = net_of.get(("PIN", f"scan_in[{chain}]"))
        length = 0
        while net:
            following = [inst for tree_net in buffer_tree(net) for inst in scan_input.get(tree_net, [])]
            if len(following) != 1 or following[0] in chained:
                break
            chained.add(following[0])
            length += 1
            net = net_of.get((following[0], "QN"))
        port_net = net_of.get(("PIN", f"scan_out[{chain}]"))
        if length and net and port_net in buffer_tree(net):
            chains += 1
        else:
            faults.append(f"scan chain {chain} is not stitched from scan_in to scan_out ({length} flops)")
    if chained != scan_flops:
        faults.append(f"{len(scan_flops - chained)} scan flops are in no chain")
    return faults, utilization, len(scan_flops), chains


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--settings", nargs="+", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()

    design = Design(args.def_path)
    settings = read_settings(args.settings)
    sizes = read_sizes(args.lef)
    result = check(design, settings, sizes)
    faults = result[0]
    print(f"utilization {result[1]:.1f}%")
    if len(result) > 2:
        print(f"scan flops {result[2]}, chains {result[3]}")
    for fault in faults:
        print(f"FAIL {fault}")
    print("floorplan check", "failed" if faults else "passed")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
