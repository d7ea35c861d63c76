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
DEF_ORIENT = {"R0": "N", "MY": "FN", "MX": "FS", "R180": "S"}
# West to east: the banks in mirrored pairs, one histogram column back to back with the second
# pair and its pins toward the first, and one at the east end with its pins outward
DERIVATIVE_COLUMNS = ([(BANK_RAM, "MY"), (BANK_RAM, "R0"), (HISTOGRAM_RAM, "R0")] + [(BANK_RAM, "MY"), (BANK_RAM, "R0")] * 3
                      + [(HISTOGRAM_RAM, "MY")])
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


def read_plan(path):
    """Outline and macro columns of a floorplan plan written by the floorplan generator."""
    text = pathlib.Path(path).read_text()
    plan = {}
    for match in re.finditer(r"^set (\w+) (-?[\d.]+)\s*$", text, re.M):
        plan[match.group(1)] = float(match.group(2))
    places = re.search(r"^set macro_places \{(.*?)^\}", text, re.S | re.M)
    if places:
        plan["macro_places"] = {name: (orient, float(x), float(y)) for name, orient, x, y in
                                re.findall(r"\{(\S+) (\S+) (-?[\d.]+) (-?[\d.]+)\}", places.group(1))}
    block = re.search(r"^set macro_columns \{(.*?)^\}", text, re.S | re.M)
    if block:
        plan["macro_columns"] = [(int(index), master, orient, float(x)) for index, master, orient, x in
                                 re.findall(r"\{(\d+) (\S+) (\S+) (-?[\d.]+)\}", block.group(1))]
    return plan


def dictionary_key(name):
    """Sort key of Tcl's lsort -dictionary, by which the floorplan script numbers the histogram SRAMs."""
    return [(0, int(part), "") if part.isdigit() else (1, 0, part.lower()) for part in re.split(r"(\d+)", name)]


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


def check_released_columns(banks, histograms, core_top, settings):
    """Macro columns of the released levels: the banks to the west, the histogram SRAMs in the two east columns."""
    faults = []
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
    return faults


def check_columns(plan, banks, histograms, core_top, settings):
    """Macro columns of the derivative against its plan."""
    faults = []
    missing = [key for key in ("macro_columns", "macro_lower_y", "macro_upper_y") if key not in plan]
    if missing:
        return [f"the plan has no {', '.join(missing)}"]
    columns = sorted(plan["macro_columns"], key=lambda column: column[3])
    if columns != plan["macro_columns"]:
        faults.append("the plan's columns are not listed west to east")
    if sorted(column[0] for column in columns) != list(range(10)):
        faults.append(f"the plan has columns {sorted(column[0] for column in columns)}, not 0 to 9")
        return faults
    if [(master, orient) for _, master, orient, _ in columns] != DERIVATIVE_COLUMNS:
        faults.append("the plan's columns are not the banks in mirrored pairs with the histogram SRAMs after "
                      "the first pair and at the east end")

    histograms = sorted(histograms, key=lambda item: dictionary_key(item[0]))
    stack_gap = float(settings["MACRO_STACK_GAP"])
    back_gap = float(settings["MACRO_BACK_GAP"])
    least_channel = float(settings["MACRO_CHANNEL_WIDTH_MIN"])
    placed = []
    for index, master, orient, x in columns:
        if index < 8:
            pair = [banks[index], banks[index + 8]]
        else:
            pair = [histograms[index - 8], histograms[index - 6]]
        (lower_name, lower, lower_orient), (upper_name, upper, upper_orient) = pair
        label = f"column {index} ({lower_name} and {upper_name})"
        for name, box, planned_y in ((lower_name, lower, plan["macro_lower_y"]),
                                     (upper_name, upper, plan["macro_upper_y"])):
            if abs(box[0] - x) > 1e-3 or abs(box[1] - planned_y) > 1e-3:
                faults.append(f"{label}: {name} at ({box[0]:.3f}, {box[1]:.3f}), planned ({x:.3f}, {planned_y:.3f})")
        if (master == BANK_RAM) != (index < 8):
            faults.append(f"{label}: planned as {master}")
        planned = DEF_ORIENT.get(orient, orient)
        if lower_orient != planned or upper_orient != planned:
            faults.append(f"{label}: oriented {lower_orient}/{upper_orient}, planned {planned} ({orient})")
        if abs(upper[3] - core_top) > 0.05:
            faults.append(f"{label}: the column is not flush with the north edge")
        if abs(upper[1] - lower[3] - stack_gap) > 0.05 or abs(upper[0] - lower[0]) > 1e-6:
            faults.append(f"{label}: the two SRAMs are not stacked")
        placed.append((lower, orient, label))

    # Neighbours
    # An R0 SRAM has its pins on its west side, so R0 then MY meet back to back, and MY then R0
    # face each other across a channel.
    for (west, west_orient, _), (east, east_orient, label) in zip(placed, placed[1:]):
        gap = east[0] - west[2]
        if (west_orient, east_orient) == ("MY", "R0"):
            if gap < least_channel:
                faults.append(f"{label}: channel of {gap:.2f} um, under {least_channel} um")
        elif gap < back_gap - 1e-6:
            faults.append(f"{label}: {gap:.3f} um from the column behind it, under {back_gap} um")
    return faults


