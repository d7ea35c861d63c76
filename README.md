# Frangipani-PMU

Frangipani-PMU is the interference-attribution performance monitor of an automotive multicore
SoC. It counts the stall cycles of eight attribution records a cycle by victim, blocker and
queue class, keeps a histogram of episode durations per victim, and sends an overflow event to
the bandwidth regulator when an armed count wraps. Software reaches the counters over a 64-bit
configuration link.

The block is implemented flat in ASAP7 at 850 MHz at the slow corner (SS, 0.63 V, 100 C). It
has about 50,000 cells and 20 SRAM macros (16 `fakeram_256x64`, 4 `fakeram7_256x32`), full scan
and clock gating. Four levels are built from the RTL in `rtl/`:

- `frangipani_pmu`, the base revision at 850 MHz.
- `frangipani_pmu_eco`, the ECO revision, which serves critical events first at the event
  queue. It is a scripted stage on the base's routed layout that adds cells and moves none.
- `frangipani_pmu_1ghz`, the 1 GHz speed grade. It has the base's function, pins, SRAMs and
  die, and carries spare cells for a metal-only ECO.
- `frangipani_pmu_1ghz_eco`, the speed grade's critical-first ECO revision, metal-only on
  the speed grade's spare cells.

![Base revision, placed cells and SRAMs by unit](doc/layout.png)

## Targets and results

Setup is at SS and hold at the worst corner (FF). Each column's figures come from the sign-off
run and commit in its last row. The 850 MHz layouts equal releases 1.2's and 1.3's, and the
1 GHz layouts equal runs `sgb-1` and `sge-1`.

| Figure | Target | `frangipani_pmu` | `frangipani_pmu_eco` | `frangipani_pmu_1ghz` | `frangipani_pmu_1ghz_eco` |
|---|---|---|---|---|---|
| Sign-off verdict | `SIGNOFF PASS` with `--release` | `SIGNOFF PASS` | `SIGNOFF PASS` | `SIGNOFF PASS` | `SIGNOFF PASS` |
| Setup slack, `clk` | at least 0 at 1.176 ns (850 MHz) or 1.0 ns (1 GHz) | +58.4 ps | +58.4 ps | +44.5 ps | +44.5 ps (patch +52.6 ps) |
| Hold slack | at least 0 with 8 ps uncertainty | +15.5 ps | +15.5 ps | +2.9 ps | +2.8 ps |
| Cells after synthesis | about 50,000 | 48,541 | 48,904 | 50,376 | 49,748 (ECO RTL whole, the reference) |
| Cells placed | reported | 58,246 | 58,435 | 62,152, of which 1,233 spares | 62,152, 211 spares taken up |
| Standard-cell area | reported | 8,822.8 um2 | 8,841 um2 | 9,212.7 um2 | 9,212.7 um2 |
| Utilization of the 40,520 um2 core, routed | reported (45 to 60% at placement) | 53.3% | 53.4% | 54.3% | 54.3% |
| Total power at the workload, TT | reported | 136.6 mW | 136.6 mW | 160.5 mW | 160.5 mW |
| Leakage, TT | reported | 2.617 mW | 2.618 mW | 2.670 mW | 2.671 mW |
| Static IR drop, worst rail | at most 3% | 1.46% | 1.46% | 1.24% | 1.24% |
| ECO cells added and moved, with spares taken up | at most 300 | – | 189 | – | 215 (207 gates, 4 flops, 4 ties) |
| ECO flops added, with spare flops taken up | at most 6 | – | 4 | – | 4 |
| Throughput, bench `workload` | at least 8,000 records per 1,000 cycles | 8,000 | 8,000 | 8,000 | 8,000 |
| Record to event latency, bench `latency` | at most 10 cycles | 9 | 9 | 9 | 9 |
| Run, commit | | `release-1.4`, `051bd66` | `release-1.4`, `051bd66` | `release-1.4`, `051bd66` | `release-1.4`, `051bd66` |

Drop and power rest on the SRAMs' Liberty power and the locked macro power, so they are
estimates; *Integration notes*, section "Placement and supply", gives the bumps assumed.

## Closed and open

Closed:

- All four levels ended `SIGNOFF PASS` with `--release` in release 1.4 (`051bd66`, 97 minutes),
  and every other release step passed: own checks, equivalence, the layout sums of the
  850 MHz revisions, hand-off views and path excerpts.
