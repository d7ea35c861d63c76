#!/usr/bin/env python3
"""Spare cells taken up by a metal-only ECO, counted against its base layout."""

import argparse
import os
import re
import shutil
import sys

from spare_report import (PHYSICAL, SPARE, FLOP, CONSTANT, base_name, cluster_order, natural, read_def, read_lef,
                          read_verilog, table)

SEQUENTIAL = re.compile(r"^(ASYNC_)?(S?DFF|SDF|DHL|DLL)")
PLAIN = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")

# Output pins of the ASAP7 library, used when no LEF is given
OUTPUT_PINS = {"Y", "QN", "Q", "L", "H", "CON", "SN", "GCLK"}


class Layout:
    def __init__(self, def_path, netlist_path, failures):
        self.components = {}
        self.instances = {}
        self.module = None
        self.nets = set()
        self.connections = {}
        missing = [path for path in (def_path, netlist_path) if not os.path.isfile(path)]
        for path in missing:
            failures.append(f"{path} is missing")
        if missing:
            return
        _, self.components = read_def(def_path, failures)
        netlist = read_verilog(netlist_path, failures)
        if netlist is None or not netlist.instances:
            failures.append(f"{netlist_path}: no instances read")
            return
        self.module = netlist.module
        self.instances = netlist.instances
        self.nets = netlist.nets
        for port in netlist.ports:
            self.connections.setdefault(port, set()).add(("PORT", port))
        for name, (master, pins) in netlist.instances.items():
            for pin, net in pins.items():
                if net is not None:
                    self.connections.setdefault(net, set()).add((name, pin))

        # Netlist against DEF
        for name, (master, _) in netlist.instances.items():
            if name not in self.components:
                failures.append(f"{netlist_path}: {name} is not in the DEF")
            elif self.components[name][0] != master:
                failures.append(f"{netlist_path}: {name} is {master}, but {self.components[name][0]} in the DEF")
        for name, (master, *_) in self.components.items():
            if name not in netlist.instances and not PHYSICAL.match(master):
                failures.append(f"{def_path}: {name} ({master}) is not in the netlist")

    def others_on(self, net, name, pin):
        if net is None or CONSTANT.match(net):
            return set()
        return self.connections.get(net, set()) - {(name, pin)}


def is_output(directions, master, pin, failures):
    if directions is None:
        return pin in OUTPUT_PINS
    direction = directions.get(master, {}).get(pin)
    if direction is None:
        failures.append(f"{master} has no pin {pin} in the LEF")
    return direction == "OUTPUT"


def spare_table(base, failures):
    spares = {}
    for name, (master, *_) in base.components.items():
        if not name.startswith("spare_"):
            continue
        match = SPARE.match(name)
        if not match:
            failures.append(f"{name}: name is not spare_<cluster>_<cell>_<n>")
            continue
        kind = "tie" if master.startswith("TIE") else "flop" if FLOP.match(master) else "gate"
        spares[name] = (match.group(1), kind, base_name(master)[0])
    if not spares:
        failures.append("no spare cells in the base DEF")
    return spares


def tie_nets(layout, spares, directions, failures):
    nets = set()
    for name, (_, kind, _) in spares.items():
        if kind != "tie" or name not in layout.instances:
            continue
        master, pins = layout.instances[name]
        for pin, net in pins.items():
            if net is not None and is_output(directions, master, pin, failures):
                nets.add(net)
    return nets


