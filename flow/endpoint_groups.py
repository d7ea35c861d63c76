#!/usr/bin/env python3
"""Group the endpoints that flow/endpoint_paths.tcl lists by loop or interface.

Each endpoint's start and end are reduced to their register or SRAM (bit and instance
numbers become *), and the pairs are summed up: count, worst slack and, for the worst path
of each pair, its depth and its cell and wire delay. The loop or interface comes from the
first rule that matches the pair; a pair that no rule matches is listed as such.
"""

import argparse
import collections
import re
import sys

# (loop or interface, start pattern, end pattern): regular expressions on the reduced names
GROUPS = [
    ("bank: counter update into the SRAM (read-modify-write forward)",
     r"g_bank\.u_bank\.(u_ram|entry_|drain_|pending_|sweep_)", r"g_bank\.u_bank\.u_ram"),
    ("bank: SRAM read data into the bank's flops", r"g_bank\.u_bank\.u_ram", r"g_bank\.u_bank\."),
    ("bank: merge and allocation (record or entry into entry)",
     r"g_bank\.u_bank\.(transport_|entry_|age_order)", r"g_bank\.u_bank\.(entry_|age_order)"),
    ("bank: drain pick and event slot", r"g_bank\.u_bank\.", r"g_bank\.u_bank\.(drain_|slot_|response_|pending_)"),
    ("configuration counters (increment)", r".", r"u_config\.g_counter\.count"),
    ("configuration unit: access and response", r"u_config\.", r"u_config\."),
    ("histogram: read, increment and write", r"u_histogram\.", r"u_histogram\."),
    ("crossbar: request and grant loops", r"(u_crossbar|g_port\.u_port\.head_|g_bank\.u_bank\.(blocked|ready))",
     r"(g_port\.u_port\.|u_crossbar\.)"),
    ("event queue", r"(u_event_queue|g_bank\.u_bank\.credit)", r"u_event_queue\."),
    ("interface: ev_ready into the event FIFOs", r"^ev_ready$", r"."),
    ("interface: record inputs", r"^rec\d?_", r"."),
    ("interface: event outputs", r".", r"^ev_"),
    ("interface: configuration link", r"^cfg_", r"."),
    ("interface: configuration link outputs", r".", r"^cfg_"),
    ("reset release (core reset delay line)", r"u_core_reset\.", r"."),
    ("port: record capture and queue", r"g_port\.u_port\.", r"."),
]


def reduce(name):
    name = re.sub(r"\[\d+\]", "", name)
    name = re.sub(r"\$_\w+", "", name)
    if "/" in name:
        name = name.rsplit("/", 1)[0]
    return name


def group_of(start, end):
    for title, start_pattern, end_pattern in GROUPS:
        if re.search(start_pattern, start) and re.search(end_pattern, end):
            return title
    return "not matched"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("endpoints", help="file of flow/endpoint_paths.tcl")
    parser.add_argument("--list", action="store_true", help="also list every endpoint under its group")
    args = parser.parse_args()

    header = []
    rows = []
    with open(args.endpoints) as file:
        for line in file:
            if line.startswith("#"):
                header.append(line.rstrip("\n"))
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 7:
                print(f"unparsed line: {line!r}", file=sys.stderr)
                return 1
            slack, arrival, cell, wire, depth, start, end = fields
            rows.append((float(slack), float(cell), float(wire), int(depth), start, end))
    if not header:
        print("no header: not a file of flow/endpoint_paths.tcl", file=sys.stderr)
        return 1

    pairs = collections.defaultdict(list)
    for row in rows:
        pairs[(reduce(row[4]), reduce(row[5]))].append(row)
    groups = collections.defaultdict(list)
    for (start, end), members in pairs.items():
        groups[group_of(start, end)].append((start, end, members))

    print(f"# written by flow/endpoint_groups.py from {args.endpoints}")
    for line in header:
        print(line)
    print(f"# {len(rows)} endpoints; per group and per start and end register: count, worst slack, and the worst")
    print("# path's depth (cells), cell and wire delay (ps); cell delay counts from the launching clock pin")
    order = sorted(groups, key=lambda title: min(row[0] for _, _, members in groups[title] for row in members))
    for title in order:
        entries = groups[title]
        count = sum(len(members) for _, _, members in entries)
        worst = min(row[0] for _, _, members in entries for row in members)
        print(f"\n{title}: {count} endpoints, worst {worst:+.1f} ps")
        for start, end, members in sorted(entries, key=lambda entry: min(row[0] for row in entry[2])):
            slack, cell, wire, depth, _, _ = min(members)
            print(f"  {slack:+7.1f} {len(members):5d}  depth {depth:3d}  cell {cell:6.1f}  wire {wire:5.1f}  {start} -> {end}")
            if args.list:
                for slack, cell, wire, depth, start_pin, end_pin in sorted(members):
                    print(f"      {slack:+7.1f}  {depth:3d}  {cell:6.1f}  {wire:5.1f}  {start_pin} -> {end_pin}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
