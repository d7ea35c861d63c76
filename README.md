# Frangipani-PMU

Frangipani-PMU is the interference-attribution performance monitor of an automotive multicore
SoC. It counts the stall cycles of eight attribution records a cycle by victim, blocker and
queue class, keeps a histogram of episode durations per victim, and sends an overflow event to
the bandwidth regulator when an armed count wraps. Software reaches the counters over a 64-bit
configuration link.

The block is implemented flat in ASAP7 at 850 MHz at the slow corner (SS, 0.63 V, 100 C). It
has about 50,000 cells and 20 SRAM macros (16 `fakeram_256x64`, 4 `fakeram7_256x32`), full scan
and clock gating. Eight levels are built from the RTL in `rtl/`:

- `frangipani_pmu` (base) and `frangipani_pmu_eco` (ECO), which serves critical events first,
  a bank's critical events ahead of its own normal ones too. The ECO is a scripted stage on
  the base's routed layout that adds cells and moves none.
- `frangipani_pmu_1ghz` (1 GHz) and `frangipani_pmu_1ghz_eco`, the speed grade with the base's
  die, and its critical-first ECO made metal-only on the speed grade's spare cells.
- `frangipani_pmu_compact` (compact) and `frangipani_pmu_compact_eco`, in a derivative's slot
  of at most 35,000 um2, with the floorplan derived again.
- `frangipani_pmu_sram32` (sram32) and `frangipani_pmu_sram32_eco`, in the released slot with
  each counter memory built from two `fakeram7_256x32` (36 macros of one kind).

![Base revision, placed cells and SRAMs by unit](doc/layout.png)

## Targets and results

Setup is at SS and hold at the worst corner (FF). Each column's figures come from the run and
commit in its last row: release 1.7 for the three base revisions, and single sign-off runs
with `--record` (not `--release`) for the four ECO revisions and the speed grade base, which
changed after it.

| Figure | Target | base | ECO | 1 GHz | 1 GHz ECO | compact | compact ECO | sram32 | sram32 ECO |
|---|---|---|---|---|---|---|---|---|---|
| Sign-off verdict | `SIGNOFF PASS` (with `--release` in a release) | PASS | PASS | PASS | PASS | PASS | PASS | PASS | PASS |
| Die | at most 42,700 um2; compact 35,000 um2 | 42,463 um2 | 42,463 um2 | 42,463 um2 | 42,463 um2 | 34,997 um2 | 34,997 um2 | 42,463 um2 | 42,463 um2 |
| Setup slack, `clk` | at least 0 at 1.176 ns, or 1.0 ns at 1 GHz | +58.4 ps | +58.5 ps | +42.3 ps | +8.2 ps | +83.5 ps | +15.5 ps | +61.3 ps | +61.3 ps |
| Hold slack | at least 0 with 8 ps uncertainty | +15.5 ps | +15.4 ps | +16.1 ps | +16.1 ps | +10.0 ps | +10.1 ps | +17.6 ps | +17.6 ps |
| Cells after synthesis | about 50,000 | 48,541 | 48,757 | 50,376 | 49,810 | 48,541 | 48,757 | 48,453 | 48,683 |
| Cells placed | reported | 58,246 | 58,536 | 62,626 | 62,626 | 59,445 | 59,736 | 59,638 | 59,933 |
| Standard-cell area | reported | 8,823 um2 | 8,849 um2 | 9,231 um2 | 9,231 um2 | 8,945 um2 | 8,970 um2 | 8,987 um2 | 9,015 um2 |
| Utilization, routed | 45 to 60% at placement; compact reported | 53.3% | 53.4% | 54.4% | 54.4% | 65.4% | 65.4% | 53.9% | 54.0% |
| Total power at the workload, TT | reported | 136.6 mW | 136.7 mW | 160.4 mW | 160.4 mW | 136.8 mW | 136.8 mW | 176.1 mW | 176.1 mW |
| Leakage, TT | reported | 2.617 mW | 2.618 mW | 2.630 mW | 2.631 mW | 2.620 mW | 2.621 mW | 4.713 mW | 4.715 mW |
| Static IR drop, worst rail | at most 3% | 1.46% | 1.46% | 1.24% | 1.24% | 0.95% | 0.95% | 2.20% | 2.20% |
| ECO cells added and moved (spares taken up) | at most 300 | – | 290 | – | 294 | – | 291 | – | 295 |
| ECO flops added | at most 6 | – | 4 | – | 4 | – | 4 | – | 4 |
| Throughput, bench `workload` | at least 8,000 records per 1,000 cycles | 8,000 | 8,000 | 8,000 | 8,000 | 8,000 | 8,000 | 8,000 | 8,000 |
| Record to event latency | at most 10 cycles | 9 | 9 | 9 | 9 | 9 | 9 | 9 | 9 |
| Run, commit |  | `release-1.7`, `54a7bea` | `eco-2`, `3d2e392` | `sgb-2`, `3d2e392` | `sge-2`, `5682c0c` | `release-1.7`, `54a7bea` | `cpe-2`, `3d2e392` | `release-1.7`, `54a7bea` | `s32e-2`, `3d2e392` |

