#!/usr/bin/env python3
"""Record of the spare cells of a routed layout: counts, spare flop clocks and chains, tie-offs."""

import argparse
import bisect
import os
import re
import statistics
import sys

SPARE = re.compile(r"^spare_(strip_\d+_\d+|channel\d+_\d+|queue_\d+_\d+|arbiter)_(.+)_(\d+)$")
FLAVOR = re.compile(r"^(.+)_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
BUFFER = re.compile(r"^(BUF|HB\d|INV|CKINV)")
FLOP = re.compile(r"^SDFH")
DECLARATIONS = ("input", "output", "inout", "wire")


# LEF: sizes, classes and pin directions
def read_lef(paths, failures):
    sizes, classes, directions = {}, {}, {}
    for path in paths:
        if not os.path.isfile(path):
            failures.append(f"LEF file {path} is missing")
            continue
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro, pin = words[1], None
                directions[macro] = {}
            elif macro is None:
                continue
            elif words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "CLASS" and pin is None:
                classes[macro] = " ".join(word for word in words[1:] if word != ";")
            elif words[0] == "PIN":
                pin = words[1]
                directions[macro][pin] = None
            elif words[0] == "DIRECTION" and pin:
                directions[macro][pin] = words[1]
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == macro:
                    macro = None
    return sizes, classes, directions


# DEF: placed components
def def_name(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_def(path, failures):
    units = None
    components = {}
    section = None
    statement = ""
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if section is None:
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "COMPONENTS":
                section = "COMPONENTS"
            elif words[0] == "NETS" and components:
                break
            continue
        if words[:2] == ["END", "COMPONENTS"]:
            section = None
            continue
        statement += " " + line.strip()
        if not statement.rstrip().endswith(";"):
            continue
        words = statement.split()
        statement = ""
        place = None
        for keyword in ("PLACED", "FIXED", "COVER"):
            if keyword in words:
                at = words.index(keyword)
                place = (int(words[at + 2]), int(words[at + 3]), words[at + 5])
        if words[0] != "-" or place is None:
            failures.append(f"{path}: component not placed or not read: {' '.join(words[:4])}")
            continue
        components[def_name(words[1])] = (words[2],) + place
    if units is None or not components:
        failures.append(f"{path}: no UNITS or no COMPONENTS")
    return units or 1000.0, components


# Verilog: one flat module of cell instances
TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+)|(\d+)|([()\[\]{}.,;:])|(\S)")
CONSTANT = re.compile(r"^\d+'")


class Netlist:
    def __init__(self):
        self.module = None
        self.ports = {}
        self.nets = set()
        self.instances = {}


def read_verilog(path, failures):
    text = open(path).read()
    text = re.sub(r"//[^\n]*", lambda match: " " * len(match.group(0)), text)
    newlines = [index for index, char in enumerate(text) if char == "\n"]

    def line_of(position):
        return bisect.bisect_left(newlines, position) + 1

    tokens = []
    for match in TOKEN.finditer(text):
        escaped, word, number, punctuation, other = match.groups()
        if other is not None:
            failures.append(f"{path}:{line_of(match.start())}: unexpected '{other}'")
            return None
        kind = "name" if escaped is not None or word is not None else "number" if number else "punct"
        tokens.append((kind, escaped if escaped is not None else match.group(0), match.start()))

    netlist = Netlist()
    statements = []
    current = []
    for token in tokens:
        if token[1] == "endmodule" and token[0] == "name" and not current:
            statements.append([token])
            continue
        current.append(token)
        if token[0] == "punct" and token[1] == ";":
            statements.append(current)
            current = []
    if current:
        failures.append(f"{path}:{line_of(current[0][2])}: statement without ';'")
        return None

    def fail(statement, why):
        failures.append(f"{path}:{line_of(statement[0][2])}: {why}: {' '.join(token[1] for token in statement[:8])}")

    def bit_range(statement, at):
        if statement[at][1] != "[":
            return None, at
        values = [token[1] for token in statement[at:at + 5]]
        if len(values) < 5 or values[2] != ":" or values[4] != "]" or not values[1].isdigit() or not values[3].isdigit():
            return False, at
        return (int(values[1]), int(values[3])), at + 5

    for statement in statements:
        head = statement[0][1]
        kinds = [token[0] for token in statement]
        values = [token[1] for token in statement]
        if head == "endmodule":
            continue
        if head == "module":
            netlist.module = values[1]
            continue
        if head in DECLARATIONS:
            span, at = bit_range(statement, 1)
            if span is False:
                fail(statement, "range not read")
                continue
            names = values[at:-1]
            if not names or any(kinds[at + index] != "name" for index in range(0, len(names), 2)) or \
                    any(name != "," for name in names[1::2]):
                fail(statement, "declaration not read")
                continue
            for name in names[::2]:
                bits = [name] if span is None else [f"{name}[{bit}]" for bit in
                                                     range(min(span), max(span) + 1)]
                for bit in bits:
                    netlist.nets.add(bit)
                    if head != "wire":
                        netlist.ports[bit] = head
            continue
        if head == "assign":
            fail(statement, "assign is not read")
            continue

        # MASTER NAME ( .PIN(NET), ... ) ;
        if len(statement) < 5 or kinds[0] != "name" or kinds[1] != "name" or values[2] != "(" \
                or values[-2:] != [")", ";"]:
            fail(statement, "not an instance")
            continue
        pins = {}
        at = 3
        good = True
        while at < len(statement) - 2:
            if values[at] != "." or kinds[at + 1] != "name" or values[at + 2] != "(":
                good = False
                break
            pin = values[at + 1]
            at += 3
            nets = []
            if values[at] == "{":
                at += 1
                while True:
                    net, at = net_reference(kinds, values, at)
                    if net is None:
                        break
                    nets.append(net)
                    if values[at] == ",":
                        at += 1
                    elif values[at] == "}":
                        at += 1
                        break
                    else:
                        net = None
                        break
                if net is None:
                    good = False
                    break
            elif values[at] != ")":
                net, at = net_reference(kinds, values, at)
                if net is None:
                    good = False
                    break
                nets.append(net)
            if values[at] != ")":
                good = False
                break
            at += 1
            if values[at] == ",":
                at += 1
            elif at != len(statement) - 2:
                good = False
                break
            # A concatenation on a bus pin lists its bits from the highest down.
            if len(nets) > 1:
                for bit, net in enumerate(reversed(nets)):
                    pins[f"{pin}[{bit}]"] = net
            else:
                pins[pin] = nets[0] if nets else None
        if not good:
            fail(statement, "connection not read")
            continue
        if values[1] in netlist.instances:
            fail(statement, "instance named twice")
            continue
        netlist.instances[values[1]] = (values[0], pins)
    if netlist.module is None:
        failures.append(f"{path}: no module")
    return netlist


def net_reference(kinds, values, at):
    if kinds[at] != "name":
        return None, at
    net = values[at]
    at += 1
    if values[at] == "[":
        if kinds[at + 1] != "number" or values[at + 2] != "]":
            return None, at
        net = f"{net}[{values[at + 1]}]"
        at += 3
    return net, at


# Connectivity
class Design:
    def __init__(self, netlist, directions, failures):
        self.netlist = netlist
        self.drivers = {}
        self.loads = {}
        for port, direction in netlist.ports.items():
            if direction == "input":
                self.drivers.setdefault(port, []).append(("PORT", port))
            else:
                self.loads.setdefault(port, []).append(("PORT", port))
        for name, (master, pins) in netlist.instances.items():
            if master not in directions:
                failures.append(f"{name}: master {master} is in no LEF")
                continue
            for pin, net in pins.items():
                if net is None:
                    continue
                if net not in netlist.nets and not CONSTANT.match(net):
                    failures.append(f"{name}.{pin}: net {net} is not declared")
                direction = directions[master].get(pin)
                if direction is None:
                    failures.append(f"{name}: {master} has no pin {pin}")
                elif direction == "OUTPUT":
                    self.drivers.setdefault(net, []).append((name, pin))
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def master(self, name):
        return self.netlist.instances[name][0]

    def net(self, name, pin):
        return self.netlist.instances[name][1].get(pin)

    def driver(self, net):
        drivers = self.drivers.get(net, [])
        return drivers[0] if len(drivers) == 1 else None

    def trace(self, net, limit=64):
        """Back from a net through buffers and inverters: the stages passed and the first other driver."""
        stages = []
        while net is not None and len(stages) < limit:
            driver = self.driver(net)
            if driver is None:
                return stages, None, net
            cell, pin = driver
            if cell == "PORT" or not BUFFER.match(self.master(cell)):
                return stages, driver, net
            stages.append(cell)
            net = self.net(cell, "A")
        return stages, None, net


def base_name(master):
    match = FLAVOR.match(master)
    return (match.group(1), match.group(2)) if match else (master, None)


def region_of(cluster):
    if cluster.startswith("strip_"):
        return "strip"
    if cluster.startswith("channel"):
        return "channel " + cluster[len("channel"):].split("_")[0]
    if cluster.startswith("queue_"):
        return "queue"
    return cluster


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def cluster_order(cluster):
    return (cluster == "arbiter", not cluster.startswith("strip_"), natural(cluster))


def read_settings(paths):
    settings = {}
    for path in paths:
        text = open(path).read().replace("\\\n", " ")
        for line in text.splitlines():
            match = re.match(r"^\s*(?:export\s+)?(SPARE_\w+)\s*[:?]?=\s*(.*)$", line)
            if match:
                settings[match.group(1)] = match.group(2).split()
    return settings


def expected_cells(items, default_flavor):
    cells = {}
    for item in items:
        cell, count = item.split(":")
        match = re.match(r"^(.*)_(R|L|SL)$", cell)
        key = (match.group(1), match.group(2)) if match else (cell, default_flavor)
        cells[key] = cells.get(key, 0) + int(count)
    return cells


def table(rows, header):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    lines = []
    for row in [header] + rows:
        cells = [str(cell).ljust(width) if index == 0 or not isinstance(cell, (int, float)) else
                 str(cell).rjust(width) for index, (cell, width) in enumerate(zip(row, widths))]
        lines.append("  ".join(cells).rstrip())
    lines.insert(1, "  ".join("-" * width for width in widths))
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--settings", nargs="*", default=[],
                        help="make files with the SPARE_ settings, to compare the cluster contents")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--cluster-reach", type=float, default=8.0,
                        help="largest distance (um, x plus y) of a strip or channel spare from its cluster's median")
    parser.add_argument("--arbiter-reach", type=float, default=16.0,
                        help="the same for the arbiter's cluster")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    failures = []
    for path in [args.def_file, args.netlist] + args.settings:
        if not os.path.isfile(path):
            failures.append(f"{path} is missing")
    if failures:
        for failure in failures:
            print("FAIL", failure)
        return 1
    sizes, classes, directions = read_lef(args.lef, failures)
    units, components = read_def(args.def_file, failures)
    netlist = read_verilog(args.netlist, failures)
    if netlist is None or not netlist.instances:
        failures.append(f"{args.netlist}: no instances read")
        for failure in failures:
            print("FAIL", failure)
        return 1
    design = Design(netlist, directions, failures)

    # Netlist against DEF
    for name, (master, _) in netlist.instances.items():
        if name not in components:
            failures.append(f"{name} is in the netlist but not in the DEF")
        elif components[name][0] != master:
            failures.append(f"{name} is {master} in the netlist but {components[name][0]} in the DEF")
    for name, (master, *_) in components.items():
        if name not in netlist.instances and not PHYSICAL.match(master):
            failures.append(f"{name} ({master}) is in the DEF but not in the netlist")
    for port in (args.clock, args.scan_enable):
        if netlist.ports.get(port) != "input":
            failures.append(f"no input port {port}")

    def centre(name):
        master, x, y, orient = components[name]
        width, height = sizes.get(master, (0.0, 0.0))
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return x / units + width / 2, y / units + height / 2

    # Spares by cluster
    spares = {}
    for name, (master, *_) in components.items():
        if not name.startswith("spare_"):
            continue
        match = SPARE.match(name)
        if not match:
            failures.append(f"{name}: name is not spare_<cluster>_<cell>_<n>")
            continue
        cluster, cell, _ = match.groups()
        base, flavor = base_name(master)
        if flavor is None:
            failures.append(f"{name}: master {master} has no threshold suffix")
        if master.startswith("TIE"):
            kind = "tie"
            if cell != "tie":
                failures.append(f"{name}: tie cell {master} not named spare_<cluster>_tie_<k>")
        else:
            kind = "flop" if FLOP.match(master) else "gate"
            if cell != base:
                failures.append(f"{name}: named {cell} but is {master}")
        spares[name] = (cluster, kind, base, flavor)
    if not spares:
        failures.append("no spare cells in the DEF")

    # Spare tie nets and their clusters
    tie_nets = {}
    for name, (cluster, kind, *_) in spares.items():
        if kind != "tie" or name not in netlist.instances:
            continue
        for pin, net in netlist.instances[name][1].items():
            if net is not None and directions.get(design.master(name), {}).get(pin) == "OUTPUT":
                tie_nets[net] = cluster
    for net, cluster in tie_nets.items():
        for cell, pin in design.loads.get(net, []):
            if cell == "PORT" or cell not in spares or spares[cell][0] != cluster:
                failures.append(f"spare tie net {net} of {cluster} reaches {cell}.{pin}")

    physical = sum(1 for master, *_ in components.values() if PHYSICAL.match(master))
    blocks = sum(1 for master, *_ in components.values() if classes.get(master, "").startswith("BLOCK"))
    standard = len(components) - physical - blocks
    totals = {kind: sum(1 for spare in spares.values() if spare[1] == kind) for kind in ("gate", "flop", "tie")}
    function = standard - sum(totals.values())

    lines = [
        f"Spare cells of {netlist.module}, written by flow/spare_report.py",
        f"Layout {args.def_file}, netlist {args.netlist}",
        "",
    ]

    # (a) Spares by function and region
    regions = sorted({region_of(spare[0]) for spare in spares.values()},
                     key=lambda region: (region == "arbiter", region != "strip", region))
    clusters = sorted({spare[0] for spare in spares.values()}, key=cluster_order)
    cells = sorted({(spare[1], spare[2]) for spare in spares.values()},
                   key=lambda item: ({"gate": 0, "flop": 1, "tie": 2}[item[0]], item[1]))
    rows = []
    for kind, base in cells:
        members = [spare for spare in spares.values() if spare[1] == kind and spare[2] == base]
        flavors = sorted({spare[3] for spare in members if spare[3]}, key=["R", "L", "SL"].index)
        flavor_text = " ".join(f"{flavor} {sum(1 for spare in members if spare[3] == flavor)}"
                               for flavor in flavors)
        rows.append([base if kind != "tie" else f"{base} (tie)"] +
                    [sum(1 for spare in members if region_of(spare[0]) == region) for region in regions] +
                    [len(members), flavor_text])
    rows.append(["all"] + [sum(1 for spare in spares.values() if region_of(spare[0]) == region)
                           for region in regions] + [len(spares), ""])
    lines.append("Spares by function and region")
    lines.append("")
    lines += table(rows, ["cell"] + regions + ["total", "flavors"])
    lines.append("")
    cluster_counts = {region: sum(1 for cluster in clusters if region_of(cluster) == region) for region in regions}
    lines.append("Clusters: " + ", ".join(f"{region} {count}" for region, count in cluster_counts.items()))
    lines.append("")
    share = lambda count: f"{100.0 * count / standard:.2f}%" if standard else "-"
    rows = [
        ["spare gates", totals["gate"], share(totals["gate"])],
        ["spare flops", totals["flop"], share(totals["flop"])],
        ["spare tie cells", totals["tie"], share(totals["tie"])],
        ["all spares", sum(totals.values()), share(sum(totals.values()))],
        ["function cells", function, share(function)],
        ["standard cells", standard, share(standard)],
    ]
    lines += table(rows, ["cells", "count", "share"])
    lines.append("")
    lines.append(f"Standard cells leave out {physical} tap, fill and decap cells and {blocks} SRAMs.")
    lines.append("")

    # Cluster contents against the settings
    settings = read_settings(args.settings) if args.settings else {}
    if settings:
        wanted = {
            "cluster": expected_cells(settings.get("SPARE_CLUSTER", []), (settings.get("SPARE_CLUSTER_VT") or ["R"])[0]),
            "arbiter": expected_cells(settings.get("SPARE_ARBITER", []), (settings.get("SPARE_ARBITER_VT") or ["L"])[0]),
            "queue": expected_cells(settings.get("SPARE_QUEUE", []), (settings.get("SPARE_QUEUE_VT") or ["R"])[0]),
        }
        for cluster in clusters:
            found = {}
            for spare in spares.values():
                if spare[0] == cluster and spare[1] != "tie":
                    found[(spare[2], spare[3])] = found.get((spare[2], spare[3]), 0) + 1
            expected = wanted[region_of(cluster) if region_of(cluster) in ("arbiter", "queue") else "cluster"]
            for key in sorted(set(found) | set(expected)):
                if found.get(key, 0) != expected.get(key, 0):
                    failures.append(f"cluster {cluster} has {found.get(key, 0)} {key[0]}_{key[1]}, "
                                 f"the settings ask for {expected.get(key, 0)}")
        lines.append(f"Every cluster holds the cells that {', '.join(args.settings)} asks for, "
                     "unless a failure below says otherwise.")
        lines.append("")

    # (b) Scan chains, traced back from each SI and scan_out
    flops = [name for name, (master, _) in netlist.instances.items() if FLOP.match(master)]
    previous_of = {}
    unchained = {}
    for flop in flops:
        stages, driver, net = design.trace(design.net(flop, "SI"))
        if driver and driver[0] == "PORT" and re.match(r"^scan_in\[\d+\]$", driver[1]):
            previous_of[flop] = driver[1]
        elif driver and driver[0] in netlist.instances and FLOP.match(design.master(driver[0])) \
                and driver[1] == "QN":
            previous_of[flop] = driver[0]
        else:
            what = "nothing" if driver is None else driver[1] if driver[0] == "PORT" else \
                f"{driver[0]}.{driver[1]} ({design.master(driver[0])})"
            unchained[flop] = f"SI net {net} is driven by {what}"
    next_of = {}
    for flop, previous in previous_of.items():
        if previous in next_of:
            failures.append(f"scan chain forks after {previous}: {next_of[previous]} and {flop}")
        next_of[previous] = flop
    chains = {}
    for port in sorted((port for port in netlist.ports if port.startswith("scan_out[")),
                       key=lambda port: int(re.search(r"\d+", port).group())):
        index = int(re.search(r"\d+", port).group())
        chain = []
        cursor = f"scan_in[{index}]"
        while cursor in next_of and len(chain) <= len(flops):
            cursor = next_of[cursor]
            chain.append(cursor)
        stages, driver, _ = design.trace(port)
        end = driver[0] if driver and driver[0] != "PORT" else None
        if not chain or end != chain[-1]:
            failures.append(f"scan chain {index} from scan_in[{index}] ends at {chain[-1] if chain else 'no flop'}, "
                         f"but {port} is driven from {end}")
        chains[index] = chain
    position = {}
    for index, chain in chains.items():
        for place, flop in enumerate(chain):
            position[flop] = (index, place)

    spare_flops = sorted((name for name, spare in spares.items() if spare[1] == "flop"),
                         key=lambda name: (cluster_order(spares[name][0]), natural(name)))
    clock_rows = []
    chain_rows = []
    for flop in spare_flops:
        if flop not in netlist.instances:
            continue
        leaf = design.net(flop, "CLK")
        stages, driver, root_net = design.trace(leaf)
        leaf_driver = design.driver(leaf) if leaf else None
        driver_text = "-" if leaf_driver is None else leaf_driver[1] if leaf_driver[0] == "PORT" else \
            f"{leaf_driver[0]} ({design.master(leaf_driver[0])})"
        inverters = sum(1 for stage in stages if design.master(stage).startswith(("INV", "CKINV")))
        if driver is None:
            root = f"undriven net {root_net}"
            failures.append(f"{flop}: clock trace stops at {root}")
        elif driver[0] == "PORT":
            root = driver[1]
            if root != args.clock:
                failures.append(f"{flop}: clock comes from port {root}, not {args.clock}")
        else:
            root = f"{driver[0]} ({design.master(driver[0])})"
            kind = "a clock gate" if design.master(driver[0]).startswith("ICG") else "a cell other than a buffer"
            failures.append(f"{flop}: clock passes {kind}, {driver[0]} ({design.master(driver[0])}), "
                         f"on net {root_net}")
        clock_rows.append([flop, leaf or "-", driver_text, len(stages), inverters, root])

        se_stages, se_driver, _ = design.trace(design.net(flop, "SE"))
        if se_driver != ("PORT", args.scan_enable):
            failures.append(f"{flop}: SE is not driven from {args.scan_enable} through buffers")
        data = design.net(flop, "D")
        if tie_nets.get(data) != spares[flop][0]:
            failures.append(f"{flop}: D is on {data}, not a spare tie net of its cluster")
        if flop in position:
            index, place = position[flop]
            chain = chains[index]
            before = chain[place - 1] if place else f"scan_in[{index}]"
            after = chain[place + 1] if place + 1 < len(chain) else f"scan_out[{index}]"
            chain_rows.append([flop, index, f"{place + 1} of {len(chain)}", before, after])
        else:
            why = unchained.get(flop, "no chain from a scan_in port reaches it")
            failures.append(f"{flop}: not in a scan chain ({why})")
            chain_rows.append([flop, "-", "-", "-", "-"])

    lines.append("Spare flops")
    lines.append("")
    lines.append(f"The clock leaf is the net on CLK and the cell that drives it. The trace from CLK to the port passes "
                 f"only buffers and inverters (stages, of which inverters) and ends at {args.clock}.")
    lines.append("")
    lines += table(clock_rows, ["flop", "CLK net", "driver", "stages", "inverters", "root"])
    lines.append("")
    lines.append(f"Chain k starts at scan_in[k]. Position 1 is the flop next to scan_in. SE reaches "
                 f"{args.scan_enable} through buffers and D is on a tie net of the flop's own cluster.")
    lines.append("")
    lines += table(chain_rows, ["flop", "chain", "position", "before", "after"])
    lines.append("")
    outside = len(flops) - len(position)
    lines.append(f"Scan chains: {len(chains)}, {len(position)} flops in chains, {outside} scan flops outside.")
    lines.append("")

    # (c) Spare gates: tie-offs, loads and spread
    gate_rows = []
    for cluster in clusters:
        members = [name for name, spare in spares.items() if spare[0] == cluster and name in components]
        gates = [name for name in members if spares[name][1] == "gate"]
        points = {name: centre(name) for name in members}
        middle_x = statistics.median(point[0] for point in points.values())
        middle_y = statistics.median(point[1] for point in points.values())
        reach = args.arbiter_reach if cluster == "arbiter" else args.cluster_reach
        farthest = 0.0
        for name in members:
            distance = abs(points[name][0] - middle_x) + abs(points[name][1] - middle_y)
            farthest = max(farthest, distance)
            if distance > reach:
                failures.append(f"{name} is {distance:.1f} um from the median of {cluster}, over {reach:g} um")
        tied = unloaded = 0
        for gate in gates:
            if gate not in netlist.instances:
                continue
            master, pins = netlist.instances[gate]
            inputs_good = True
            outputs_good = True
            for pin, direction in directions[master].items():
                if pin in ("VDD", "VSS"):
                    continue
                net = pins.get(pin)
                if direction == "INPUT":
                    if tie_nets.get(net) != cluster:
                        inputs_good = False
                        failures.append(f"{gate}.{pin} is on {net}, not a spare tie net of {cluster}")
                elif net is not None:
                    loads = design.loads.get(net, [])
                    if loads:
                        outputs_good = False
                        failures.append(f"{gate}.{pin} drives {len(loads)} loads on {net}, first "
                                     f"{'.'.join(loads[0])}")
            tied += inputs_good
            unloaded += outputs_good
        gate_rows.append([cluster, len(gates), tied, unloaded, f"({middle_x:.2f}, {middle_y:.2f})",
                          f"{farthest:.1f}", f"{reach:g}"])

    lines.append("Spare gates by cluster")
    lines.append("")
    lines.append("Every input of a spare gate must be on a tie net of its own cluster and no output may have a load. "
                 "A cluster's place is the median of its cells' centres, and every spare, tie and flop included, "
                 f"must lie within {args.cluster_reach:g} um (x plus y) of it, or {args.arbiter_reach:g} um in the "
                 "arbiter's cluster.")
    if "SPARE_PITCH_Y" in settings and "SPARE_ARBITER_CLEAR" in settings:
        lines[-1] += (f" The first is under half the clusters' row pitch ({settings['SPARE_PITCH_Y'][0]} um), so a "
                      "spare is nearer its own cluster than the next one, and the second is under the distance that "
                      f"the small clusters keep clear of the arbiter's ({settings['SPARE_ARBITER_CLEAR'][0]} um).")
    lines.append("")
    lines += table(gate_rows, ["cluster", "gates", "inputs tied", "outputs free", "median (um)", "farthest (um)",
                               "limit (um)"])
    lines.append("")

    lines.append("Result")
    lines.append("")
    if failures:
        lines += [f"FAIL {failure}" for failure in failures]
    else:
        lines.append("PASS, no failures")
    with open(args.output, "w") as record:
        record.write("\n".join(lines) + "\n")
    for failure in failures:
        print("FAIL", failure)
    print(f"spare report: {totals['gate']} gates, {totals['flop']} flops, {totals['tie']} tie cells, "
          f"{len(failures)} failures, written to {args.output}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