def check_planned_places(plan, macros, sizes, core, settings):
    """SRAMs of a level whose plan places each one by name: the two halves of each bank facing each
    other across a channel, the tiers stacked against the north edge, the histogram columns at both
    ends with their pins outward, and every SRAM where the plan puts it."""
    faults = []
    places = plan["macro_places"]
    names = {name.replace("\\", ""): value for name, value in macros.items()}
    if set(names) != set(places):
        faults.append(f"the plan places {len(places)} SRAMs and the layout has {len(names)}, "
                      f"{len(set(names) ^ set(places))} differ")
    for name, (orient, x, y) in places.items():
        if name not in names:
            continue
        master, _, placed_x, placed_y, placed_orient = names[name]
        if abs(placed_x - x) > 1e-3 or abs(placed_y - y) > 1e-3:
            faults.append(f"{name} at ({placed_x:.3f}, {placed_y:.3f}), planned ({x:.3f}, {y:.3f})")
        if placed_orient != DEF_ORIENT.get(orient, orient):
            faults.append(f"{name} oriented {placed_orient}, planned {orient}")

    stack_gap = float(settings["MACRO_STACK_GAP"])
    back_gap = float(settings["MACRO_BACK_GAP"])
    least_channel = float(settings["BANK_CHANNEL_MIN"])
    edge_least = float(settings["EDGE_CHANNEL_MIN"])
    boxes = {}
    for name, (master, _, x, y, orient) in names.items():
        width, height = sizes[master]
        boxes[name] = (x, y, x + width, y + height, orient)
    tops = sorted({box[3] for box in boxes.values()})
    if len(tops) != 2 or abs(tops[1] - core[3]) > 0.05:
        faults.append(f"the SRAMs stand in {len(tops)} tiers, not two with the upper one flush with the north edge")
    else:
        uppers = [box for box in boxes.values() if box[3] == tops[1]]
        if abs(min(box[1] for box in uppers) - tops[0] - stack_gap) > 0.05:
            faults.append("the two tiers are not stacked")

    # Banks: low half to the west with its pins east, high half to the east with its pins west
    for bank in range(16):
        low = boxes.get(f"g_bank[{bank}].u_bank.u_ram.u_ram_low")
        high = boxes.get(f"g_bank[{bank}].u_bank.u_ram.u_ram_high")
        if not low or not high:
            faults.append(f"bank {bank} lacks a half")
            continue
        if low[4] != "FN" or high[4] != "N" or abs(low[1] - high[1]) > 1e-6:
            faults.append(f"bank {bank}: halves oriented {low[4]}/{high[4]} at y {low[1]:.3f}/{high[1]:.3f}, "
                          "planned MY and R0 in one tier")
        elif high[0] - low[2] < least_channel:
            faults.append(f"bank {bank}: channel of {high[0] - low[2]:.2f} um, under {least_channel} um")

    # Neighbours in each tier, west to east
    for top in tops:
        row = sorted((box for box in boxes.values() if box[3] == top), key=lambda box: box[0])
        if row[0][4] != "N" or row[-1][4] != "FN":
            faults.append("the end columns do not have their pins toward the die's edges")
        if row[0][0] - core[0] < edge_least - 1e-6 or core[2] - row[-1][2] < edge_least - 1e-6:
            faults.append(f"a pin channel at an end is under {edge_least} um")
        for west, east in zip(row, row[1:]):
            gap = east[0] - west[2]
            if (west[4], east[4]) == ("FN", "N"):
                if gap < least_channel:
                    faults.append(f"channel of {gap:.2f} um at x {west[2]:.3f}, under {least_channel} um")
            elif (west[4], east[4]) == ("N", "FN"):
                if gap < back_gap - 1e-6:
                    faults.append(f"{gap:.3f} um between the backs of SRAMs at x {west[2]:.3f}, under {back_gap} um")
            else:
                faults.append(f"SRAMs at x {west[0]:.3f} and {east[0]:.3f} both face {'east' if west[4] == 'FN' else 'west'}")
    return faults


