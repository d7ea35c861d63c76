# Frangipani-PMU

Frangipani-PMU is the interference-attribution performance monitor of an automotive multicore
SoC. It takes eight 40-bit attribution records a cycle from the interconnect's queue points,
adds each record's stall cycles to a counter entry chosen by victim, blocker and queue class,
bins episode durations into a histogram per victim, and sends an overflow event to the
bandwidth regulator when an armed count wraps. Software preloads, reads and clears the counters
over a 64-bit configuration link. The block is implemented flat in ASAP7 at 850 MHz (SS,
0.63 V, 100 C) with 16 `fakeram_256x64` and 4 `fakeram7_256x32` macros, full scan and clock
gating. A 1 GHz speed grade of the base revision (level `frangipani_pmu_1ghz`) has the same
function, ports, pins, SRAMs and die, and is synthesized from the same RTL. It carries spare
cells for a metal-only ECO.

![Routed layout by unit](doc/layout.png)

The picture shows the base revision's routed layout of release 1.2, which has release 1.0's
cells and wires up to M7 (run `route4`) with the repaired M8 grid, with the placed cells and
SRAMs coloured by unit (`make picture`). Gates that synthesis named by number take the unit of
most of their neighbours and are drawn lighter; repair and clock buffers stay grey.
`doc/layout_clock.png` shows the same layout with only its clock wires, `doc/layout_grid.png`
its M8 straps, and `doc/layout_eco.png` the ECO revision by unit, its patch in black.
`doc/layout_speed_grade.png` shows the speed grade's layout by unit, its spare cells marked.

## Release 1.3

Release 1.3 rebuilds the 1 GHz speed grade from `rtl/`, the RTL of both 850 MHz revisions,
with the released `COALESCE_ENTRIES` of 6, so both speed grades of the block come from one
RTL. The speed grade's own bank engine, configuration unit, histogram and event queue left the
tree (`speed_grade/README.rst` says how release 1.2's speed grade is built from its commit).
The flow keeps the steps the speed grade needed, with settings read again from this netlist
(`runs/speed_grade_recovery.rst`): the SRAM write-data hold on the short legs, the SRAM clocks
at the flops' mean arrival and the regional M8 grid. Two new steps take setup slack back into
slower cells: power recovery on global routes and a threshold voltage swap on the routed
design (`flow/vt_recovery.tcl`).

The layout has 1,168 spare cells (1.9%), placed after global placement and before the scan
stitch (`flow/spare_cells.tcl`): 29 clusters at a regular pitch over the strip and the
channels, 9 among the event FIFOs, and one beside the event arbiter with twice the larger of
the 850 MHz and 1 GHz ECO patches' count of each gate function, 16 scan flops, buffers and
delay cells. Spare gates are tied and `dont_touch`. The 45 spare flops are on leaves of the
ungated `clk` tree and in the scan chains. `make speed-grade-spare-report` writes
`runs/spare_cells.txt` with each flop's leaf and chain. `make speed-grade-spare-trial` maps the
critical-first patch, synthesized against the routed arrivals at 1 GHz, onto the spares and
times it: 192 of 194 gates find a spare, TT and FF are met, and SS misses by 203 ps on
estimated wires, by 98 ps even with SLVT spares of double strength (`runs/spare_trial.txt`).

Against release 1.2's speed grade, both from sign-off (`sg-5` and `sgr-2`, the layout of
release 1.3):

| Figure | Release 1.2 | Release 1.3 |
|---|---|---|
| Cells after synthesis | 55,039 | 50,376 |
| Cells placed and routed | 65,148 | 60,331 and 1,168 spares |
| Standard-cell area | 9,544 um2 | 9,182 um2 (spares 116 um2) |
| Leakage, switching, total power (TT, workload) | 2.600, 6.217, 160.34 mW | 2.599, 6.154, 160.23 mW |
| Setup at SS, hold at FF | +63.4 ps, +7.8 ps | +0.6 ps, +0.2 ps |
| SLVT share | 1.0% | 1.3% |
| Mutants caught | 26 of 30 (own RTL) | 28 of 30 (`rtl/`) |

The own RTL had bought 21.6 ps of setup (sign-off against sign-off, `sgr-1`). Release 1.3
spends the setup slack on leakage, because the released RTL closes at 1 GHz with more LVT and
SLVT cells, and leakage is mostly the SRAMs', so the gain is 0.03%.

