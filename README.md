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

The picture shows the base revision (run `route4`) with only its clock wires drawn;
`doc/layout_eco.png` shows the ECO revision (run `eco-route4`) drawn the same way.

## Targets and results

The base revision is signed off: the full sign-off run `route4` (`make signoff
SIGNOFF_FLAGS=--record` at commit `88f6b71`, whose RTL equals the freeze at `90c9911`) ended
`SIGNOFF PASS`, and its figures stand in `runs/signoff.csv` and `runs/route4_signoff.txt`.
Rows marked `eco-route4` come from the ECO revision's full sign-off (`make eco-signoff
SIGNOFF_FLAGS=--record` at commit `70424a5`, `runs/eco_signoff.txt`).
The own checks and the routed equivalence check ran in the same `make signoff`.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Sustained throughput | 8,000 records per 1,000 cycles | 8,000 | `route4` bench `workload` | met |
| Record to event latency | at most 10 cycles | 9 | `route4` bench `latency` | met |
| Main clock `clk`, setup | 1.176 ns at SS | +58.8 ps | `route4` | met |
| Hold at SS, TT and FF | 8 ps uncertainty | +15.6 ps worst (FF) | `route4` | met |
| Shift mode | 10 ns | setup +7.39 ns, hold +15.6 ps | `route4` | met |
| Port skew | 5% of the period | 32 ps (`clk`, limit 59 ps) | `route4` | met |
| Cell count | about 50,000 | 48,541 after synthesis, 58,246 placed | `route4` | met (6 entries) |
| SLVT share | at most 32% | 4.2% | own check `slvt_share`, `route4` | met |
| Utilization | 52% starting | 53.3% of a 318 by 127 um core | `route4` | met |
| Routing | M1 to M7, M8 and M9 for power | 0 router violations, 0 opens, 0 shorts | `route4` | met |
| Static IR drop | at most 3% per rail | 2.5% VDD, 2.1% VSS | `route4` | met (estimate: SRAM power from Liberty and the locked figures) |
| DRC | no rule beyond a stock block's | 0 markers beyond them | `route4` | met |
| Crossings, LVS, equivalence, gate simulation | as locked | pass | `route4` | met |
| Coverage, mutants | 90% lines and branches | 99.7% lines, 99.2% branches, mutants 28 of 30 | `route4` | met |
| Power at the workload | reported | 136.6 mW (TT) | `route4` | recorded |
| ECO: event order | matches the changed reference model | 11 of 11 runs | `eco-route4` bench | met |
| ECO: cells added or moved | at most 300 | 189 added, 0 moved | `eco-route4` | met |
| ECO: flops added | at most 6 | 4 | `eco-route4` | met |
| ECO: gates | about 100 | 182 patch gates and 3 inverters | `eco-route4` | larger than asked (see below) |
| ECO: setup, hold | as the base | +58.8 ps SS, +15.6 ps FF | `eco-route4` | met |

## What is closed and what is open

Closed: specification, model, RTL, testbench and the base revision's layout at full size
with scan, clock trees, routing, fill and GDS, signed off in both modes at every corner, and
the own checks of `tests/checks/`. The RTL is frozen at commit `90c9911`: from then on an RTL
change needs a reason from a report, a review or a failing test. `signoff/pending` is empty.

Open: no check of either revision fails, so `signoff/pending` holds no row. The weaknesses
below stay open as design notes.

The SoC must place the block so that a column of its supply bumps lies 15.066 um east of the
block's west edge, modulo 20 um; the drop figures rest on that plan (`doc/integration.rst`).

The ECO revision (critical-first event arbitration, `eco/README.rst`) is signed off too. It
is a scripted stage on the base's routed database: 189 cells added (4 flops), none moved, the
SRAMs, clock tree and grid unchanged. Its full sign-off run `eco-route4` (`make eco-signoff
SIGNOFF_FLAGS=--record` at commit `70424a5`) ended `SIGNOFF PASS` with setup +58.8 ps, hold
+15.6 ps, the bench's event order equal to the changed reference model, and the routed ECO
netlist proved equal to the ECO RTL (`runs/eco.rst`, `runs/eco_signoff.txt`). `make handoff`
and `make eco-handoff` write each revision's GDS, netlist, LEF, timing views, SPEF and SDC.

Known weaknesses, none of them a failed check:

- The ECO's layout patch is 182 gates where the requirements expect about 100. The RTL patch
  synthesizes to about 90 gates on its own, but placed in front of the routed arbiter it
  missed `ev_data` by 137 ps, so the layout patch adds a second arbiter instead.
- The DRC deck runs on 93 of the die's 462 windows, drawn by the sign-off command. A second
  draw of each revision (`--only drc --seed 7` on the base, `--seed 11` on the ECO) also
  passed; windows outside both draws are unchecked.
- The drop and power figures rest on the SRAMs' Liberty power and the locked 4 mW and
  2 mW a macro, and their timing on typical-only views, so they are estimates.
- The feed points of the drop analysis are derived from the layout and must be written again
  (`flow/power_sources.py`) whenever the outline or the grid changes.

## Building and testing

The test command is

    make ci

It checks that the generated test cases are current, runs the reference model's unit tests,
runs the sign-off command's lock, design, bench, coverage and mutant checks, and runs the flow
through placement with the floorplan check, the early sign-off and the equivalence check. It
takes about 15 minutes on 4 cores. `make signoff` rebuilds the layout to GDS and runs the
full sign-off and the own checks.

Other targets: `make cases` regenerates `tests/cases` from the model, `make synth`,
`make floorplan` and `make place` run the flow stage by stage into `build/`, `make handoff`
writes the hand-off views, `make eco-rtl` applies the ECO patch to a copy of the RTL, and
`make eco-gds` and `make eco-signoff` build and sign off the ECO revision on the routed base.
`make signoff` runs both revisions' sign-off and the own checks.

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
