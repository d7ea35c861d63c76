# Frangipani-PMU

Frangipani-PMU is the interference-attribution performance monitor of an automotive multicore
SoC. It takes eight 40-bit attribution records a cycle from the interconnect's queue points,
adds each record's stall cycles to a counter entry chosen by victim, blocker and queue class,
bins episode durations into a histogram per victim, and sends an overflow event to the
bandwidth regulator when an armed count wraps. Software preloads, reads and clears the counters
over a 64-bit configuration link. The block is implemented flat in ASAP7 at 850 MHz (SS,
0.63 V, 100 C) with 16 `fakeram_256x64` and 4 `fakeram7_256x32` macros, full scan and clock
gating.

![Routed layout](doc/layout.png)

## Targets and results

Figures come from the full sign-off run `route3` of the six-entry design (commit `6d2d526`,
whose RTL and flow equal `90c9911`'s), recorded in `runs/signoff.csv`, and from its bench runs.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Sustained throughput | 8,000 records per 1,000 cycles | 8,000 | `route3` bench `workload` | met |
| Record to event latency | at most 10 cycles | 9 | `route3` bench `latency` | met |
| Main clock `clk`, setup | 1.176 ns at SS | +65.8 ps | `route3` | met |
| Hold at SS and FF | 8 ps uncertainty | +14.9 ps worst (FF) | `route3` | met |
| Shift mode | 10 ns | setup +7.42 ns, hold +14.9 ps | `route3` | met |
| Cell count | about 50,000 | 48,541 after synthesis, 58,595 placed | `route3` | met (6 entries) |
| SLVT share | at most 32% | 3.3% | own check `slvt_share` | met |
| Utilization | 52% starting | 53.4% of a 318 by 127 um core | `route3` | met |
| Routing | M1 to M7, M8 and M9 for power | 0 router violations | `route3` | met |
| Static IR drop | at most 3% per rail | 23.0% (VSS, histogram SRAM) | `route3` | open |
| DRC | no rule beyond a stock block's | 11,376 markers of one M5 width rule | `route3` | open |
| Crossings | every crossing by its scheme | a scan chain through a synchronizer's first stage | `route3` | open |
| Coverage, mutants, gate simulation, equivalence, LVS | as locked | pass (lines 99.7%, mutants 28 of 30) | `route3` | met |

## What is closed and what is open

Closed: specification, model, RTL, testbench and the layout at full size with clock trees,
routing and GDS; setup and hold in both modes at every corner; the own checks of
`tests/checks/`. The RTL is frozen at commit `90c9911`: from then on an RTL change needs a
reason from a report, a review or a failing test.

Open, each in `signoff/pending` with its figure: the IR drop at the histogram SRAMs, one M5
width rule of the DRC deck, and the scan chain that passes a synchronizer's first stage. The
design is not signed off. The ECO revision has not been started.

## Building and testing

The test command is

    make ci

It checks that the generated test cases are current, runs the reference model's unit tests,
runs the sign-off command's lock, design, bench, coverage and mutant checks, and runs the flow
through placement with the floorplan check, the early sign-off and the equivalence check. It
takes about 15 minutes on 4 cores. `make signoff` rebuilds the layout to GDS and runs the
full sign-off and the own checks.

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