Release 1.3 is commit `823f43c`. `make release` ran from a clean clone with an empty build
folder in 52 minutes (`runs/release-1.3.rst`). Both 850 MHz revisions came out as release 1.0's
routed DEF files and release 1.2's repaired ones (SHA-256 sums), the speed grade as run
`sgr-2`'s layout, and all three levels ended `SIGNOFF PASS` with `--release`. Every other step
passed: the ECO revision's metal-only check, the own checks and routed equivalence checks of all
three levels, the spare record, the renewed hand-off views with `check-handoff`, the path
excerpts, the interface tables and the pictures. The later commits add the recovery record,
the run table rows, the integration notes' text and this README, and change no build input.

Closed in release 1.3: the speed grade from `rtl/` with every locked limit met, the spare set
with its record, the trial of the patch on it, design review SR-1 to SR-5
(`doc/design_review.rst`), three further DRC draws of the speed grade (clean, 197 of 462
windows), renewed hand-off views and interface tables, and the sums of release 1.2's layouts
(`runs/release-1.2_layouts.sha256`), which the release checks for the 850 MHz revisions.

Open in release 1.3:

- The critical-first patch misses 1 GHz at SS on the spares (-203 ps with estimated wires) and
  even as new cells where its logic is (-129 ps), so a metal-only ECO of the speed grade needs
  a patch of another structure. The trial did not route or extract the patch, and its patch
  netlist changes function mix with its budgets.
- The speed grade's setup (+0.6 ps) and hold (+0.2 ps, from `scan_in[2]` to a scan flop's SI
  in `func`) are thin. Flat timing at the top can read a block's hold a few ps worse than its
  own views, so the top should time the block's scan inputs flat.
- The leakage gain is within 0.03%, and the threshold voltage swap margin (10 ps) was chosen
  from cell leakage summed from the Liberty tables, not from sign-off runs.
- Of the speed grade's 1,024 bank SRAM `wd_in` pins, 14 carry a hold buffer and 17 a setup
  buffer after the multiplexer (release 1.2: 2 and 7).
- Two of the speed grade's 30 mutants survive, the base's two (`tb/README.rst`).
- DRC is sampled: 265 of 462 windows of the speed grade were never drawn
  (`runs/speed_grade_drc_windows.txt`), and 266 of the 850 MHz revisions'.
- The 850 MHz ECO patch is 182 gates, the long case takes 15 to 21 s of the bench's 40 s, the
  equivalence proofs run with registers free, the drop, power and SRAM timing are estimates,
  and the content records cover only the files each rule names, as in release 1.2.

## Release 1.2

Release 1.2 repairs the M8 grid of both 850 MHz revisions and closes the speed grade's one
open sign-off item. Release 1.0's layouts held 894 um of VDD and 998 um of VSS on M8 against
about 12,700 um each planned, because the strap offset put every strap beside a rail of the
other net, where pdngen dropped it. The build still makes release 1.0's routed layouts and
checks their DEF files against release 1.0's SHA-256 sums, and a metal-only stage
(`flow/grid_repair.tcl`, `make grid`) then adds M8 straps by region and their cuts to M9:
0.24 um straps every 1.62 um on rails of their own net in the strip south of the SRAMs and in
the five channels, and over each SRAM above every second M4 pin of its net, about 25,500 um of
each net (`runs/grid_repair.rst`). Sign-off's `[frozen]` check holds the cells, clock tree,
pins and every layer up to V7 to release 1.0's DEF, on the base in its own sign-off and on the
ECO revision with `make eco-metal-frozen`. The worst drop over five bump offsets fell from
2.53% to 1.46%. The speed grade takes the same stage with its own strap settings (worst drop
1.30% to 1.24%), and a new test case, `hist_drops_carry`, drives a status counter across its
carry into bit 18, which brings the speed grade's mutant check to 26 of 30.

Release 1.2 is commit `7e04106`. `make release` ran from a clean clone with an empty build
folder in 65 minutes (`runs/release-1.2.rst`). Both 850 MHz revisions came out as
release 1.0's routed DEF files before the grid stage (SHA-256 sums), and all three levels, the
speed grade included, ended `SIGNOFF PASS` with `--release`. Every other step passed: the
ECO revision's metal-only check against its own release 1.0 DEF, the own checks and
equivalence checks of all three levels (the netlists are unchanged, and were proved again),
the renewed hand-off views with `check-handoff`, the path excerpts, the interface tables and
the pictures. The later commits add records, the speed grade's DRC draws and this README, and
change no build input.

