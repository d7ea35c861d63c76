#!/usr/bin/env python3
"""Count the cells of a gate netlist by kind and threshold voltage."""

import argparse
import collections
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\]]*)\s*\(", re.M)
FLAVOR = re.compile(r"_ASAP7_75t_(SL|L|R|SRAM)$")
FLAVOR_NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}


def kind_of(master):
    if master.startswith("fakeram"):
        return "macro"
    if re.match(r"(DFF|SDF|DHL|DLL)", master):
        return "flop"
    if master.startswith("ICG"):
        return "clock_gate"
    if re.match(r"(TAPCELL|FILLER|DECAP)", master):
        return "physical"
    if re.match(r"(BUF|HB\d|INV)", master):
        return "buffer"
    if master.startswith("TIE"):
        return "tie"
    return "logic"


def count(path):
    text = open(path).read()
    kinds = collections.Counter()
    flavors = collections.Counter()
    for master, _name in INSTANCE.findall(text):
        if master in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        kind = kind_of(master)
        kinds[kind] += 1
        if kind in ("macro", "physical"):
            continue
        match = FLAVOR.search(master)
        if match:
            flavors[FLAVOR_NAMES[match.group(1)]] += 1
    return kinds, flavors


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--slvt-max", type=float, default=32.0,
                        help="largest SLVT share of standard cells, in percent")
    args = parser.parse_args()

    kinds, flavors = count(args.netlist)
    standard = sum(flavors.values())
    if standard == 0:
        print(f"no standard cells found in {args.netlist}", file=sys.stderr)
        return 1
    slvt = 100.0 * flavors["SLVT"] / standard

    rows = [
        ("standard cells", standard),
        ("logic", kinds["logic"]),
        ("buffers and inverters", kinds["buffer"]),
        ("flops", kinds["flop"]),
        ("clock gates", kinds["clock_gate"]),
        ("tie cells", kinds["tie"]),
        ("macros", kinds["macro"]),
    ]
    for name, value in rows:
        print(f"{name:24s} {value:8d}")
    for flavor in ("LVT", "RVT", "SLVT"):
        print(f"{flavor + ' share':24s} {100.0 * flavors[flavor] / standard:7.1f}%")
    if slvt > args.slvt_max:
        print(f"SLVT share {slvt:.1f}% is over {args.slvt_max:.0f}%", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