def check(design, settings, sizes, plan=None):
    faults = []
    derivative = "DIE_AREA_MAX" in settings
    core_x = min(row[0] for row in design.rows)
    core_y = min(row[1] for row in design.rows)
    core_right = design.die[2] - core_x
    core_top = design.die[3] - core_y
    core_width = core_right - core_x
    core_height = core_top - core_y

    # Outline
    if derivative:
        die_width = design.die[2] - design.die[0]
        die_height = design.die[3] - design.die[1]
        cap = float(settings["DIE_AREA_MAX"])
        if die_width * die_height > cap + 1e-6:
            faults.append(f"die {die_width:.3f} x {die_height:.3f} um is {die_width * die_height:,.1f} um2, "
                          f"over the cap of {cap:,.0f} um2")
        # The tolerance is a share of the planned aspect, as for the released levels. A die taller
        # than it is wide has an aspect under 1 and fails here.
        aspect = die_width / die_height
        planned_aspect = float(settings["DIE_ASPECT"])
        tolerance = float(settings["DIE_ASPECT_TOLERANCE"])
        if abs(aspect / planned_aspect - 1) > tolerance:
            faults.append(f"die aspect {aspect:.3f}:1, planned {planned_aspect}:1 with the long side south "
                          f"within {100 * tolerance:.0f}%")
        if "core_width" not in plan or "core_height" not in plan:
            faults.append("the plan has no core_width or core_height")
        elif abs(core_width - plan["core_width"]) > 1e-3 or abs(core_height - plan["core_height"]) > 1e-3:
            faults.append(f"core {core_width:.3f} x {core_height:.3f} um, planned "
                          f"{plan['core_width']:g} x {plan['core_height']:g} um")
    else:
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
    # A derivative's utilization follows from its capped die and is only reported.
    elif not derivative:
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
    if plan and "macro_places" in plan:
        faults += check_planned_places(plan, macros, sizes, (core_x, core_y, core_right, core_top), settings)
    elif sorted(banks) != list(range(16)) or len(histograms) != 4:
        faults.append(f"found banks {sorted(banks)} and {len(histograms)} histogram SRAMs")
        return faults, utilization

    if plan and "macro_places" in plan:
        pass
    elif derivative:
        faults += check_columns(plan, banks, histograms, core_top, settings)
    else:
        faults += check_released_columns(banks, histograms, core_top, settings)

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
    parser.add_argument("--plan", help="the floorplan plan, which a level with DIE_AREA_MAX is held to")
    args = parser.parse_args()

    design = Design(args.def_path)
    settings = read_settings(args.settings)
    sizes = read_sizes(args.lef)
    if "DIE_AREA_MAX" not in settings and args.plan:
        plan = read_plan(args.plan)
        if "macro_places" not in plan:
            print(f"FAIL the plan {args.plan} places no SRAM by name")
            print("floorplan check failed")
            return 1
        result = check(design, settings, sizes, plan)
        print(f"utilization {result[1]:.1f}%, SRAMs held to {args.plan}")
    elif "DIE_AREA_MAX" not in settings:
        result = check(design, settings, sizes)
        print(f"utilization {result[1]:.1f}%")
    elif not args.plan or not pathlib.Path(args.plan).is_file():
        print(f"FAIL the settings give DIE_AREA_MAX but there is no plan: {args.plan}")
        print("floorplan check failed")
        return 1
    else:
        result = check(design, settings, sizes, read_plan(args.plan))
        width = design.die[2] - design.die[0]
        height = design.die[3] - design.die[1]
        print(f"targets of the derivative: die {width:.3f} x {height:.3f} um ({width * height:,.1f} um2) "
              f"held to at most {float(settings['DIE_AREA_MAX']):,.0f} um2 and {settings['DIE_ASPECT']}:1 "
              f"within {100 * float(settings['DIE_ASPECT_TOLERANCE']):.0f}%, macro columns held to "
              f"{args.plan}, utilization {result[1]:.1f}% derived, not held")
    faults = result[0]
    if len(result) > 2:
        print(f"scan flops {result[2]}, chains {result[3]}")
    for fault in faults:
        print(f"FAIL {fault}")
    print("floorplan check", "failed" if faults else "passed")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
