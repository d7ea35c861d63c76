#!/usr/bin/env python3
"""Write the run record of a release from the logs of make release and the sign-off reports."""

import argparse
import datetime
import json
import pathlib
import re
import sys

FIGURES = [
    ("Setup slack, func, SS", "setup_slack_func_SS_ns", "ps", 1000),
    ("Hold slack, func, FF", "hold_slack_func_FF_ns", "ps", 1000),
    ("Hold slack, worst corner and mode", "hold_slack_ns", "ps", 1000),
    ("Setup slack, shift, SS", "setup_slack_shift_SS_ns", "ps", 1000),
    ("Port skew", "port_skew_ns", "ps", 1000),
    ("Clock skew", "clock_skew_ns", "ps", 1000),
    ("Clock latency, clk, SS", "clock_latency_ns", "ps", 1000),
    ("Cells after synthesis", "synth_cells", "", 1),
    ("Placed cells", "placed_cells", "", 1),
    ("Registers", "registers", "", 1),
    ("Die area", "die_area_um2", "um2", 1),
    ("Core area", "core_area_um2", "um2", 1),
    ("Utilization", "utilisation_pct", "%", 1),
    ("Wire length", "wire_length_um", "um", 1),
    ("Router violations", "router_violations", "", 1),
    ("DRC markers beyond stock rules", "drc_violations", "", 1),
    ("Static IR drop, worst rail", "ir_drop_pct", "%", 1),
    ("Power at the workload", "power_mw", "mW", 1),
    ("Records per 1,000 cycles", "bench_records_per_kcycle", "", 1),
    ("Record to event latency", "bench_event_latency_cycles", "cycles", 1),
    ("Line coverage", "lines_percent", "%", 1),
    ("Branch coverage", "branches_percent", "%", 1),
    ("Mutants caught", "mutants_percent", "%", 1),
    ("ECO cells changed", "eco_cells_changed", "", 1),
    ("ECO registers added", "eco_registers_added", "", 1),
]

VERDICT = re.compile(r"^(PASS|FAIL|OPEN|N/A|ERROR)\s+\w+\s")

LEVELS = (("base", "Base"), ("eco", "ECO revision"), ("speed grade", "Speed grade"),
          ("speed grade ECO", "Speed grade ECO"), ("compact", "Compact"), ("compact ECO", "Compact ECO"),
          ("32-bit memory", "32-bit memories"), ("32-bit memory ECO", "32-bit memories ECO"))

# Spares taken up, from the spare-use check of the speed grade's ECO revision
SPARES = [
    ("Spare gates taken up", "spare gates taken up"),
    ("Spare flops taken up", "spare flops taken up"),
    ("Spare tie cells taken up", "spare tie cells taken up"),
]


def figure_text(report, key, unit, scale):
    value = report.get("figures", {}).get(key)
    if value is None:
        return "not applicable" if key.startswith("eco_") else "not reported"
    value *= scale
    if unit in ("ps", "%", "mW"):
        signed = "slack" in key
        text = f"{value:+.1f}" if signed else f"{value:.2f}" if unit == "%" and value < 10 else f"{value:.1f}"
    elif isinstance(value, float) and not value.is_integer():
        text = f"{value:,.3f}" if abs(value) < 100 else f"{value:,.0f}"
    else:
        text = f"{int(value):,}"
    return f"{text} {unit}".strip()


def spare_figures(path):
    """Counts that the spare-use check printed in a make log; its spoiled runs print to logs of their own."""
    found = {}
    if path.exists():
        for line in path.read_text(errors="replace").splitlines():
            match = re.match(r"^(spare \w+(?: \w+)? taken up): (\d+)$", line)
            if match and match.group(1) not in found:
                found[match.group(1)] = int(match.group(2))
    return found


def read_steps(path):
    steps = []
    for line in path.read_text().splitlines():
        name, status, seconds, command = line.split("\t", 3)
        steps.append((name, int(status), int(seconds), command))
    return steps


def log_lines(path, pattern):
    if not path.exists():
        return [f"(no log: {path.name})"]
    # The lock check names the folder of the locked originals, which a clean clone lacks.
    return [re.sub(r"there is no \S*/lock,", "the clone has no locked originals beside it,", line.rstrip())
            for line in path.read_text(errors="replace").splitlines() if pattern.search(line)]


def check_lines(path):
    """CHECK lines of a make log, marked where make ran them under '!' on a spoiled copy."""
    if not path.exists():
        return [f"(no log: {path.name})"]
    lines, spoiled = [], False
    for line in path.read_text(errors="replace").splitlines():
        if line.startswith("CHECK "):
            lines.append(line.rstrip() + ("   [spoiled copy: this run must fail]" if spoiled else ""))
        elif line and not line[0].isspace():
            # A grep that quotes a spoiled run's log prints that run's CHECK lines.
            spoiled = line.startswith("! ") or (line.startswith("grep ") and "/spoiled/" in line)
    return lines