# Spares taken up
def taken_up(base, eco, spares, directions, failures):
    base_ties = tie_nets(base, spares, directions, failures)
    eco_ties = tie_nets(eco, spares, directions, failures)
    reasons = {}
    for name, (cluster, kind, _) in sorted(spares.items(), key=lambda item: natural(item[0])):
        if name not in base.instances or name not in eco.instances:
            continue
        master, eco_pins = eco.instances[name]
        base_pins = base.instances[name][1]
        why = []
        for pin in sorted(set(base_pins) | set(eco_pins)):
            base_net, eco_net = base_pins.get(pin), eco_pins.get(pin)
            if is_output(directions, master, pin, failures):
                if eco_net in eco_ties and kind != "tie":
                    continue
                new = eco.others_on(eco_net, name, pin) - base.others_on(base_net, name, pin)
                if kind == "tie":
                    new = {load for load in new if load[0] not in spares}
                if new:
                    load = ".".join(sorted(new)[0])
                    why.append(f"{pin} drives {eco_net} ({load}{' and more' if len(new) > 1 else ''})")
            elif base_net in base_ties and eco_net not in eco_ties:
                why.append(f"{pin} left {base_net} for {eco_net or 'no net'}")
        if why:
            reasons[name] = why
    return reasons


# Cells added, moved, removed or swapped
def cell_changes(base, eco):
    base_names = set(base.components) | set(base.instances)
    eco_names = set(eco.components) | set(eco.instances)

    def master(layout, name):
        return layout.components[name][0] if name in layout.components else layout.instances[name][0]

    added = sorted(eco_names - base_names, key=natural)
    removed = sorted(base_names - eco_names, key=natural)
    moved, swapped = [], []
    for name in sorted(base_names & eco_names, key=natural):
        if master(base, name) != master(eco, name):
            swapped.append(name)
        if name in base.components and name in eco.components and \
                base.components[name][1:] != eco.components[name][1:]:
            moved.append(name)
    return {
        "added": [(name, master(eco, name)) for name in added],
        "moved": [(name, master(eco, name)) for name in moved],
        "swapped": [(name, master(eco, name)) for name in swapped],
        "removed": [(name, master(base, name)) for name in removed],
    }


def read_both(args, failures):
    directions = None
    if args.lef:
        _, _, directions = read_lef(args.lef, failures)
    base = Layout(args.base_def, args.base_netlist, failures)
    eco = Layout(args.eco_def, args.eco_netlist, failures)
    if base.module and eco.module and base.module != eco.module:
        failures.append(f"base module {base.module} and ECO module {eco.module} differ")
    spares = spare_table(base, failures) if base.components else {}
    return directions, base, eco, spares


def count(args, failures):
    directions, base, eco, spares = read_both(args, failures)
    if failures:
        return None
    reasons = taken_up(base, eco, spares, directions, failures)
    changes = cell_changes(base, eco)
    flops_added = [(name, master) for name, master in changes["added"] if SEQUENTIAL.match(master)]
    taken = {kind: [name for name in reasons if spares[name][1] == kind] for kind in ("gate", "flop", "tie")}
    cells = len(reasons) + len(changes["added"]) + len(changes["moved"]) + len(changes["swapped"])
    flops = len(taken["flop"]) + len(flops_added)
    return {"base": base, "eco": eco, "spares": spares, "directions": directions, "reasons": reasons,
            "changes": changes, "taken": taken, "flops_added": flops_added, "cells": cells, "flops": flops}


def check_lines(result, args):
    lines = []
    for goal, limit in (("cells", args.max_cells), ("flops", args.max_flops)):
        if result is None:
            lines.append(f"CHECK spare_use {goal} - of {limit} FAIL")
        else:
            lines.append(f"CHECK spare_use {goal} {result[goal]} of {limit} {'PASS' if result[goal] <= limit else 'FAIL'}")
    return lines