Drop and power rest on the SRAMs' Liberty power and the locked macro power, so they are
estimates; *Integration notes*, section "Placement and supply", gives the bumps assumed.

## Closed and open

Closed:

- The ECO revision sends a bank's critical events ahead of its normal ones, which the cases
  `critical_order` and `critical_example` check. The four ECO levels and the speed grade base,
  rebuilt with more spares beside the arbiter, end `SIGNOFF PASS`, and the own equivalence
  proofs of the ECO layouts pass ([*Critical events ahead of their bank's normal
  events*](runs/critical_order.rst)).
- All eight levels of release 1.7 (`54a7bea`, 246 minutes from a clean clone with an empty
  build folder) ended `SIGNOFF PASS` with `--release`, and every other step passed.

Open:

- Hold is +10.0 ps on the compact base and +10.1 ps on its ECO revision (a record input).
- The ECO patches are 286 gates at 850 MHz, 287 on the compact derivative, 291 on sram32 and
  286 spare gates on the speed grade, where about 100 were asked for, because each of the 16
  bank FIFOs takes its own swap. All are within the ECO's 300 cells and six flops.
- The compact derivative keeps the bump range by 0.81 um of histogram column position, sram32
  by 0.27 um of each column pair's, and their routers exceed the adjusted capacity on 2,194
  and 1,359 gcell edges, none beyond the real capacity.
- Two of 30 mutants survive each default draw, and on sram32 a third (21) that changes no
  output; the seeded draws leave five and one, three of which are test gaps (*Top-level
  testbench*, "Known weaknesses"). A merged sum of 2^14 and eight ends in one entry need
  counter accesses timed to the cycle, which no case can pin, so they stay untested.
- A critical update that waits in its bank's event slot or in a blocked entry behind normal
  events of its bank waits for them, and they leave only while no critical event is queued,
  so under a steady stream of critical events from other banks its wait has no bound.
- The ECO levels' bench leaves out `mix4` and `hist_drops_carry`, which the base levels run,
  to take the two new cases within sign-off's twelve runs.
- No release was built since: the new layouts' sums (`runs/critical_order_layouts.sha256`)
  are those of their runs' build folder.
- DRC is sampled: about 265 of 462 windows (base levels), 196 of 360 (compact) and 250 of
  462 (sram32) were never drawn in release 1.7, and the new layouts had the default draw only.
- sram32's leakage is 80% and its power 29% above the base's, most of it the 16 more macros.
- The speed grade's spare trial reads 95 ps short at SS on placement wires where the routed
  ECO closed. Sign-off cannot count spares taken up, so the own check `spare_use` does.
- `hist_drops_carry` takes 19 to 25 s of the base levels' 40 s, and on the final netlist the
  twelve runs take 437 to 516 s (release 1.7). The equivalence proofs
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
levels on their placed bases, in four lanes side by side: 867 s on a clean clone with an
empty HOME (run `ci-2`, `c373b49`, 15 cores).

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