Closed in release 1.2: the M8 grid of both 850 MHz revisions as a metal-only change, with its
candidates compared by M8 length per region, drop at five bump offsets and DRC markers per
micron (design review GR-1 to GR-3), the recorded full sign-off of both revisions on it (run
`repair-1`), three further DRC draws of each, renewed hand-off views, path excerpts and
interface tables, and the speed grade's mutant item, so that `signoff/pending` holds no row.
The floorplan document, the integration notes and the grid records describe the grid that the
DEF files hold.

Open in release 1.2:

- Four of the speed grade's 30 mutants survive (`tb/README.rst`): a FIFO count bit that the
  bank's credits make unreachable, the histogram sum's carry at bit 20, which needs a bin of
  2^21 ends (about a million cycles of its own), a clock gate's inverted clock that a
  zero-delay simulation cannot see, and a reset write's address bit whose equivalence proof did
  not finish. Two survive on the 850 MHz revisions, as in release 1.0.
- `hist_drops_carry` is long: 1,049,451 cycles and a 44 MB stimulus, committed compressed
  (2.7 MB) and unpacked by `make unpack-cases`, about 15 to 21 s of the bench's 40 s, and about
  8 minutes of gate-level simulation in a full sign-off. Release 1.2 itself was built with the
  plain file committed; the compressed one unpacks to the same bytes.
- The strap rules came from the DRC draws (notches at SRAM edges, then a pad end left sticking
  out of a strap end), and DRC is sampled: four draws covered 196 of the base's 462 windows,
  and 266 were never checked (`runs/grid_drc_windows.txt`); the speed grade's four covered 202
  (`runs/speed_grade_drc_windows.txt`).
- The speed grade's hold is +7.8 ps at FF. Flat timing at the top can read a block's hold a
  few ps worse than its own views, so the top should time the block's inputs flat.
- Of the 1,024 bank SRAM `wd_in` pins of the speed grade, 2 still carry a hold buffer and 7 a
  setup buffer after the multiplexer (`runs/merge_loop.rst`).
- The equivalence proofs run with registers free, not paired one to one, because synthesis
  drops an unread register bit of the released port unit.
- The drop and power figures rest on the SRAMs' Liberty power and the locked 4 mW and 2 mW a
  macro, so they are estimates, and offsets between the five solved were not analysed.
- The content records of the stages cover the files that each rule names, not the kit's files
  or `tools/tools.mk`.

## Release 1.1

Release 1.1 adds the 1 GHz speed grade. It is the base revision's function at 1,000 ps at SS
with release 1.0's ports, pin file, 20 SRAMs and die. Its RTL replaces the bank engine, the
configuration unit, the histogram and the event queue by files of its own
(`speed_grade/rtl/`) with prefix adders and incrementers and late selects, chosen from route4
timed at 1 GHz (`runs/speed_grade_triage.rst`). The 850 MHz RTL is unchanged, and the 850 MHz
revisions still rebuild to release 1.0's DEF files. The speed grade's grid puts its M8
straps on rails of their own net (`runs/speed_grade_grid.rst`), its SRAM write-data hold is
met ahead of the write-data multiplexer and its early SRAM clocks are delayed to the flops'
mean arrival.

Release 1.1 is commit `c29c2c7`. `make release` ran from a clean clone with an empty build
folder in 65 minutes (`runs/release-1.1.rst`). The base and ECO revisions came out as release
1.0's DEF files (SHA-256 sums) and ended `SIGNOFF PASS` with `--release`, as before. The speed
grade came out as the layout of its recorded sign-off run `sg-4`, and its `--release` run
ended `SIGNOFF FAIL` on the mutant bar alone (25 of 30 caught, at least 85% asked), with every
other check passed. Every other step of the release passed, the own checks and equivalence
checks of all three levels included. The speed grade's figures below are from `sg-4` and equal
those of the release run.

Closed in release 1.1: the speed grade's RTL (the locked testbench passes at 1.0 ns on the RTL
and on gate level, and its routed netlist is proved equal both to its own RTL and to the
released RTL), layout, hand-off views with `check-handoff`, the pin file of release 1.0 (own
check `same_pins`), the interface timing at both budget splits (`doc/integration.rst`), and
every sign-off check of the speed grade but one. The stages of the flow are now redone when
the content of an input changes, not its date (`flow/stage_inputs.py`).

Open in release 1.1:

- The speed grade's mutants (closed in release 1.2): 25 of 30 caught, under the bar of 85%, so
  its sign-off ends `SIGNOFF OPEN` and `signoff/pending` lists the item. Three survivors sit in the speed
  grade's new logic: a FIFO count bit that only a push into a full FIFO could set, which the
  bank's credits forbid, a histogram sum carry past bit 16 and a configuration counter's
  carry into its upper half, which the locked cases never reach. The testbench and cases are
  locked for this level, so no test was added.
- The speed grade's hold is +4.5 ps at FF, from `scan_in[1]` to a scan flop's SI in `func`.
  Flat timing at the top can read a block's hold a few ps worse than the block's own views,
  so the top should time this input flat.
- Of the 1,024 bank SRAM `wd_in` pins, 2 still carry a hold buffer and 7 a setup buffer after
  the multiplexer (`runs/merge_loop.rst`).
- The equivalence proofs run with registers free, not paired one to one, because synthesis
  drops an unread register bit of the released port unit.
- The 850 MHz revisions keep release 1.0's grid, whose M8 straps are mostly off their rails
  (894 um of VDD M8 of about 12,700 planned); their drop figures were measured on it (closed
  in release 1.2).
- The content records of the stages cover the files that each rule names, not the kit's
  files or `tools/tools.mk`.
- The speed grade's DRC is sampled like the other revisions': four draws covered 202 of the
  462 windows, and 260 were never checked (`runs/speed_grade_drc_windows.txt`). Its drop and
  SRAM timing are estimates on the same grounds as release 1.0's, and its drop was solved at
  five bump origins only (worst 1.30%).
- The interface timing tables of the speed grade carry the approximations of release 1.0's.

## Release 1.0

Release 1.0 is commit `f06999b`. `make release` ran from a clean clone with an empty build
folder: both layouts, `signoff run --release` on both configurations, the own checks, both
equivalence checks, both hand-off targets and the path excerpts. Both sign-off runs ended
`SIGNOFF PASS` with the release bars, and every step passed (`runs/release-1.0.rst`). The
layouts are the same DEF files as runs `route4` and `eco-route4`.

Closed in release 1.0: specification, model, RTL (frozen at commit `90c9911`), testbench, the
base revision's layout with scan, clock trees, routing, fill and GDS, and the ECO revision
(critical-first event arbitration, `eco/README.rst`) as a scripted stage on the base's routed
database, each signed off in both modes at every corner. The hand-off views of both revisions
(GDS, netlist, LEF, pin file, a timing view and SPEF per corner, self-contained SDCs of both
modes) are checked against the RTL top and each other (`doc/integration.rst`). `signoff/pending`
holds no row.

Open in release 1.0 are the known weaknesses below; none of them is a failed check.

- The ECO's layout patch is 182 gates where the requirements expect about 100. The RTL patch
  synthesizes to about 90 gates on its own, but placed in front of the routed arbiter it missed
  `ev_data` by 137 ps, so the layout patch adds a second arbiter instead (`runs/eco.rst`).
- The DRC deck runs on 93 of the die's 462 windows a draw. Five draws of each revision passed
  and together covered 212 (base) and 216 (ECO) windows; 250 and 246 windows, mostly over the
  SRAMs and at the die's ends, were never checked (`runs/drc_windows.rst`).
- The drop and power figures rest on the SRAMs' Liberty power and the locked 4 mW and 2 mW a
  macro, and the SRAM timing on typical-only views, so they are estimates. The drop also rests
  on the SoC's bumps landing on the block's M9 straps at a 20 um pitch with 10 um pads. Bump
  column offsets of 10.368 to 19.818 um were analysed at five points on the base and three on
  the ECO revision (worst 2.53% VDD, 2.17% VSS), not in between (`runs/bump_range.rst`).
- The interface timing table of the integration notes is read from the timing views at one
  operating point (20 ps slew, 3.1 fF), counts from the views' mean tree delay (247 ps on
  `clk`, against 256 ps measured) and leaves out clock uncertainty. The timing views leave out
  the exceptions on the crossings, so they may be tighter than the block.
- The hand-off SDCs are compared with the project's constraints at the slow corner only. Their
  reference pins are the block's own instance names, which a flat top must prefix.
- The merge loop's history starts at route4's own placement: place-1's RTL is in no commit and
  could not be rebuilt. The global route stage of that history was timed by the router.
- Two of 30 mutants survive, and no legal test reaches them (`tb/README.rst`).
- The make rules rebuild a stage when its inputs' dates change, not their content (closed in
  release 1.1).

## Targets and results