def check(args):
    failures = []
    result = count(args, failures)
    if result is None:
        for failure in failures:
            print("FAIL", failure)
        print("\n".join(check_lines(None, args)))
        if args.report:
            with open(args.report, "w") as report:
                report.write("\n".join([f"FAIL {failure}" for failure in failures] + check_lines(None, args)) + "\n")
        return 1

    spares, reasons, changes, taken = result["spares"], result["reasons"], result["changes"], result["taken"]
    physical = {kind: sum(1 for _, master in changes[kind] if PHYSICAL.match(master)) for kind in changes}
    summary = [
        ["spare gates taken up", len(taken["gate"]), ""],
        ["spare flops taken up", len(taken["flop"]), ""],
        ["spare tie cells taken up", len(taken["tie"]), ""],
        ["cells added", len(changes["added"]), physical["added"]],
        ["flops added", len(result["flops_added"]), ""],
        ["cells moved", len(changes["moved"]), physical["moved"]],
        ["cells of another master", len(changes["swapped"]), physical["swapped"]],
        ["cells removed", len(changes["removed"]), physical["removed"]],
    ]

    functions = sorted({spare[2] for spare in spares.values()})
    function_rows = [[function, sum(1 for spare in spares.values() if spare[2] == function),
                      sum(1 for name in reasons if spares[name][2] == function)] for function in functions]
    clusters = sorted({spare[0] for spare in spares.values()}, key=cluster_order)
    cluster_rows = []
    for cluster in clusters:
        row = [cluster, sum(1 for spare in spares.values() if spare[0] == cluster and spare[1] != "tie")]
        for kind in ("gate", "flop", "tie"):
            row.append(sum(1 for name in taken[kind] if spares[name][0] == cluster))
        cluster_rows.append(row)
    flop_rows = [[name, spares[name][0], "; ".join(reasons[name])] for name in taken["flop"]]
    checks = check_lines(result, args)

    # Console
    for label, value, _ in summary:
        print(f"{label}: {value}")
    for name in taken["flop"]:
        print(f"spare flop taken up: {name} ({'; '.join(reasons[name])})")
    for row in function_rows:
        if row[2]:
            print(f"taken up by function: {row[0]} {row[2]} of {row[1]}")
    for row in cluster_rows:
        if sum(row[2:]):
            print(f"taken up in {row[0]}: {row[2]} gates, {row[3]} flops, {row[4]} tie cells")
    print("\n".join(checks))

    # Report
    if args.report:
        lines = [
            f"Spare use of {result['eco'].module}, written by flow/spare_use.py",
            f"Base {args.base_def}, {args.base_netlist}",
            f"ECO {args.eco_def}, {args.eco_netlist}",
            "",
            "A spare is taken up when an input has left its tie net, or an output drives a load that it did not "
            "drive in the base. The cell goal adds the spares taken up to the cells added, moved or given another "
            "master, and the flop goal adds the spare flops taken up to the flops added. Removed cells are listed "
            "but not counted.",
            "",
        ]
        lines += table(summary, ["count", "cells", "of which tap, fill or decap"])
        lines += ["", "Spares taken up by function", ""]
        lines += table(function_rows, ["cell", "spares", "taken up"])
        lines += ["", "Spares taken up by cluster", ""]
        lines += table(cluster_rows, ["cluster", "gates and flops", "gates taken up", "flops taken up",
                                      "tie cells taken up"])
        lines += ["", "Spare flops taken up", ""]
        lines += table(flop_rows, ["flop", "cluster", "how"]) if flop_rows else ["none"]
        lines += ["", "Spares taken up", ""]
        rows = [[name, spares[name][2], "; ".join(reasons[name])] for name in reasons]
        lines += table(rows, ["spare", "cell", "how"]) if rows else ["none"]
        for kind, title in (("added", "Cells added"), ("moved", "Cells moved"),
                            ("swapped", "Cells of another master"), ("removed", "Cells removed")):
            lines += ["", title, ""]
            lines += table([list(item) for item in changes[kind]], ["cell", "master"]) if changes[kind] else ["none"]
        lines += ["", "Result", ""] + checks
        with open(args.report, "w") as report:
            report.write("\n".join(lines) + "\n")
    return 0 if all(line.endswith("PASS") for line in checks) else 1


