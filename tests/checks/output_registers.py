#!/usr/bin/env python3
"""Trace every output port of a gate netlist back through buffers to the flop that drives it."""

import argparse
import pathlib
import re
import sys

OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "rd_out"}
FLOP = re.compile(r"(DFF|SDF)")
BUFFER = re.compile(r"(BUF|INV|CKINV|HB\d)")
STATEMENT = re.compile(r"^\s*([A-Za-z]\w*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(([^()]*)\)")
MAX_STAGES = 64


def read_netlist(path):
    """Port bits of the top by direction, and for each net its driver as (master, input net)."""
    text = pathlib.Path(path).read_text()
    ports = {"input": [], "output": []}
    drivers = {}
    for statement in text.split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] in ports:
            bus = re.match(r"\s*\w+\s*\[(\d+):(\d+)\]\s*(\S+)", statement)
            if bus:
                high, low, name = int(bus.group(1)), int(bus.group(2)), bus.group(3)
                ports[words[0]] += [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
            else:
                ports[words[0]].append(words[1])
            continue
        if words[0] == "assign":
            target, source = statement.split("assign", 1)[1].split("=")
            drivers[target.strip()] = ("assign", source.strip())
            continue
        match = STATEMENT.match(statement)
        if not match or match.group(1) in ("module", "wire", "inout"):
            continue
        master = match.group(1)
        pins = {pin: net.strip() for pin, net in CONNECTION.findall(match.group(3))}
        for pin, net in pins.items():
            if pin in OUTPUT_PINS and net:
                drivers[net] = (master, pins.get("A"))
    return ports["input"], ports["output"], drivers


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    args = parser.parse_args()

    if not pathlib.Path(args.netlist).is_file():
        print(f"CHECK output_registers FAIL no netlist {args.netlist}")
        return 1
    inputs, outputs, drivers = read_netlist(args.netlist)
    inputs = set(inputs)
    if not outputs:
        print(f"CHECK output_registers FAIL no output ports in {args.netlist}")
        return 1

    faults = []
    deepest = 0
    for port in outputs:
        net = port
        for stage in range(MAX_STAGES):
            master, source = drivers.get(net, (None, None))
            if net in inputs:
                faults.append(f"{port} comes from the input {net}")
                break
            if master is None:
                faults.append(f"{port} comes from {net}, which no cell drives")
                break
            if FLOP.match(master):
                deepest = max(deepest, stage)
                break
            if (master == "assign" or BUFFER.match(master)) and source:
                net = source
                continue
            faults.append(f"{port} comes from a {master}")
            break
        else:
            faults.append(f"{port} passes more than {MAX_STAGES} buffers")

    if faults:
        print(f"CHECK output_registers FAIL {len(faults)} of {len(outputs)} output bits not from a flop: "
              f"{'; '.join(faults[:3])}")
        return 1
    print(f"CHECK output_registers PASS {len(outputs)} output bits each driven by a flop "
          f"through at most {deepest} buffers or inverters")
    return 0


if __name__ == "__main__":
    sys.exit(main())