- The speed grade's base was rebuilt for the critical-first ECO, without the leakage steps
  and with a tighter flow target on the event arbiter's cone, and its ECO revision was made
  as a metal-only change on the spares. Both closed at their targets (runs `sgb-1` and `sge-1`),
  with their routed netlists proved equal to their RTL and the spare use counted against the
  base's spare table (*Critical-first ECO of the speed grade* in `runs/`).

Open:

- On the speed grade, 2 of the 1,024 bank SRAM `wd_in` pins carry a hold buffer and 41 a
  setup buffer or inverter after the write-data multiplexer (run `sgb-1`).
- Two of 30 mutants survive on each released level, and no legal test reaches them.
- DRC is sampled. Of the 462 windows, 264 of the speed grade's, 263 of its ECO revision's
  (one over the patch) and 266 of the 850 MHz revisions' were never drawn.
- The 850 MHz ECO patch is 182 gates where about 100 were asked for.
- The case `hist_drops_carry` takes 15 to 21 s of the bench's 40 s.
- The equivalence proofs run with registers free, not paired one to one. The SRAM timing
  rests on typical-only views. Content records cover only the files each rule names.
- The speed grade's hold is +2.9 ps on the base and +2.8 ps on its ECO revision, on the
  scan inputs' path to SI in `func`.
- The speed grade's leakage (2.670 mW) is 2.7% above release 1.3's, because the leakage
  steps were taken out for the ECO; release 1.3's target of less leakage is withdrawn.
- The speed grade's patch is 211 cells against about 100. The spare trial on a placed copy
  read 58 ps short where the routed base closed, and its wire estimate is within about
  35 ps of extraction. Sign-off's figures cannot count spares taken up, so the own check
  `spare_use` does.

## Building, testing and sign-off

`build/` is ignored by git and should be a symbolic link to a folder outside the clone,
because a full sign-off run writes about 10 GB. The speed grade builds in `build/speed_grade`.

The test command is

    make ci

It checks the generated test cases and the reference model, runs sign-off's function checks
on the base and the speed grade, tests the stage records, and runs the flow through placement
with the floorplan check, early sign-off and equivalence, and the speed grade ECO level's
early sign-off on the speed grade's placement.

| Target | Does |
|---|---|
| `make synth` | synthesis of the base revision |
| `make gds` | the base layout to GDS through every stage, `grid` (the M8 straps on the routed layout) last |
| `make eco-gds` | the ECO revision on the routed base, to GDS |
| `make speed-grade-gds` | the speed grade to GDS (`make speed-grade-TARGET` runs any base target for it) |
| `make speed-grade-eco-gds` | the speed grade's ECO revision, metal-only on its routed base's spares |
| `make speed-grade-eco-signoff` | its sign-off; `speed-grade-eco-equivalence` and `speed-grade-eco-own-checks` add the proof and own checks |
| `make signoff` | the base's sign-off, own checks and routed equivalence, then the ECO revision's sign-off and own checks |
| `make eco-signoff` | the ECO revision's routed equivalence and sign-off |
| `make own-checks` | own checks, each also on a spoiled copy that must fail |
| `make equivalence-routed` | the routed netlist proved equal to the RTL |
| `make function` | sign-off's lock, design, bench, coverage and mutant checks on the RTL |
| `make release` | every level from a clean clone with an empty build folder, and its record |
| `make ci` | the test command above |

Sign-off is the installed `signoff` command, which the project needs and does not contain.
`signoff/` holds each level's configuration and locked limits. A level is signed off only when
its run ends `SIGNOFF PASS`. The build also needs the ASAP7 platform of the OpenROAD flow scripts
under `$FLOW_HOME`, OpenROAD, KLayout's Python module, Python 3 with pytest, and the tools that
[*Tools*](tools/README.rst) lists in `tools/` with their versions and the step each one runs.

## Records and documents

The run table and the list of run records are in [*Runs*](runs/README.rst). Each release has its
record in `runs/`, written by `make release`, and the speed grade's ECO is described in
[*Critical-first ECO of the speed grade*](runs/speed_grade_eco.rst).

The documents are the specification [*Frangipani-PMU*](doc/specification.rst),
[*Frangipani-PMU interface*](doc/interface.rst), [*Floorplan*](doc/floorplan.rst),
[*Integration notes*](doc/integration.rst) and [*Design review*](doc/design_review.rst).

The ECO revision is described in [*ECO revision*](eco/README.rst), the speed grade in
[*The 1 GHz speed grade*](speed_grade/README.rst), the testbench in
[*Top-level testbench*](tb/README.rst) and the own checks in
[*Own checks*](tests/checks/README.rst).
