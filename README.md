# Frangipani-PMU

Frangipani-PMU is the interference-attribution performance monitor of an automotive multicore
SoC. It takes eight 40-bit attribution records a cycle from the interconnect's queue points,
adds each record's stall cycles to a counter entry chosen by victim, blocker and queue class,
bins episode durations into a histogram per victim, and sends an overflow event to the
bandwidth regulator when an armed count wraps. Software preloads, reads and clears the counters
over a 64-bit configuration link. The block is implemented flat in ASAP7 at 850 MHz (SS,
0.63 V, 100 C) with 16 `fakeram_256x64` and 4 `fakeram7_256x32` macros, full scan and clock
gating.

The layout picture is added with the first routed run.

## Targets and results

Figures come from the CI run of commit `65194cc` (synthesis and placement, `make ci`) and from
the bench runs of the sign-off command on the same commit. Placement timing is at the slow
corner with ideal clocks, 5% derates and 35 ps of setup uncertainty.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Sustained throughput | 8,000 records per 1,000 cycles | 8,000 | bench `workload` | met |
| Record to event latency | at most 10 cycles | 9 | bench `latency` | met |
| Main clock `clk` | 1.176 ns (850 MHz) | worst setup slack +7.2 ps at placement | `place-2` in runs/ | routed timing open |
| Configuration clock `cfg_clk` | 2.5 ns (400 MHz) | +1,009 ps at placement | `place-2` | routed timing open |
| Hold at SS and FF | met, 8 ps uncertainty | not repaired yet (-6.3 ps before the clock tree) | `place-2` | open |
| Cell count | about 50,000 | 55,078 after synthesis, 59,541 placed | CI `65194cc` | see runs/ |
| SLVT share | at most 32% | 4.9% placed | CI `65194cc` | met at placement |
| Starting utilization | 52% | 52.3% | CI `65194cc` | met |
| Outline | 2.5:1, long side south | 325.4 by 130.4 um core | CI `65194cc` | met |
| Routing layers | M1 to M7, M8 and M9 for power | grid on M8 and M9 | CI `65194cc` | routing open |
| Static IR drop | at most 3% per rail | not measured | | open |
| Port budgets, constraints | as locked | early sign-off passes | CI `65194cc` | met before routing |
| Equivalence | placed netlist equal to RTL | proved, scan held off | CI `65194cc` | met |
| Coverage | 90% lines and branches | passes | CI `65194cc` | met |
| Mutants | 26 of 30, 14 of 20 in control | 22 of 30, control passes | CI `65194cc` | open (tb/pending) |

## What is closed and what is open

Closed: the specification, reference model and RTL of every unit at full size; the
self-checking testbench, whose ten runs pass on the RTL in Verilator and the simulator; the
constraints of both modes; the floorplan, power grid, scan insertion and placement at full
size; equivalence of the placed netlist with the RTL; the early sign-off of the constraints.

Open: clock trees, routing, GDS and the full sign-off run; the mutant shortfall; the choice of
`COALESCE_ENTRIES` for the cell count. Every open sign-off item stands in `signoff/pending` or
`tb/pending` with its figure. The design is not signed off.

## Building and testing

The test command is

    make ci

It checks that the generated test cases are current, runs the reference model's unit tests,
runs the sign-off command's lock, design, bench, coverage and mutant checks, and runs the flow
through placement with the floorplan check, the early sign-off and the equivalence check. It
takes about 12 minutes on 4 cores.

Other targets: `make cases` regenerates `tests/cases` from the model, `make synth`,
`make floorplan` and `make place` run the flow stage by stage into `build/`.

The project needs the installed sign-off command `signoff` (the project's sign-off), the
OpenROAD flow scripts' ASAP7 platform under `$FLOW_HOME`, Verilator, Python 3 with pytest,
and the synthesis, layout, simulation and equivalence tools listed with their versions and
steps in `tools/README.rst`.

## Repository

| Path | Contents |
|---|---|
| `doc/` | specification (the plan), interface, design review, floorplan |
| `rtl/` | SystemVerilog, one module per file |
| `model/` | cycle-accurate reference model and the case generator |
| `tests/cases/` | generated stimulus and expected traces |
| `tb/` | self-checking testbench and simulation models of the kit cells |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/` | floorplan generator and layout scripts |
| `tools/` | tool scripts and command lines |
| `signoff/` | sign-off configuration, locked limits and open items |
| `runs/` | table of runs and run records |