def list_table(header, rows, widths=None):
    lines = [".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(str(width) for width in widths)}")
    lines.append("")
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return lines


def code_block(lines):
    return [".. code-block:: text", ""] + [f"   {line}" for line in lines] + [""]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--release", required=True)
    parser.add_argument("--commit", required=True)
    parser.add_argument("--logs", required=True, type=pathlib.Path)
    parser.add_argument("--report", required=True, type=pathlib.Path)
    parser.add_argument("--eco-report", required=True, type=pathlib.Path)
    parser.add_argument("--speed-grade-report", required=True, type=pathlib.Path)
    parser.add_argument("--speed-grade-eco-report", required=True, type=pathlib.Path)
    parser.add_argument("--compact-report", required=True, type=pathlib.Path)
    parser.add_argument("--compact-eco-report", required=True, type=pathlib.Path)
    parser.add_argument("--sram32-report", required=True, type=pathlib.Path)
    parser.add_argument("--sram32-eco-report", required=True, type=pathlib.Path)
    parser.add_argument("--signoff-parallel", type=int, choices=(2, 3), default=2,
                        help="sign-off runs that went side by side")
    parser.add_argument("--output", required=True, type=pathlib.Path)
    args = parser.parse_args()

    steps = read_steps(args.logs / "steps.txt")
    reports = {}
    paths = (args.report, args.eco_report, args.speed_grade_report, args.speed_grade_eco_report, args.compact_report,
             args.compact_eco_report, args.sram32_report, args.sram32_eco_report)
    for (name, _), path in zip(LEVELS, paths):
        reports[name] = json.loads(path.read_text()) if path.exists() else {}
    failures = [name for name, status, _, _ in steps if status != 0]
    failures += [f"{name} sign-off verdict {report.get('verdict', 'missing')}" for name, report in reports.items()
                 if report.get("verdict") != "PASS" or not report.get("release")]
    date = datetime.datetime.fromtimestamp((args.logs / "steps.txt").stat().st_mtime, datetime.timezone.utc)
    started = args.logs / "start.txt"
    if started.exists():
        minutes = ((args.logs / "steps.txt").stat().st_mtime - int(started.read_text())) / 60
    else:
        minutes = sum(seconds for _, _, seconds, _ in steps) / 60

    title = f"Release {args.release}"
    text = [f".. Written by tests/release_record.py from the logs of make release. Regenerate it; do not edit.", "",
            title, "=" * len(title), ""]
    outcome = ("Every step ended with exit status 0, and all eight sign-off runs ended SIGNOFF PASS with the release bars."
               if not failures else f"Not released: {', '.join(failures)}.")
    side_by_side = ("the sign-off runs three at a time, the base revisions and then the ECO revisions"
                    if args.signoff_parallel == 3 else
                    "the sign-off runs two at a time, the 850 MHz revisions, the 1 GHz ones, the compact ones and "
                    "then those with 32-bit counter memories")
    text += [f"Release {args.release} is commit ``{args.commit[:7]}`` ({args.commit}), built by ``make release`` "
             f"from a clean clone with an empty build folder, finished on {date:%Y-%m-%d} after {minutes:.0f} "
             f"minutes, {side_by_side}. {outcome}", ""]

    text += ["The lock check has nothing to compare in a clean clone, which has no locked originals beside it, "
             "so it reads N/A here. ``signoff lock`` compares the work tree of the same commit.", ""]
    text += ["Steps", "-----", ""]
    rows = [[f"``{name}``", f"``{command}``", str(status), f"{seconds} s"] for name, status, seconds, command in steps]
    text += list_table(["Step", "Command", "Exit", "Time"], rows, [14, 60, 6, 8]) + [""]

    text += ["Figures", "-------", "",
             "From the eight sign-off runs' reports (``report.json``). Setup is at SS and hold at FF unless named. "
             "Sign-off sees a spare that the speed grade's ECO only reconnects as an unchanged cell, so the spares "
             "taken up come from the spare-use check of ``make speed-grade-eco-own-checks``.", ""]
    rows = [[label] + [figure_text(reports[name], key, unit, scale) for name, _ in LEVELS]
            for label, key, unit, scale in FIGURES]
    spares = spare_figures(args.logs / "speed-grade-eco-own-checks.log")
    rows += [[label] + [(f"{spares[key]:,}" if key in spares else "not reported") if name == "speed grade ECO"
                        else "not applicable" for name, _ in LEVELS]
             for label, key in SPARES]
    text += list_table(["Figure"] + [heading for _, heading in LEVELS], rows) + [""]

    for name, log, heading in (("signoff", "signoff.log", "Sign-off of the base revision"),
                               ("eco-signoff", "eco-signoff.log", "Sign-off of the ECO revision"),
                               ("speed-grade-signoff", "speed-grade-signoff.log", "Sign-off of the speed grade"),
                               ("speed-grade-eco-signoff", "speed-grade-eco-signoff.log",
                                "Sign-off of the speed grade's ECO revision"),
                               ("compact-signoff", "compact-signoff.log", "Sign-off of the compact derivative"),
                               ("compact-eco-signoff", "compact-eco-signoff.log",
                                "Sign-off of the compact derivative's ECO revision"),
                               ("sram32-signoff", "sram32-signoff.log",
                                "Sign-off of the derivative with 32-bit counter memories"),
                               ("sram32-eco-signoff", "sram32-eco-signoff.log",
                                "Sign-off of the 32-bit memory derivative's ECO revision")):
        lines = log_lines(args.logs / log, re.compile(r"^(PASS|FAIL|OPEN|N/A|ERROR)\s|^SIGNOFF |^figures: "))
        text += [heading, "-" * len(heading), ""] + code_block(lines)

    heading = "Coalescing entry states"
    text += [heading, "-" * len(heading), "",
             "``make entry-probe`` binds ``tests/probe/entry_probe.sv`` into every bank and runs ``entries`` on "
             "the base RTL (step ``entry-probe``) and ``critical_entries`` on the ECO RTL (step "
             "``eco-entry-probe``). Its summary fails when a bank misses a state, and must fail on ``workload``. "
             "The header, bank 15's row and the verdicts:", ""]
    for name in ("entry-probe", "eco-entry-probe"):
        lines = log_lines(args.logs / f"{name}.log",
                          re.compile(r"^== |^bank |^  15 |^ENTRY STATES |^entry_summary: bank 15"))
        text += [f"``{name}``:", ""] + code_block(lines or ["(no summary line)"])

    heading = "Own checks"
    text += [heading, "-" * len(heading), "",
             "Each own check also runs on a spoiled copy, and make fails unless that run fails. The lines of "
             "those runs are marked.", ""]
    for name in ("own-checks", "eco-own-checks", "speed-grade-own-checks", "speed-grade-eco-own-checks",
                 "compact-own-checks", "compact-eco-own-checks", "sram32-own-checks", "sram32-eco-own-checks",
                 "handoff", "eco-handoff", "speed-grade-handoff", "speed-grade-eco-handoff", "compact-handoff",
                 "compact-eco-handoff", "sram32-handoff", "sram32-eco-handoff"):
        lines = check_lines(args.logs / f"{name}.log")
        text += [f"``make {name}``:", ""] + code_block(lines or ["(no CHECK line)"])
    equal = {name: status for name, status, _, _ in steps}
    text += ["The routed netlists were compared with their RTL by ``make equivalence-routed`` (base, exit "
             f"{equal.get('equivalence-routed', 'not run')}), ``make eco-equivalence`` (ECO revision, exit "
             f"{equal.get('eco-equivalence', 'not run')}), ``make speed-grade-equivalence-routed`` (speed grade, "
             f"exit {equal.get('speed-grade-equivalence-routed', 'not run')}), ``make speed-grade-eco-equivalence`` "
             f"(the speed grade's ECO revision, exit {equal.get('speed-grade-eco-equivalence', 'not run')}), "
             f"``make compact-equivalence-routed`` (compact derivative, exit "
             f"{equal.get('compact-equivalence-routed', 'not run')}), ``make compact-eco-equivalence`` (the "
             f"compact derivative's ECO revision, exit {equal.get('compact-eco-equivalence', 'not run')}), "
             f"``make sram32-equivalence-routed`` (derivative with 32-bit counter memories, exit "
             f"{equal.get('sram32-equivalence-routed', 'not run')}) and ``make sram32-eco-equivalence`` (the "
             f"32-bit memory derivative's ECO revision, exit {equal.get('sram32-eco-equivalence', 'not run')}). "
             "The base, the speed grade and the compact derivative are compared against ``rtl/``, the derivative "
             "with 32-bit counter memories against the files of ``sram32/design.json``, which take "
             "``rtl/pmu_counter_ram_split.sv`` for the counter memory, and each ECO revision against its base's "
             "sources with the patches of ``eco/``. Only exit status 0 counts as equal. Steps ``layouts-1.0`` and "
             "``layouts-1.2`` compare the 850 MHz base's DEF files with release 1.0's routed layout and release "
             "1.2's repaired one by their SHA-256 sums, step ``layouts-1.5`` compares the compact base's with "
             "release 1.5's, step ``layouts-1.6`` the base with 32-bit counter memories with release 1.6's, and "
             "step ``layouts-critical-order`` the four ECO revisions and the speed grade base with the sums in "
             "``runs/critical_order_layouts.sha256``.", ""]

    args.output.write_text("\n".join(text))
    print(f"{args.output}: {'released' if not failures else 'not released: ' + ', '.join(failures)}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
