#!/usr/bin/env python3
"""Flush a pattern through every scan chain of a gate netlist in the simulator."""

import argparse
import math
import os
import pathlib
import re
import shlex
import subprocess
import sys

HERE = pathlib.Path(__file__).resolve().parent
CELL = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*_ASAP7_75t_(R|L|SL))\s", re.M)
WINDOW = 256


def verdict(name, passed, figure):
    print(f"CHECK {name} {'PASS' if passed else 'FAIL'} {figure}")
    return passed


def cannot_run(reason):
    verdict("scan_shift", False, reason)
    verdict("scan_sram_enable", False, reason)
    return 1


def prepare_cells(kit_models, flavors, work):
    """The kit ships RVT models only, so the LVT and SLVT cells get renamed copies."""
    files = []
    sources = sorted(kit_models.glob("asap7sc7p5t_*.v")) + [kit_models / "empty.v"]
    for flavor in sorted(flavors):
        for source in sources:
            if flavor == "R":
                files.append(source)
                continue
            copy = work / f"{source.stem}_{flavor}.v"
            text = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavor}", source.read_text())
            copy.write_text(text)
            files.append(copy)
    return files


def find_lag(inputs, outputs, longest):
    """The shift count and polarity that map a chain's inputs onto its output, or None."""
    cycles = len(inputs)
    for lag in range(1, longest + 1):
        for polarity in (0, 1):
            if all(outputs[t] in "01" and int(outputs[t]) == int(inputs[t - lag]) ^ polarity
                   for t in range(lag, cycles)):
                return lag, polarity
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--simulator", required=True,
                        help="command with {top} and {files} in place of the top and the file list")
    parser.add_argument("--sram-models", nargs="+", required=True)
    parser.add_argument("--chains", type=int, default=16)
    args = parser.parse_args()

    netlist = pathlib.Path(args.netlist)
    if not netlist.is_file():
        return cannot_run(f"no netlist {netlist}")
    work = pathlib.Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)

    # Cells of the netlist
    text = netlist.read_text()
    masters = {match.group(1) for match in CELL.finditer(text)}
    flavors = {match.group(2) for match in CELL.finditer(text)}
    flops = len(re.findall(r"^\s*SDFH\w+\s", text, re.M))
    if not flops:
        return cannot_run(f"no scan flops in {netlist}")
    if "FLOW_HOME" not in os.environ:
        return cannot_run("FLOW_HOME is not set, so the kit's cell models are not found")
    kit_models = pathlib.Path(os.environ["FLOW_HOME"]) / "platforms/asap7/verilog/stdcell"
    cell_files = prepare_cells(kit_models, flavors, work)
    defined = set()
    for path in cell_files:
        defined.update(re.findall(r"^module\s+(\w+)", pathlib.Path(path).read_text(), re.M))
    missing = sorted(masters - defined)
    if missing:
        return cannot_run(f"no model for {len(missing)} cells, such as {missing[0]}")

    # Simulation
    # Chains on clk hold about flops / (chains - 1) each. Twice that covers two chains run
    # together and leaves a window to compare after the longest.
    longest = 2 * math.ceil(flops / (args.chains - 1))
    cycles = longest + WINDOW
    file_list = work / "files.f"
    sources = cell_files + [pathlib.Path(path).resolve() for path in args.sram_models]
    sources += [HERE / "scan_shift_tb.sv", netlist.resolve()]
    file_list.write_text("".join(f"{path}\n" for path in sources))
    command = shlex.split(args.simulator.format(top="scan_shift_tb", files=file_list))
    command.append(f"+cycles={cycles}")
    log = work / "scan_shift.log"
    try:
        with open(log, "w") as output:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, cwd=work)
    except OSError as error:
        return cannot_run(f"cannot start the simulator: {error}")
    if result.returncode != 0:
        return cannot_run(f"simulator exit {result.returncode}, see {log}")

    # Shift trace
    inputs = [[] for _ in range(args.chains)]
    outputs = [[] for _ in range(args.chains)]
    sram_edges = 0
    sram_enabled = 0
    srams = 0
    for line in log.read_text().splitlines():
        words = line.split()
        if words[:1] == ["SHIFT"] and len(words) == 4:
            for chain in range(args.chains):
                inputs[chain].append(words[2][-1 - chain])
                outputs[chain].append(words[3][-1 - chain].lower())
        elif words[:1] == ["SRAM"] and len(words) == 4:
            srams += 1
            sram_edges += int(words[2])
            sram_enabled += int(words[3])
    if len(inputs[0]) != cycles:
        return cannot_run(f"{len(inputs[0])} of {cycles} shift cycles in {log}")

    # Chains
    faults = []
    lengths = []
    for chain in range(args.chains):
        found = find_lag(inputs[chain], outputs[chain], longest)
        if found is None:
            faults.append(f"chain {chain} does not return its pattern")
            continue
        lag, polarity = found
        lengths.append(lag)
        # Every SDFH gives QN alone, so a chain inverts once for each flop.
        if polarity != lag % 2:
            faults.append(f"chain {chain} of {lag} flops has polarity {polarity}")
    if not faults and sum(lengths) != flops:
        faults.append(f"chains hold {sum(lengths)} flops, the netlist {flops}")

    passed = verdict("scan_shift", not faults,
                     "; ".join(faults[:3]) if faults else
                     f"{args.chains} chains, {flops} flops, lengths {min(lengths)} to {max(lengths)}")

    # SRAM enables in shift
    if srams == 0 or sram_edges == 0:
        passed &= verdict("scan_sram_enable", False, f"no SRAM clock edges seen ({srams} SRAMs)")
    else:
        passed &= verdict("scan_sram_enable", sram_enabled == 0,
                          f"{sram_enabled} of {sram_edges} SRAM edges enabled in {srams} SRAMs")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
