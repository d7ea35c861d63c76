#!/usr/bin/env python3
"""Static drop of a sign-off run again, with the supply bumps' feed points at another x origin."""

import argparse
import csv
import os
import pathlib
import re
import subprocess
import sys
import tomllib

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import power_sources  # noqa: E402

NETS = power_sources.NETS
TIMEOUT = 1800


def tcl_words(line):
    """The quoted words of a line of the solver script, without their backslashes."""
    return [re.sub(r"\\(.)", r"\1", word) for word in re.findall(r'"((?:[^"\\]|\\.)*)"', line)]


def setting(text, name):
    match = re.search(rf"^set ::so::{name} (.*)$", text, re.M)
    if not match:
        raise SystemExit(f"the solver script sets no ::so::{name}")
    return match


def source_boxes(points, straps, scale):
    """Each feed point as sign-off gives it to the solver: a square as wide as its strap, in DEF units."""
    boxes = []
    for layer, x, y in points:
        under = [box for box in straps if box[0] <= x <= box[2] and box[1] <= y <= box[3]]
        if not under:
            raise SystemExit(f"feed point {[layer, x, y]} lies on no {layer} strap")
        left, low, right, high = (round(value * scale) for value in under[0])
        x, y = round(x * scale), round(y * scale)
        width = min(right - left, high - low)
        x, y = min(max(x - width // 2, left), right - width), min(max(y - width // 2, low), high - width)
        boxes.append((layer, (x, y, x + width, y + width)))
    return boxes


def sources_line(boxes):
    words = " ".join('[list "{}" [list {}]]'.format(layer, " ".join(f'"{value}"' for value in box)) for layer, box in boxes)
    return f"set ::so::sources [list {words}]"


def bare_sources(folder, net, text, scale):
    """Sources that cover no node of the solved grid, which the solver leaves out."""
    boxes = [(layer, [int(value) for value in box]) for layer, *box in
             re.findall(r'\[list "(\w+)" \[list "(-?\d+)" "(-?\d+)" "(-?\d+)" "(-?\d+)"\]\]', setting(text, "sources").group(0))]
    layers = {layer for layer, _ in boxes}
    nodes = set()
    with open(folder / f"{net}.current.csv") as stream:
        for row in csv.reader(stream):
            for layer, x, y in (row[:3], row[3:6]):
                if layer in layers:
                    nodes.add((layer, round(float(x) * scale), round(float(y) * scale)))
    return [box for layer, box in boxes
            if not any(on == layer and box[0] <= x <= box[2] and box[1] <= y <= box[3] for on, x, y in nodes)]


def grid_nodes(folder, net, scale):
    """Nodes of the solved grid by layer, in DEF units."""
    nodes = set()
    with open(folder / f"{net}.current.csv") as stream:
        for row in csv.reader(stream):
            for layer, x, y in (row[:3], row[3:6]):
                try:
                    nodes.add((layer, round(float(x) * scale), round(float(y) * scale)))
                except ValueError:
                    continue
    return nodes


def stretched(box, nodes, reach, layer):
    """The source box grown along its strap to the nearest node within reach of its centre, or None."""
    x0, y0, x1, y1 = box
    centre = (y0 + y1) / 2
    found = [y for on, x, y in nodes if on == layer and x0 <= x <= x1 and abs(y - centre) <= reach]
    if not found:
        return None
    nearest = min(found, key=lambda y: abs(y - centre))
    return [x0, min(y0, nearest), x1, max(y1, nearest)]


def worst_drop(folder, net, text):
    """Worst drop of the net's loads as (volts, row of the voltage file), the way sign-off judges it."""
    volts = float(tcl_words(setting(text, "volts").group(1))[0])
    loads = set(tcl_words(setting(text, "watts").group(1))[0::2])
    reference = volts if net == "VDD" else 0.0
    path = folder / f"{net}.voltage.csv"
    if not path.is_file():
        raise SystemExit(f"{net}: the solver left no {path.name}")
    with open(path) as stream:
        drops = [(abs(float(row["Voltage"]) - reference), row) for row in csv.DictReader(stream)
                 if row["Instance"].replace("\\", "") in loads]
    if not drops:
        raise SystemExit(f"{net}: {path.name} has no voltage of a load")
    return volts, max(drops, key=lambda entry: entry[0])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--ir", required=True, type=pathlib.Path, help="sign-off's ir folder")
    parser.add_argument("--work", required=True, type=pathlib.Path)
    parser.add_argument("--origin", type=float, help="x origin of the bump columns in um; without it sign-off's sources are kept")
    parser.add_argument("--def", dest="def_file", required=True, help="the routed DEF that sign-off analysed")
    parser.add_argument("--settings", nargs="+", required=True, help="flow settings with the BUMP_* values")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files with the macros' sizes")
    parser.add_argument("--limits", required=True, help="sign-off limits with ir_drop_pct")
    args = parser.parse_args()

    limit = tomllib.loads(pathlib.Path(args.limits).read_text())["limits"]["ir_drop_pct"]
    ir, work = args.ir.resolve(), args.work.resolve()
    work.mkdir(parents=True, exist_ok=True)
    texts = {net: (ir / f"{net}.tcl").read_text() for net in NETS}
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", pathlib.Path(args.def_file).read_text()).group(1))
    commands = {net: (ir / f"{net}.log.cmd").read_text().strip() for net in NETS}

    # Feed points of the origin
    if args.origin is not None:
        written = subprocess.run([sys.executable, str(pathlib.Path(__file__).resolve().parent / "power_sources.py"),
                                  "--def", args.def_file, "--settings", *args.settings, "--lef", *args.lef,
                                  "--origin", str(args.origin)], capture_output=True, text=True)
        if written.returncode:
            sys.stderr.write(written.stderr)
            raise SystemExit(f"no feed points for origin {args.origin}")
        (work / "sources.toml").write_text(written.stdout)
        print(written.stdout.splitlines()[0].lstrip("# "))
        points = tomllib.loads(written.stdout)["sources"]
        layer = power_sources.read_settings(args.settings)["BUMP_LAYER"]
        _, straps = power_sources.read_straps(args.def_file, layer)
        for net in NETS:
            line = sources_line(source_boxes(points[net], straps[net], scale))
            same = "equal to" if line == setting(texts[net], "sources").group(0) else "unlike"
            print(f"{net}: {len(points[net])} feed points, {same} sign-off's")
            texts[net] = texts[net].replace(setting(texts[net], "sources").group(0), line)
    else:
        print("feed points of sign-off kept")

    # Solver runs, both nets side by side
    def start(net):
        text = texts[net].replace(setting(texts[net], "here").group(0), f'set ::so::here "{work}"')
        (work / f"{net}.tcl").write_text(text)
        command = commands[net].replace(str(ir), str(work))
        if str(work) not in command or str(ir) in command:
            raise SystemExit(f"cannot move the command of {net} to {work}: {commands[net]}")
        (work / f"{net}.log.cmd").write_text(command + "\n")
        for stale in ("voltage", "current"):
            (work / f"{net}.{stale}.csv").unlink(missing_ok=True)
        log = open(work / f"{net}.log", "w")
        return subprocess.Popen(["bash", "-c", command], stdout=log, stderr=subprocess.STDOUT,
                                start_new_session=True), log

    def finish(net, process, log):
        """A fault, or None and the sources that cover no node of the grid."""
        try:
            status = process.wait(timeout=TIMEOUT)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, 9)
            process.wait()
            status = "a time-out"
        log.close()
        text = (work / f"{net}.log").read_text()
        if status != 0 or "SCRIPT FINISHED" not in text:
            return f"{net}: the solver ended with {status}; see {work / net}.log", []
        if re.search(r"PSM-007[123]\]", text):
            # The solver makes up its own sources where none covers a node of the grid.
            return f"{net}: the solver found no node under the sources; see {work / net}.log", []
        if not (work / f"{net}.current.csv").is_file():
            return f"{net}: the solver left no {net}.current.csv", []
        return None, bare_sources(work, net, texts[net], scale)

    runs = {net: start(net) for net in NETS}
    faults = []
    stretch = {}
    for net, (process, log) in runs.items():
        fault, bare = finish(net, process, log)
        if fault:
            faults.append(fault)
        elif bare:
            # As sign-off does, a source that covers no node is stretched along its strap, here to
            # the nearest node within the third of its pad that the point stands for, and the net
            # is solved again.
            flow_settings = power_sources.read_settings(args.settings)
            pad = float(flow_settings["BUMP_PAD"]) * scale
            nodes = grid_nodes(work, net, scale)
            line = setting(texts[net], "sources").group(0)
            for box in bare:
                grown = stretched(box, nodes, pad / 6, flow_settings["BUMP_LAYER"])
                if grown is None:
                    faults.append(f"{net}: the source {box} reaches no node of the grid within a third of its pad")
                    continue
                old = " ".join(f'"{value}"' for value in box)
                line = line.replace(old, " ".join(f'"{value}"' for value in grown), 1)
            texts[net] = texts[net].replace(setting(texts[net], "sources").group(0), line)
            stretch[net] = len(bare)
    for net, count in stretch.items():
        if faults:
            break
        print(f"{net}: {count} sources stretched along their straps to a node of the grid, solved again")
        fault, bare = finish(net, *start(net))
        if fault or bare:
            faults.append(fault or f"{net}: {len(bare)} sources still cover no node of the grid, such as {bare[0]}")
    if faults:
        raise SystemExit("\n".join(faults))

    # Worst drop of each net
    worst = 0.0
    for net in NETS:
        volts, (value, row) = worst_drop(work, net, texts[net])
        share = 100 * value / volts
        worst = max(worst, share)
        verdict = "pass" if share <= limit else "fail"
        instance = row["Instance"].replace("\\", "")
        print(f"{verdict} drop/{net}: {share:.5g} % (at most {limit:g}), {value * 1e3:.3g} mV at {instance} "
              f"({float(row['X location']):g}, {float(row['Y location']):g})")
    return 0 if worst <= limit else 1


if __name__ == "__main__":
    sys.exit(main())
