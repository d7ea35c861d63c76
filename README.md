# Frangipani-PMU

Frangipani-PMU is the interference-attribution performance monitor of an automotive multicore
SoC. It counts the stall cycles of eight attribution records a cycle by victim, blocker and
queue class, keeps a histogram of episode durations per victim, and sends an overflow event to
the bandwidth regulator when an armed count wraps. Software reaches the counters over a 64-bit
configuration link.

The block is implemented flat in ASAP7 at 850 MHz at the slow corner (SS, 0.63 V, 100 C). It
has about 50,000 cells and 20 SRAM macros (16 `fakeram_256x64`, 4 `fakeram7_256x32`), full scan
and clock gating. Eight levels are built from the RTL in `rtl/`:

- `frangipani_pmu` (base) and `frangipani_pmu_eco` (ECO), which serves critical events first.
  The ECO is a scripted stage on the base's routed layout that adds cells and moves none.
- `frangipani_pmu_1ghz` (1 GHz) and `frangipani_pmu_1ghz_eco`, the speed grade with the base's
  die, and its critical-first ECO made metal-only on the speed grade's spare cells.
- `frangipani_pmu_compact` (compact) and `frangipani_pmu_compact_eco`, in a derivative's slot
  of at most 35,000 um2, with the floorplan derived again.
- `frangipani_pmu_sram32` (sram32) and `frangipani_pmu_sram32_eco`, in the released slot with
  each counter memory built from two `fakeram7_256x32` (36 macros of one kind).

![Base revision, placed cells and SRAMs by unit](doc/layout.png)

## Targets and results

Setup is at SS and hold at the worst corner (FF). Each column's figures come from the run and
commit in its last row.

| Figure | Target | base | ECO | 1 GHz | 1 GHz ECO | compact | compact ECO | sram32 | sram32 ECO |
|---|---|---|---|---|---|---|---|---|---|
| Sign-off verdict | `SIGNOFF PASS` (with `--release` in a release) | PASS | PASS | PASS | PASS | PASS | PASS | PASS | PASS |
| Die | at most 42,700 um2; compact 35,000 um2 | 42,463 um2 | 42,463 um2 | 42,463 um2 | 42,463 um2 | 34,997 um2 | 34,997 um2 | 42,463 um2 | 42,463 um2 |
| Setup slack, `clk` | at least 0 at 1.176 ns, or 1.0 ns at 1 GHz | +58.4 ps | +58.4 ps | +44.5 ps | +44.5 ps | +83.5 ps | +30.8 ps | +61.3 ps | +47.8 ps |
| Hold slack | at least 0 with 8 ps uncertainty | +15.5 ps | +15.5 ps | +2.9 ps | +2.8 ps | +10.0 ps | +10.0 ps | +17.6 ps | +17.6 ps |
| Cells after synthesis | about 50,000 | 48,541 | 48,904 | 50,376 | 49,748 | 48,541 | 48,904 | 48,453 | 48,888 |
| Cells placed | reported | 58,246 | 58,435 | 62,152 | 62,152 | 59,445 | 59,635 | 59,638 | 59,828 |
| Standard-cell area | reported | 8,823 um2 | 8,841 um2 | 9,213 um2 | 9,213 um2 | 8,945 um2 | 8,963 um2 | 8,987 um2 | 9,006 um2 |
| Utilization, routed | 45 to 60% at placement; compact reported | 53.3% | 53.4% | 54.3% | 54.3% | 65.4% | 65.4% | 53.9% | 54.0% |
| Total power at the workload, TT | reported | 136.6 mW | 136.6 mW | 160.5 mW | 160.5 mW | 136.8 mW | 136.8 mW | 176.1 mW | 176.1 mW |
| Leakage, TT | reported | 2.617 mW | 2.618 mW | 2.670 mW | 2.671 mW | 2.620 mW | 2.621 mW | 4.713 mW | 4.714 mW |
| Static IR drop, worst rail | at most 3% | 1.46% | 1.46% | 1.24% | 1.24% | 0.95% | 0.95% | 2.20% | 2.20% |
| ECO cells added and moved (spares taken up) | at most 300 | – | 189 | – | 215 | – | 190 | – | 190 |
| ECO flops added | at most 6 | – | 4 | – | 4 | – | 4 | – | 4 |
| Throughput, bench `workload` | at least 8,000 records per 1,000 cycles | 8,000 | 8,000 | 8,000 | 8,000 | 8,000 | 8,000 | 8,000 | 8,000 |
| Record to event latency | at most 10 cycles | 9 | 9 | 9 | 9 | 9 | 9 | 9 | 9 |
| Run, commit | | `release-1.7`, `54a7bea` | `release-1.7`, `54a7bea` | `release-1.7`, `54a7bea` | `release-1.7`, `54a7bea` | `release-1.7`, `54a7bea` | `release-1.7`, `54a7bea` | `release-1.7`, `54a7bea` | `release-1.7`, `54a7bea` |

Drop and power rest on the SRAMs' Liberty power and the locked macro power, so they are
estimates; *Integration notes*, section "Placement and supply", gives the bumps assumed.

## Closed and open

Closed:

- All eight levels of release 1.7 (`54a7bea`, run `release-1.7`, 246 minutes from a clean
  clone with an empty build folder) ended `SIGNOFF PASS` with `--release`, and every other
  step passed, with release 1.0 to 1.6's DEF sums and release 1.6's figures.
- The twelfth bench run, `entries`, brings every bank's coalescing entries into the states
  that no case reached (all six valid, merges into entry 5, seven records in one entry, `BUSY`
  for every entry number), and sign-off's seeded mutant draws now pass on the base and sram32
  ([*Coalescing entry states*](runs/entry_states.rst)).

Open:

- Hold is +2.9 ps on the speed grade and +2.8 ps on its ECO revision (scan inputs to SI), and
  +10.0 ps on both compact levels (a record input).
- The ECO patches are 182 gates at 850 MHz and on sram32, 185 on the compact derivative and
  211 spares on the speed grade, where about 100 were asked for.
- The compact derivative keeps the bump range by 0.81 um of histogram column position, sram32
  by 0.27 um of each column pair's, and their routers exceed the adjusted capacity on 2,194
  and 1,359 gcell edges, none beyond the real capacity.
- Two of 30 mutants survive each default draw, and on sram32 a third (21) that changes no
  output; the seeded draws leave five and one, three of which are test gaps (*Top-level
  testbench*, "Known weaknesses"). A merged sum of 2^14 and eight ends in one entry need
  counter accesses timed to the cycle, which no case can pin, so they stay untested.
- The ECO revision groups banks, not events. A critical event behind normal events of its own
  bank (in the event FIFO, the event slot or a blocked entry) leaves after them, and waits
  without limit while other banks' critical events hold them back. Serving it first needs a
  larger patch at the queue and new drain rules in all 16 banks, beyond the ECO's 300 cells.
- DRC is sampled: about 265 of 462 windows (base levels), 196 of 360 (compact) and 250 of
  462 (sram32) were never drawn.
- sram32's leakage is 80% and its power 29% above the base's, most of it the 16 more macros.
- The speed grade's leakage is 2.7% above release 1.3's. Its placed-copy spare trial read 58 ps
  short where the routed base closed, and sign-off cannot count spares taken up, so the own
  check `spare_use` does.
- `hist_drops_carry` takes 19 to 25 s of the bench's 40 s, and on the final netlist the twelve
  runs take 437 to 516 s (release 1.7). The equivalence proofs
  run with registers free. The SRAM timing rests on typical-only views. Content records cover
  only the files each rule names.

## Building, testing and sign-off

`build/` is ignored by git and should be a symbolic link to a folder outside the clone,
because a full sign-off run writes about 10 GB. The speed grade builds in `build/speed_grade`,
the compact derivative in `build/compact` and sram32 in `build/sram32`.

The test command is

    make ci

It checks the generated test cases and the reference model, runs sign-off's function checks
on the base and the speed grade, tests the stage records, runs the flow through placement with
the floorplan check, early sign-off and equivalence, and runs early sign-off of the other seven
levels on their placed bases, in four lanes side by side: 692 s on a clean clone with an
empty HOME (run `ci-1.7b`, `22e182a`, 15 cores).

| Target | Does |
|---|---|
| `make gds`, `make eco-gds` | the base layout to GDS, and the ECO revision on the routed base |
| `make signoff` | the base's sign-off, own checks and routed equivalence, then the ECO revision's |
| `make speed-grade-TARGET`, `make compact-TARGET`, `make sram32-TARGET` | any base target for that level, such as `sram32-gds`, `sram32-eco-gds`, `sram32-signoff` and `sram32-eco-signoff` |
| `make speed-grade-eco-gds` | the speed grade's ECO revision, metal-only on its spares |
| `make own-checks` | own checks, each also on a spoiled copy that must fail |
| `make function` | sign-off's lock, design, bench, coverage and mutant checks on the RTL |
| `make release` | every level from a clean clone with an empty build folder, and its record |

Sign-off is the installed `signoff` command, which the project needs and does not contain.
`signoff/` holds each level's configuration and locked limits. A level is signed off only when
its run ends `SIGNOFF PASS`. The build also needs the ASAP7 platform of the OpenROAD flow scripts
under `$FLOW_HOME`, OpenROAD, KLayout's Python module, Python 3, and the tools that
[*Tools*](tools/README.rst) lists in `tools/` with their versions and the step each one runs.

## Records and documents

The run table and the list of run records are in [*Runs*](runs/README.rst), with a record of
each release. The speed grade's ECO is in [*Critical-first ECO of the speed grade*](runs/speed_grade_eco.rst)
and the derivatives in [*Compact derivative at 850 MHz*](runs/compact.rst) and
[*Derivative with 32-bit counter memories*](runs/sram32.rst).

The documents are the specification [*Frangipani-PMU*](doc/specification.rst),
[*Frangipani-PMU interface*](doc/interface.rst), [*Floorplan*](doc/floorplan.rst),
[*Integration notes*](doc/integration.rst) and [*Design review*](doc/design_review.rst), with
[*ECO revision*](eco/README.rst), [*The 1 GHz speed grade*](speed_grade/README.rst),
[*Top-level testbench*](tb/README.rst) and [*Own checks*](tests/checks/README.rst).