The 850 MHz figures are from release 1.2's sign-off runs (`runs/release-1.2.rst`, commit
`7e04106`), which equal those of run `repair-1`, unless the Run column names another run.
Release 1.3 (`runs/release-1.3.rst`, commit `823f43c`) rebuilt both revisions to the same DEF
files and its sign-off runs gave the same figures. The base revision's rows are its run
`release-1.2`; rows marked ECO are the ECO revision's. The last column holds the speed grade's
figures from its run `sgr-2` (commit `085a73e`), which release 1.3's run equals, against the locked
limits of `frangipani_pmu_1ghz` (1.0 ns, the same outline, SRAM power scaled to 1 GHz), with
its own checks from the same run.

| Target | Limit | Measured | Run | State | Speed grade |
|---|---|---|---|---|---|
| Sustained throughput | 8,000 records per 1,000 cycles | 8,000 | `release-1.2` bench `workload` | met | 8,000 |
| Record to event latency | at most 10 cycles | 9 | `release-1.2` bench `latency` | met | 9 |
| Main clock `clk`, setup | 1.176 ns at SS | +58.4 ps | `release-1.2` | met | +0.6 ps at 1.0 ns |
| Hold at SS, TT and FF | 8 ps uncertainty | +15.5 ps worst (FF) | `release-1.2` | met | +0.2 ps worst (FF) |
| Shift mode | 10 ns | setup +7.39 ns, hold +15.5 ps | `release-1.2` | met | setup +7.46 ns, hold +0.2 ps |
| Port skew | 5% of the period | 33 ps (`clk`, limit 59 ps) | `release-1.2` | met | 24.1 ps (limit 50 ps) |
| Cell count | about 50,000 | 48,541 after synthesis, 58,246 placed | `release-1.2` | met (6 entries) | 50,376 after synthesis, 61,499 placed (1,168 spares) |
| SLVT share | at most 32% | 4.2% | own check `slvt_share`, `release-1.2` | met | 1.3% |
| Utilization | 52% starting | 52.3% at placement (own check), 53.3% routed, of a 318 by 127 um core | `release-1.2` | met | 53.0% at placement (own check), 54.2% routed, spares included, same core |
| Die area | at most 42,700 um2 | 42,463 um2 | `release-1.2` | met | 42,463 um2 |
| Routing | M1 to M7, M8 and M9 for power | 0 router violations, 0 opens, 0 shorts; M8 25,555 um VDD, 25,492 um VSS | `release-1.2`, `runs/grid_repair.rst` | met | 0 router violations, 0 opens, 0 shorts; M8 62,932 and 63,206 um |
| Static IR drop | at most 3% per rail | 1.46% VDD, 1.26% VSS; 1.46% worst over five bump offsets | `release-1.2`, `repair-1` | met (estimate) | 1.24% VDD; 1.24% worst over five |
| Metal-only grid repair | cells, clock tree, pins and M1 to V7 as released | `frozen` 22 of 22 items on the base and on the ECO revision | `release-1.2`, `make eco-metal-frozen` | met | 22 of 22 against its routed layout |
| DRC | no rule beyond a stock block's | 0 markers beyond them in each of 4 draws, 196 of 462 windows | `release-1.2`, `runs/grid_drc_windows.txt` | met on the windows drawn | 0 beyond them in each of 4 draws, 197 of 462 windows |
| Crossings, LVS, equivalence, gate simulation | as locked | pass | `release-1.2` | met | pass |
| Coverage, mutants | 90% lines and branches; mutants 26 of 30 | 99.7% lines, 99.2% branches, mutants 28 of 30 | `release-1.2` | met | 99.7% lines, 99.2% branches, mutants 28 of 30 |
| Power at the workload | reported | 136.6 mW (TT) | `release-1.2` | recorded | 160.2 mW (TT), leakage 2.599 mW |
| ECO: event order | matches the changed reference model | 12 of 12 runs | ECO `release-1.2` bench | met | not applicable |
| ECO: cells added or moved | at most 300 | 189 added, 0 moved | ECO `release-1.2` | met | not applicable |
| ECO: flops added | at most 6 | 4 | ECO `release-1.2` | met | not applicable |
| ECO: gates | about 100 | 182 patch gates and 3 inverters | ECO `release-1.0` (`eco_patch.rpt`) | larger than asked | not applicable |
| ECO: setup, hold, drop | as the base | +58.4 ps SS, +15.5 ps FF, 1.46% | ECO `release-1.2` | met | not applicable |

No target of the table is missed. The thin setup and hold of the speed grade, the spare trial's
miss at SS and the other open items are listed under release 1.3 above.

