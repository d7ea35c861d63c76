#!/usr/bin/env python3
"""Check that both SRAM halves of every bank take their clock from one leaf buffer, or from two on one net."""

import argparse
import pathlib
import re
import sys

STATEMENT = re.compile(r"^\s*([A-Za-z]\w*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(([^()]*)\)")
HALF = re.compile(r"^g_bank\[(\d+)\]\.u_bank\.u_ram\.u_ram_(low|high)$")
BUFFER = re.compile(r"^(BUF|HB\d)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--banks", type=int, default=16)
    args = parser.parse_args()

    path = pathlib.Path(args.netlist)
    if not path.is_file():
        print(f"CHECK bank_clocks FAIL no netlist {path}")
        return 1
    clocks = {}
    buffers = {}
    for statement in path.read_text().split(";"):
        match = STATEMENT.match(statement)
        if not match or match.group(1) in ("module", "wire", "input", "output", "inout", "assign"):
            continue
        master, name, body = match.group(1), match.group(2).lstrip("\\").strip(), match.group(3)
        pins = {pin: net.strip() for pin, net in CONNECTION.findall(body)}
        half = HALF.match(name)
        if half:
            clocks[(int(half.group(1)), half.group(2))] = pins.get("clk", "")
        elif BUFFER.match(master) and "Y" in pins:
            buffers[pins["Y"]] = (name, pins.get("A", ""))

    faults = []
    for bank in range(args.banks):
        low, high = clocks.get((bank, "low")), clocks.get((bank, "high"))
        if not low or not high:
            faults.append(f"bank {bank}: no clock net on {'the low' if not low else 'the high'} half")
            continue
        if low == high:
            if low not in buffers:
                faults.append(f"bank {bank}: the halves' net {low} has no buffer driving it")
            continue
        low_buffer, high_buffer = buffers.get(low), buffers.get(high)
        if not low_buffer or not high_buffer or low_buffer[1] != high_buffer[1]:
            faults.append(f"bank {bank}: low half on {low}, high half on {high}, driven from "
                          f"{low_buffer[1] if low_buffer else 'no buffer'} and {high_buffer[1] if high_buffer else 'no buffer'}")
    for fault in faults[:10]:
        print(f"  {fault}")
    verdict = "FAIL" if faults else "PASS"
    print(f"CHECK bank_clocks {verdict} {args.banks - len(faults)} of {args.banks} banks have both halves on one "
          f"leaf buffer's net or on two buffers of one net in {path.name}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