# Spoiled copy, one over the goal
def spoil(args):
    failures = []
    result = count(args, failures)
    if result is None:
        for failure in failures:
            print("FAIL", failure)
        return 1
    eco, spares, reasons = result["eco"], result["spares"], result["reasons"]
    kind = "gate" if args.kind == "cells" else "flop"
    limit = args.max_cells if args.kind == "cells" else args.max_flops
    needed = limit + 1 - result[args.kind]
    if needed <= 0:
        shutil.copyfile(args.eco_netlist, args.output)
        print(f"spoil: {args.kind} already at {result[args.kind]}, over {limit}, copy unchanged")
        return 0

    ties = tie_nets(eco, spares, result["directions"], failures)
    function_net = None
    for name in sorted(eco.instances, key=natural):
        master, pins = eco.instances[name]
        if name in spares or not re.match(r"^(AND2|NAND2|NOR2|OR2)x", master):
            continue
        net = pins.get("A")
        if net and PLAIN.match(net) and net in eco.nets and net not in ties:
            function_net = net
            break
    if function_net is None:
        print("FAIL no function net found for the spoiled copy")
        return 1

    edits = {}
    for name in sorted(spares, key=natural):
        if len(edits) == needed:
            break
        if spares[name][1] != kind or name in reasons or name not in eco.instances:
            continue
        pins = eco.instances[name][1]
        tied = sorted(pin for pin, net in pins.items() if net in ties)
        pin = "D" if kind == "flop" else tied[0] if tied else None
        if pin in tied:
            edits[name] = pin
    if len(edits) < needed:
        print(f"FAIL only {len(edits)} spare {kind}s are free, {needed} are needed")
        return 1

    text = open(args.eco_netlist).read()
    header = re.compile(r"^[ \t]*[A-Za-z_]\w*[ \t]+([A-Za-z_]\w*)[ \t]*\(", re.MULTILINE)
    pieces = []
    done = 0
    last = 0
    for match in header.finditer(text):
        name = match.group(1)
        if name not in edits:
            continue
        end = text.index(";", match.end())
        pin = re.compile(r"\.%s\s*\(\s*(\\\S+\s|[^\s)]+)\s*\)" % re.escape(edits[name]))
        connection = pin.search(text, match.end(), end)
        if connection is None:
            print(f"FAIL {name}.{edits[name]} not found in {args.eco_netlist}")
            return 1
        pieces += [text[last:connection.start()], f".{edits[name]}({function_net})"]
        last = connection.end()
        done += 1
    pieces.append(text[last:])
    if done != len(edits):
        print(f"FAIL {done} of {len(edits)} spares found in {args.eco_netlist}")
        return 1
    with open(args.output, "w") as output:
        output.write("".join(pieces))
    print(f"spoil: {done} further spare {kind}s take {function_net}, first {min(edits, key=natural)}, "
          f"so {args.kind} should read {limit + 1} of {limit}; written to {args.output}")
    return 0


def main():
    spoiling = len(sys.argv) > 1 and sys.argv[1] == "spoil"
    parser = argparse.ArgumentParser(prog="spare_use.py spoil" if spoiling else None, description=__doc__)
    parser.add_argument("--base-def", required=True)
    parser.add_argument("--base-netlist", required=True)
    parser.add_argument("--eco-def", required=True)
    parser.add_argument("--eco-netlist", required=True)
    parser.add_argument("--lef", nargs="*", default=[],
                        help="pin directions; without it the ASAP7 output pin names are used")
    parser.add_argument("--max-cells", type=int, default=300)
    parser.add_argument("--max-flops", type=int, default=6)
    if spoiling:
        parser.add_argument("--kind", choices=("cells", "flops"), required=True)
        parser.add_argument("--output", required=True, help="the spoiled ECO netlist")
        return spoil(parser.parse_args(sys.argv[2:]))
    parser.add_argument("--report")
    return check(parser.parse_args())


if __name__ == "__main__":
    sys.exit(main())