The block is placed so that a column of the SoC's supply bumps lies 10.368 to 19.818 um east
of its west edge, modulo 20 um (15.066 um in the sign-off runs); `doc/integration.rst` gives
the conditions of integration, the pin order and the interface timing.

## Building and testing

The test command is

    make ci

It checks that the generated test cases are current, runs the reference model's unit tests,
runs the sign-off command's lock, design, bench, coverage and mutant checks on the base
revision and on the speed grade, tests the records that decide when a stage is redone, and
runs the flow through placement with the floorplan check, the early sign-off and the
equivalence check. It took 13 minutes in a clean clone with an empty HOME at commit
`5308c54` (6 of 6 passed).

`make release` runs the whole release from a clean clone with an empty build folder, all three
levels with their sign-off runs side by side, and writes `runs/release-1.3.rst`. `make signoff`
rebuilds the layout to GDS and runs both 850 MHz revisions' sign-off, the own checks and the
routed equivalence checks, and `make speed-grade-signoff` does the same for the speed grade.
Other targets:

| Target | Does |
|---|---|
| `make cases` | regenerates `tests/cases` from the model |
| `make unpack-cases` | writes the plain stimulus of each compressed case, which the testbench reads; run it before a bare `signoff run` in a fresh clone |
| `make sim TEST=NAME` | runs one testbench case on the RTL in the simulator |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `finish`, `grid`, `gds` | the flow stage by stage into `build/`; `grid` adds the M8 straps to the routed layout |
| `make eco-rtl`, `eco-gds`, `eco-signoff` | the ECO revision on the routed base, with its own M8 straps |
| `make eco-metal-frozen` | the ECO revision's grid repair against its own release 1.0 DEF |
| `make handoff`, `eco-handoff` | each revision's hand-off views, then `check-handoff` |
| `make interface-timing` | the interface timing tables of the integration notes |
| `make paths`, `eco-paths`, `loops`, `eco-loops` | worst paths and loop timing with sign-off's parasitics |
| `make bump-range` | the drop at other bump column offsets |
| `make drc-draws`, `drc-windows` | further DRC draws and the windows they covered |
| `make picture`, `eco-picture` | the layout pictures in `doc/`, the M8 straps among them |
| `make speed-grade-TARGET` | any target above for the 1 GHz speed grade, in `build/speed_grade` (`speed-grade-gds`, `speed-grade-signoff`, `speed-grade-handoff`, `speed-grade-paths`, `speed-grade-loops`) |
| `make speed-grade-triage` | route4 timed at 1 GHz, every endpoint under +200 ps by loop |
| `make speed-grade-spare-report` | the spare record `runs/spare_cells.txt`, and its check on three spoiled netlists |
| `make speed-grade-spare-trial` | the critical-first patch mapped onto the speed grade's spares and timed at SS, TT and FF |
| `make speed-grade-sram-write-legs` | hold into the SRAMs' write data by start register, and the cells that drive `wd_in` |
| `make speed-grade-interface-timing`, `speed-grade-picture`, `speed-grade-drc-draws`, `speed-grade-bump-range` | the speed grade's tables, picture, DRC draws and bump origins |
| `make check-stage-inputs` | the test of the records that decide when a stage is redone |

The project needs the installed sign-off command `signoff` (the project's sign-off), the
OpenROAD flow scripts' ASAP7 platform under `$FLOW_HOME`, OpenROAD, KLayout's Python module,
Verilator, Python 3 with pytest, and the synthesis, layout, simulation and equivalence tools
listed with their versions and steps in `tools/README.rst`.

## Repository

| Path | Contents |
|---|---|
| `doc/` | specification (the plan), interface, design review, floorplan, integration notes |
| `rtl/` | SystemVerilog, one module per file |
| `speed_grade/` | the 1 GHz speed grade's file list and release 1.0's pin file |
| `model/` | cycle-accurate reference model and the case generator |
| `tests/cases/` | generated stimulus and expected traces |
| `tests/checks/` | own checks of what sign-off does not measure |
| `tb/` | self-checking testbench and simulation models of the kit cells |
| `constraints/` | SDC of the `func` and `shift` modes, and `func` of the speed grade |
| `eco/` | the ECO revision's RTL patch and layout patch module |
| `flow/` | floorplan generator, layout scripts and analysis scripts |
| `tools/` | tool scripts and command lines |
| `signoff/` | sign-off configuration, locked limits and open items |
| `runs/` | table of runs, run records and the release record |
