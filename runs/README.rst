Runs
====

Each row is one run of the flow on the whole design. Slacks before the clock
tree are with ideal clocks and placement parasitics, setup at the slow corner
and hold at the fast one, so the hold figure only shows that hold repair is
still to come. The SRAM timing rests on their typical-only views and is an
estimate.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC count
     - Area
   * - place-1
     - placement
     - +53.8 ps
     - 0
     - -6.3 ps
     - 0.098 (global placement)
     - not routed
     - core 42,356 um2, 52.3% full
   * - place-2
     - placement
     - +7.2 ps
     - 0
     - -6.3 ps
     - 0.099 (global placement)
     - not routed
     - core 42,429 um2, 52.3% full
   * - route-1
     - detailed route (eight entries)
     - +34.9 ps (global route)
     - 0
     - +20.0 ps (global route)
     - 0 (557 edges over the reduced capacity)
     - 36 (router)
     - cells 53.8% of the core
   * - route-2
     - GDS, full sign-off (eight entries)
     - +55.6 ps
     - 0
     - +15.5 ps
     - 0 (464 edges over the reduced capacity)
     - 0 (router), 6,181 (deck, M7.W.2)
     - core 42,429 um2, 53.5% full
   * - route-3
     - GDS, full sign-off (six entries)
     - +65.8 ps
     - 0
     - +14.9 ps
     - 0 (550 edges over the reduced capacity)
     - 0 (router), 11,376 (deck, M5.W.3)
     - core 40,520 um2, 53.4% full
   * - grid-1
     - GDS; sign-off crossings and drc (``drc1``), power and ir (``ir1``, ``ir2``)
     - not kept
     - not kept
     - not kept
     - not kept
     - 11,376 (deck, M5.W.3)
     - core 40,520 um2
   * - grid-2
     - GDS, four-cut stacks; sign-off drc (``drc2``)
     - +50.3 ps (router's extraction)
     - 0
     - +17.2 ps (router's extraction)
     - 0 (1,411 edges over the reduced capacity)
     - 0 (router), 0 (deck)
     - core 40,520 um2
   * - grid-3
     - GDS, M8 straps 0.24 um every 1.62 um; sign-off power, ir, grid, routing (``ir3``)
     - +50.4 ps (router's extraction)
     - 0
     - +17.2 ps (router's extraction)
     - 0 (1,411 edges over the reduced capacity)
     - 0 (router), deck not run
     - core 40,520 um2
   * - route-4
     - GDS, full sign-off (six entries), SIGNOFF PASS
     - +58.8 ps
     - 0
     - +15.6 ps
     - 0 (1,411 edges over the reduced capacity)
     - 0 (router), 0 (deck)
     - core 40,520 um2, 53.3% full
   * - eco-1
     - ECO on route-4's database, full sign-off stopped after parasitics failed on the new flops' nets
     - +58.8 ps (``--only slack`` on the same layout)
     - 0
     - +15.6 ps
     - incremental, 298 nets
     - not run
     - 189 cells added, none moved
   * - eco-route4
     - ECO on route-4's database, full sign-off, SIGNOFF PASS
     - +58.8 ps
     - 0
     - +15.6 ps
     - incremental, 298 nets
     - 0 (router), 0 (deck)
     - 189 cells added, none moved
   * - release-1.0
     - ``make release`` at commit ``f06999b`` from a clean clone: both layouts (the same DEF files as route-4 and eco-route4), both full sign-offs with ``--release``, SIGNOFF PASS
     - +58.8 ps
     - 0
     - +15.6 ps
     - 0 (1,411 edges over the reduced capacity)
     - 0 (router), 0 (deck)
     - core 40,520 um2, 53.3% full
   * - drc-draws
     - ``signoff run --only drc`` with seeds 13, 17 and 19 on route-4's and eco-route4's GDS, the commands that ``make drc-draws`` holds from commit ``b523386`` on (``drc_windows.rst``)
     - not timed
     - not timed
     - not timed
     - no new route
     - 0 beyond the stock rules in all six draws
     - 212 and 216 of 462 windows covered by five draws
   * - bump-range
     - ``flow/bump_range.py`` on route-4's and eco-route4's sign-off solver scripts, as ``make bump-range`` runs it from commit ``3ed98bc`` on: drop at bump offsets 10.368 and 19.818 um, and 12.69 and 17.442 um on the base (``bump_range.rst``)
     - not timed
     - not timed
     - not timed
     - no new route
     - not run
     - worst 2.53% VDD, 2.17% VSS
   * - triage-1ghz
     - route-4 timed at 1,000 ps with its sign-off parasitics (``make speed-grade-triage``) and its drop at the speed grade's power, ``signoff run signoff/frangipani_pmu_1ghz.toml -D build=build --only power,ir`` and ``flow/bump_range.py`` at four more origins (``speed_grade_triage.rst``)
     - -117.2 ps
     - 6,435 endpoints under +200 ps
     - not timed
     - not routed again
     - not drawn
     - drop 2.97% VDD at 17.442 um
   * - sg-0
     - the speed grade with the released RTL and the flow of commit ``904da04`` without its SRAM hold step, ``make speed-grade-gds`` to GDS, and ``signoff run signoff/frangipani_pmu_1ghz.toml --only slack,electrical,clocks``: slack and electrical pass
     - +41.7 ps (flow, final)
     - 0
     - +15.6 ps (flow)
     - 0
     - not drawn
     - core 40,520 um2, 52.7% full at placement
   * - sg-1
     - sg-0 with the SRAM write-data hold met ahead of the multiplexer (``flow/sram_hold.tcl``): 920 delay cells on the short legs, and 1,019 of 1,024 ``wd_in`` pins with no buffer behind the multiplexer
     - +35.5 ps (flow, final)
     - 0
     - +17.5 ps (flow)
     - 0
     - not drawn
     - 60,635 cells
   * - sg-grid
     - four grids of the speed grade on sg-0's RTL, each to GDS with ``signoff --only power,ir`` and ``flow/bump_range.py`` at five origins; the chosen one also with ``--only grid,routing,drc`` (``speed_grade_grid.rst``)
     - +35.4 ps (flow, final, chosen grid)
     - 0
     - +17.7 ps (flow)
     - 50 edges over the reduced capacity
     - 0 (router), 0 beyond stock rules (deck, 93 windows)
     - worst drop 1.30% over five origins
   * - sg-2
     - the speed grade's RTL (prefix logic, late selects) and grid at commit ``91bfcf4``, to GDS, then ``make speed-grade-signoff``: every check passed but mutants (25 of 30) and record; the own clock tree check failed, bank 5's SRAM clock 91 ps early
     - +55.6 ps (sign-off SPEF)
     - 0
     - +3.5 ps (FF)
     - 0
     - 0 (router), 0 beyond stock rules (deck)
     - 65,059 cells, 53.9% at placement
   * - sg-4
     - sg-2 with each early SRAM clock delayed to within 25 ps of the flops' mean arrival (``flow/sram_clocks.tcl``, 4 buffers before bank 5's SRAM), ``make speed-grade-signoff SIGNOFF_FLAGS=--record``
     - +64.1 ps (sign-off, SS)
     - 0
     - +4.5 ps (sign-off, FF)
     - 0
     - 0 (router)
     - 65,148 cells
   * - release-1.1
     - ``make release RELEASE=1.1`` at commit ``c29c2c7`` from a clean clone: the 850 MHz DEF files equal release 1.0's by SHA-256, the speed grade's equals sg-4's; base and ECO ``SIGNOFF PASS`` with ``--release``; the speed grade ``SIGNOFF FAIL`` on mutants alone (25 of 30); every other step passed (``release-1.1.rst``)
     - +58.8 ps (850 MHz), +64.1 ps (speed grade)
     - 0
     - +15.6 ps, +4.5 ps (FF)
     - 0
     - 0 (router), 0 beyond stock rules (deck)
     - speed grade 65,148 cells, 55.1% routed
   * - sg-4-drc
     - ``make speed-grade-drc-draws`` (``signoff run --only drc`` with seeds 13, 17 and 19) on sg-4's GDS, and ``make speed-grade-drc-windows`` (``speed_grade_grid.rst``)
     - not timed
     - not timed
     - not timed
     - no new route
     - 0 beyond stock rules in each draw, 202 of 462 windows with the default draw
     - 
   * - sg-4-bump
     - ``make speed-grade-bump-range`` on sg-4's sign-off solver scripts, origins 10.368, 12.690, 17.442 and 19.818 um (``speed_grade_grid.rst``)
     - not timed
     - not timed
     - not timed
     - no new route
     - not run
     - worst 1.30% VDD, 1.20% VSS over five origins
   * - grid-r162a
     - release 1.0's routed base with M8 by region, 0.24 um every 1.62 um, first version of ``flow/grid_repair.tcl`` (0.04 um from the other net, merging into partial overlaps); ``--only power,ir`` and ``--only drc --seed 13`` (stopped after 56 windows)
     - not timed
     - not timed
     - not timed
     - no new route
     - markers of M8.S.3, M8.L.1 and M8.W.1, which release 1.0's draws never had; drop 1.15% VDD
     - 
   * - grid-r162b
     - as grid-r162a, partial overlaps kept clear; ``--only power,ir``
     - not timed
     - not timed
     - not timed
     - no new route
     - not run; drop 1.34% VDD
     - 
   * - grid-r162
     - as grid-r162b with 0.12 um clearance; ``--only power,ir``, ``flow/bump_range.py`` at four offsets, ``--only drc`` seed 13 (``grid_repair.rst``)
     - not timed
     - not timed
     - not timed
     - no new route
     - 0 beyond stock rules; drop 1.45% VDD, 1.46% worst over five offsets
     - M8 25,562 / 25,498 um
   * - grid-r270
     - the same at 2.70 um and every fourth SRAM pin, seeds 13 and 17 (``grid_repair.rst``)
     - not timed
     - not timed
     - not timed
     - no new route
     - 0 beyond stock rules; drop 1.75% VDD, 1.78% worst
     - M8 15,085 / 14,932 um
   * - grid-route4
     - release 1.0's base layout, ``--only drc`` seeds 13 and 17, for the M8 markers per micron (``grid_repair.rst``)
     - not timed
     - not timed
     - not timed
     - no new route
     - 0 beyond stock rules
     - M8 894 / 998 um
   * - repair-1
     - both 850 MHz revisions with the final ``flow/grid_repair.tcl`` (strap ends kept out of own-net pads) at commit ``e55ca1e``, full ``signoff run --record`` of each; ``make bump-range``, ``make drc-draws`` seeds 13, 17 and 19 (``grid_repair.rst``)
     - +58.4 ps (sign-off, SS)
     - 0
     - +15.5 ps (sign-off, FF)
     - 0
     - 0 (router), 0 beyond stock rules in each draw; drop 1.46% VDD, 1.46% worst over five offsets
     - 58,246 cells (base), 58,435 (ECO); M8 25,555 / 25,492 um
   * - sg-5
     - sg-4 with the same stage, 0.2 um straps on every rail and every second SRAM pin, at commit ``e55ca1e``; ``signoff run --record``, ``make speed-grade-bump-range`` (``grid_repair.rst``)
     - +63.4 ps (sign-off, SS)
     - 0
     - +7.8 ps (sign-off, FF)
     - 0
     - 0 (router), 0 beyond stock rules in the default draw; drop 1.24% VDD worst over five origins
     - 65,148 cells; M8 62,932 / 63,206 um
   * - release-1.2
     - ``make release`` at commit ``7e04106`` from a clean clone: the 850 MHz DEF files before the grid stage equal release 1.0's by SHA-256; all three levels ``SIGNOFF PASS`` with ``--release``; every other step passed (``release-1.2.rst``)
     - +58.4 ps (850 MHz), +63.4 ps (speed grade)
     - 0
     - +15.5 ps, +7.8 ps (FF)
     - 0
     - 0 (router), 0 beyond stock rules (deck)
     - drop 1.46% (850 MHz), 1.24% (speed grade)
   * - sg-5-drc
     - ``make speed-grade-drc-draws`` (seeds 13, 17 and 19) on sg-5's GDS, and ``make speed-grade-drc-windows``
     - not timed
     - not timed
     - not timed
     - no new route
     - 0 beyond stock rules in each draw, 202 of 462 windows with the default draw
     - 
   * - sgr-1
     - The speed grade from ``rtl/`` with the first spare set (29 clusters and the arbiter's, LVT beside the arbiter) and no leakage recovery; ``make speed-grade-signoff`` without ``--record``: every check but ``record`` passed (``speed_grade_recovery.rst``)
     - +41.8 ps (sign-off, SS)
     - 0
     - +11.5 ps (sign-off, FF)
     - 0
     - 0 (router), 0 beyond stock rules in the default draw
     - 50,376 cells after synthesis, 62,573 placed with 968 spares; leakage 2.613 mW
   * - trial-1 to trial-3
     - ``make speed-grade-spare-trial`` on sgr-1's layout (LVT spares), on a layout with SLVT spares and power recovery, and on sgr-2's; patch setup at SS with spares as placed
     - -250.1, -236.3, -202.7 ps (estimated wires, SS)
     - 
     - +19.8, +14.3, +19.8 ps (FF)
     - no route
     - 
     - 175 of 189, 190 of 192, 192 of 194 patch gates on spares
   * - sgr-2
     - Queue clusters, the arbiter's cluster from the 1 GHz patch's counts, power recovery on global routes and the threshold voltage swap on the routed design, at commit ``085a73e``; ``make speed-grade-signoff SIGNOFF_FLAGS=--record``: ``SIGNOFF PASS``, own checks and equivalence passed
     - +0.6 ps (sign-off, SS)
     - 0
     - +0.2 ps (sign-off, FF)
     - 0
     - 0 (router), 0 beyond stock rules in the default draw; drop 1.24% VDD worst over five origins
     - 50,376 cells after synthesis, 61,499 placed with 1,168 spares; leakage 2.599 mW
   * - sgr-2-drc
     - ``make speed-grade-drc-draws`` (seeds 13, 17 and 19) on sgr-2's GDS, and ``make speed-grade-drc-windows``
     - not timed
     - not timed
     - not timed
     - no new route
     - 0 beyond stock rules in each draw, 197 of 462 windows with the default draw
     - 
   * - sgr-layouts
     - Layouts between sgr-1 and sgr-2, judged at the flow's own timing and by cell leakage summed from the TT Liberty tables, none signed off: SLVT spares with power recovery, then the threshold voltage swap at 20 and 10 ps, RVT spares, and LVT spares (``speed_grade_recovery.rst``)
     - +38.0 to +8.5 ps (flow, final stage)
     - 0
     - +12.6 to +15.9 ps (flow)
     - 0
     - not drawn
     - 61,499 to 61,763 cells; the cells' leakage from above release 1.2's to level with it
   * - release-1.3
     - ``make release`` at commit ``823f43c`` from a clean clone: the 850 MHz DEF files equal release 1.0's before the grid stage and release 1.2's after it; the speed grade equals sgr-2's layout; all three levels ``SIGNOFF PASS`` with ``--release``; every other step passed, in 52 minutes (``release-1.3.rst``)
     - +58.4 ps (850 MHz), +0.6 ps (speed grade)
     - 0
     - +15.5 ps, +0.2 ps (FF)
     - 0
     - 0 beyond stock rules in each default draw
     - 58,246, 58,435 and 61,499 cells placed
   * - sgw-1
     - The whole ECO RTL at 1 GHz on the speed grade's floorplan through global route, no spares or cone settings (``make speed-grade-eco-whole`` at ``48d8137``, ``speed_grade_eco_whole.txt``)
     - +40.4 ps (router, global route, SS); critical-first paths +60.1 ps
     - 0
     - not repaired here
     - 0
     - not routed
     - 
   * - sgb-t1 to sgb-t4
     - Speed grade bases for the ECO: leakage steps off and the cone at 135 ps, then SLVT queue spares with the patch on the spares' functions, then the FIFO state gathered near the arbiter, then the arbiter cluster recounted (``speed_grade_eco.rst``)
     - patch on spares -215.4, -148.5, -59.0, -14.6 ps (trial, estimated wires, SS)
     - 
     - 
     - 0
     - routed ECO -127.2 ps (t2) and +13.7 ps (t4) in the flow
     - 219 of 222, 198, 197 of 199 and 240 patch cells on spares
   * - sgb-1
     - The speed grade base of release 1.4 at ``48d8137``; ``make speed-grade-signoff SIGNOFF_FLAGS=--record``: ``SIGNOFF PASS``, own checks and equivalence passed
     - +44.5 ps (sign-off, SS)
     - 0
     - +2.9 ps (sign-off, FF)
     - 0
     - 0 (router), 0 beyond stock rules in the default draw; drop 1.24% VDD worst over five origins
     - 50,376 cells after synthesis, 62,152 placed with 1,233 spares; leakage 2.670 mW
   * - sge-0
     - The ECO on sgb-1 with taps found over 1,024 random states; full sign-off
     - +44.5 ps (sign-off, SS)
     - 0
     - passed
     - 0
     - ``equiv`` and ``rtl`` failed (bank 6's winner tap), ``structure`` failed (floating inputs)
     - 240 spares taken up
   * - sge-1
     - The speed grade's ECO revision at ``3e13c1e``, metal-only on sgb-1; ``make speed-grade-eco-signoff SIGNOFF_FLAGS=--record``: ``SIGNOFF PASS``; equivalence and own checks passed
     - +44.5 ps (sign-off, SS); patch +52.6 ps
     - 0
     - +2.8 ps (sign-off, FF)
     - 0
     - 0 (router), 0 beyond stock rules in the default draw
     - 207 spare gates, 4 spare flops and 4 tie cells taken up, no cell added or moved
   * - sgb-1-drc, sge-1-drc
     - ``make speed-grade-drc-draws`` and ``make speed-grade-eco-drc-draws`` (seeds 13, 17 and 19) on sgb-1's and sge-1's GDS, with the windows (``speed_grade_eco_drc_windows.txt``)
     - not timed
     - not timed
     - not timed
     - no new route
     - 0 beyond stock rules in each draw; 198 and 199 of 462 windows with the default draw, 11 of the 12 over the patch
     - 
   * - sgb-1-placed
     - ``make speed-grade-spare-trial`` on sgb-1's clock tree stage (``SPARE_TRIAL_LAYOUT=.../4_cts``, ``SPARE_TRIAL_WIRES=placement``)
     - -57.8 ps (trial, estimated wires, SS)
     - 
     - 
     - no route
     - 
     - 203 patch cells on spares
   * - sums-1.4
     - Both speed grade levels rebuilt at ``051bd66`` in a worktree with an empty build folder (``make speed-grade-gds speed-grade-eco-gds``, 4 threads), for ``release-1.4_layouts.sha256``
     - not timed
     - 
     - 
     - 
     - 
     - the same sums again at the head, in a scratch build and in release-1.5's step ``layouts-1.4``
   * - cpb-c1, cpb-c2
     - Compact derivative candidates at placement: equal channels with the ECO room at the strip's foot, then the queue and room counted in the middle channel (``compact.rst``)
     - -3.4 ps and -71.3 ps (placement, SS)
     - -11.5 ps and -553 ps
     - 
     - 0.098 (global placement)
     - not routed
     - die 34,995 um2
   * - cpb-c3
     - Compact candidate with histogram columns at both ends; routed and signed off (``SIGNOFF PASS`` both levels), then dropped
     - +33.1 ps (global route), +45.1 ps (sign-off)
     - 0
     - +7.0 ps (sign-off, FF)
     - 1,395 gcell edges over the adjusted capacity, none over the real one
     - drop 28.0% on VDD at bump offset 19.818 um (unfed histogram SRAM)
     - die 34,997 um2
   * - cpb-1
     - The compact derivative's base at ``232022f`` (candidate cpb-c4); ``make compact-signoff SIGNOFF_FLAGS=--record``: ``SIGNOFF PASS``, own checks and equivalence passed
     - +83.5 ps (sign-off, SS)
     - 0
     - +10.0 ps (sign-off, FF)
     - 2,194 gcell edges over the adjusted capacity by 2,339 tracks, none over the real one
     - 0 (router), 0 beyond stock rules in the default draw; drop 1.44% worst over five offsets
     - die 34,997 um2, 59,445 cells, 65.4% routed
   * - cpe-1
     - The compact derivative's ECO revision on cpb-1; ``make compact-eco-signoff SIGNOFF_FLAGS=--record``: ``SIGNOFF PASS``; equivalence and own checks passed
     - +30.8 ps (sign-off, SS)
     - 0
     - +10.0 ps (sign-off, FF)
     - 
     - 0 (router), 0 beyond stock rules in the default draw
     - 190 cells added (185 gates, 4 flops, 1 buffer), none moved
   * - release-1.5
     - ``make release`` from a clean clone at ``c290467``, 182 minutes, all six levels with ``--release``: ``SIGNOFF PASS`` each, every step exit 0 (``release-1.5.rst``)
     - +58.4, +58.4, +44.5, +44.5, +83.5, +30.8 ps
     - 0
     - +15.5, +15.5, +2.9, +2.8, +10.0, +10.0 ps
     - 
     - 0 beyond stock rules in each default draw
     - layouts equal releases 1.0, 1.2 and 1.4 and runs cpb-1 and cpe-1
   * - cpb-1-drc, cpe-1-drc
     - ``make compact-drc-draws`` (seeds 13, 17 and 19) on cpb-1's and cpe-1's GDS, with the windows (``compact_drc_windows.txt``)
     - not timed
     - not timed
     - not timed
     - no new route
     - 0 beyond stock rules in each draw; 163 and 164 of 360 windows drawn, the 3 over the ECO's cells among them
     - 
   * - verify-1.6
     - The six released levels rebuilt at ``b86971c`` in a worktree with an empty build folder (``make gds eco-gds``, ``speed-grade-gds speed-grade-eco-gds``, ``compact-gds compact-eco-gds``, 4 threads)
     - not timed
     - 
     - 
     - 
     - 
     - DEF sums of releases 1.0, 1.2, 1.4 and 1.5 and all six synthesized netlists equal to release 1.5's build
   * - s32-c1, s32-c2
     - sram32 candidates at ``3befd90``: halves across their channel, and high halves behind the low ones; both routed (``sram32.rst``)
     - +27.5 and +39.6 ps (global route), +43.25 ps both routed (flow)
     - 0
     - +16.2 and +14.3 ps (flow)
     - router's total congestion 1,824 and 1,675, none over the real capacity
     - 0 (router)
     - 59,042 and 59,634 cells
   * - s32-cs1
     - s32-c1 with a full sign-off; ``SIGNOFF FAIL`` on ``sdc`` only (the SRAM derate named a macro the memory set lacks); its ECO missed by 165 ps in the flow
     - +49.2 ps (sign-off, SS)
     - 0
     - +16.4 ps (sign-off, FF)
     - 
     - 0 beyond stock rules in the default draw; drop 2.26% worst of four offsets
     - 
   * - s32-r1, s32-r2, s32-r3
     - sram32 base and ECO in ``build/sram32_room`` with the ECO room and the arbiter's cone as overlays: room in the strip; with the FIFO state gathered and 135 ps on the patch's end registers; room in channel 4 at the lower tier's middle with 185 ps
     - ECO -165.7, -65 and +33.7 ps (flow, with the SDC's 35 ps)
     - 
     - 
     - 
     - 0 (router)
     - s32-r3 equal to s32b-1 by DEF sum
   * - s32b-1
     - sram32 base, the layout of ``b86971c``; ``make sram32-signoff SIGNOFF_FLAGS=--record``: ``SIGNOFF PASS``, own checks and equivalence passed
     - +61.3 ps (sign-off, SS)
     - 0
     - +17.6 ps (sign-off, FF)
     - 1,359 entries of the router's congestion report, 1,536 tracks over the adjusted capacity, none over the real one
     - 0 (router), 0 beyond stock rules in the default draw; drop 2.23% worst over five offsets
     - 59,638 cells, 53.9% routed
   * - s32e-1
     - sram32 ECO revision on s32b-1; ``make sram32-eco-signoff SIGNOFF_FLAGS=--record``: ``SIGNOFF PASS``; equivalence and own checks passed
     - +47.8 ps (sign-off, SS)
     - 0
     - +17.6 ps (sign-off, FF)
     - 
     - 0 (router), 0 beyond stock rules in the default draw
     - 190 cells added (182 gates, 4 inverters, 4 flops), none moved
   * - s32b-1-drc, s32e-1-drc
     - ``make sram32-drc-draws`` (seeds 13, 17 and 19) on s32b-1's and s32e-1's GDS, with the windows (``sram32_drc_windows.txt``)
     - not timed
     - not timed
     - not timed
     - no new route
     - 0 beyond stock rules in each draw; 211 and 212 of 462 windows drawn, 4 of the 5 over the ECO's cells among them
     - 
   * - sums-s32
     - Both sram32 levels rebuilt in the clean clone of ci-1.6, pulled to ``b53577d`` (``make sram32-gds sram32-eco-gds``, 4 threads)
     - not timed
     - 
     - 
     - 
     - 
     - routed DEF files equal s32b-1's and s32e-1's by SHA-256 sum (``49cd3e2b...`` and ``202ee858...``)
   * - ci-1.6
     - ``.ci/run`` on a clean clone of ``3fe56cc`` with an empty HOME, ``tests/ci.sh`` in four lanes: 14 steps passed, early sign-off of all eight levels among them
     - not timed
     - 
     - 
     - 
     - 
     - 707 s in all (lanes 703, 685, 658 and 404 s)
   * - ci-1.6b
     - ``.ci/run`` on a clean clone of ``c0a2feb`` with an empty HOME, ``tests/ci.sh`` in four lanes: 14 steps passed, 0 failed
     - not timed
     - 
     - 
     - 
     - 
     - 659 s in all (lanes 657, 647, 641 and 385 s)
   * - release-1.7
     - ``make release`` from a clean clone at ``54a7bea`` with an empty build folder, 246 minutes, the sign-off runs two at a time: all eight levels ``SIGNOFF PASS`` with ``--release``, every other step exit 0, the entry probe on the base and ECO RTL among them (``release-1.7.rst``)
     - +58.4, +58.4, +44.5, +44.5, +83.5, +30.8, +61.3, +47.8 ps
     - 0
     - +15.5, +15.5, +2.9, +2.8, +10.0, +10.0, +17.6, +17.6 ps
     - 
     - 0 beyond stock rules in each default draw
     - layouts equal releases 1.0, 1.2, 1.4, 1.5 and 1.6 by SHA-256 sum
   * - release-1.6
     - ``make release`` from a clean clone at ``b89b435`` with an empty build folder, 256 minutes, the sign-off runs two at a time: all eight levels ``SIGNOFF PASS`` with ``--release``, every other step exit 0 (``release-1.6.rst``)
     - +58.4, +58.4, +44.5, +44.5, +83.5, +30.8, +61.3, +47.8 ps
     - 0
     - +15.5, +15.5, +2.9, +2.8, +10.0, +10.0, +17.6, +17.6 ps
     - 
     - 0 beyond stock rules in each default draw
     - layouts equal releases 1.0, 1.2, 1.4 and 1.5 and runs s32b-1 and s32e-1 (``release-1.6_layouts.sha256`` holds the sram32 sums)
   * - mut-pre-base-s1, mut-pre-base-s2, mut-pre-s32-s1, mut-pre-s32-s2
     - ``signoff run --only mutants --seed 1`` and ``--seed 2`` on the base and sram32 at ``481af23``, the bench of release 1.6 (*Coalescing entry states*)
     - not timed
     - 
     - 
     - 
     - 
     - 25/30 and 16/20 (seed 1, fails), 27/30 and 18/20 (base, seed 2), 28/30 and 18/20 (sram32, seed 2)
   * - mut-mid-base-s0, mut-mid-base-s1, mut-mid-base-s2, mut-mid-s32-s1, mut-mid-s32-s2
     - ``signoff run --only design,bench,coverage,mutants`` (default draw, ``--seed 1``, ``--seed 2``) with a first ``entries`` case of 8,401 cycles, the entry scenes alone, not committed
     - not timed
     - 
     - 
     - 
     - 
     - ``--seed 1`` still 25/30 and 16/20 on both levels, so the blocked rounds and scenes per entry number were added before ``1cb5e24``
   * - eco-bench
     - ``signoff run signoff/frangipani_pmu_eco.toml --only design,bench`` on the work tree of ``1cb5e24``: twelve runs with ``critical_entries``, 16 of 16 items passed
     - not timed
     - 
     - 
     - 
     - 
     - RTL bench 23 s
   * - merge-bound
     - ``python3 model/merge_bound.py`` at ``b8ecbfd``: ``--no-access --expect 7`` (0.8 s), ``--expect 13`` (56 s), ``--gap 3 --no-replay --expect 15`` (81 s), all exit 0; ``--no-access --rule close-at-write --expect 7`` fails as it must (bound 8, replay diverges)
     - not timed
     - 
     - 
     - 
     - 
     - at most 7 records per entry with records alone, 13 and 15 with counter accesses (``entry_states.rst``)
   * - mut-post-base-s0, mut-post-base-s1, mut-post-base-s2, mut-post-s32-s1, mut-post-s32-s2
     - ``signoff run --only design,bench,coverage,mutants``, the default draw and ``--seed 1`` and ``--seed 2``, with the bench of ``1cb5e24`` (the ``entries`` run)
     - not timed
     - 
     - 
     - 
     - 
     - 28/30 and 20/20 (base, default draw), 27/30 and 18/20 (seed 1) and 29/30 and 20/20 (seed 2) on both levels
   * - ci-1.7
     - ``.ci/run`` on a clean clone of ``54a7bea`` with an empty HOME, ``tests/ci.sh`` in four lanes beside release 1.7's layout and sign-off runs: 14 steps passed, 0 failed
     - not timed
     - 
     - 
     - 
     - 
     - 728 s in all (lanes 727, 724, 714 and 418 s)
   * - ci-1.7b
     - ``.ci/run`` on a clean clone of ``22e182a`` with an empty HOME, ``tests/ci.sh`` in four lanes: 14 steps passed, 0 failed
     - not timed
     - 
     - 
     - 
     - 
     - 692 s in all (lanes 676, 691, 678 and 412 s)
   * - release-1.4
     - ``make release`` at commit ``051bd66`` from a clean clone: the 850 MHz DEF files equal release 1.0's before the grid stage and release 1.2's after it; the speed grade and its ECO revision equal sgb-1's and sge-1's layouts; all four levels ``SIGNOFF PASS`` with ``--release``; every other step passed, in 97 minutes with the sign-off runs two at a time (``release-1.4.rst``)
     - +58.4 ps (850 MHz), +44.5 ps (both speed grade levels)
     - 0
     - +15.5 ps (850 MHz), +2.9 and +2.8 ps (FF)
     - 0
     - 0 beyond stock rules in each default draw
     - 58,246, 58,435, 62,152 and 62,152 cells placed
   * - link-timing
     - A zero-delay RTL simulation of the link and reset timing on a scratch testbench beside the clone of ``c1f9f7c``, not committed: request arrival over 24 clock phases, the port as a reset falls, ``ev_valid`` after ``rst_n``, 1,800 reset and clock-ratio cases (``link_timing.rst``)
     - not timed
     -
     -
     -
     -
     - arrival at ``clk`` edge 7 or 8, status read at 6 or 7; every case inside the reset limits passed
   * - eco-order-cost
     - Synthesis of scratch copies of the ECO patch module (``eco/pmu_event_critical_patch.sv`` and its budgets) with critical events put ahead inside the event FIFOs, and of the bank with the drain rules that case 3 needs, not committed (``eco_event_order.rst``)
     - synthesis only
     -
     -
     -
     -
     - patch 181-182 cells today, 298-335 with the FIFO reorder
   * - ci-1.7c
     - ``.ci/run`` on a clean clone of ``c1f9f7c`` with an empty HOME, ``tests/ci.sh`` in four lanes: 14 steps passed, 0 failed
     - not timed
     -
     -
     -
     -
     - 793 s in all (lanes 782, 792, 760 and 455 s)
   * - eco-2
     - ``make eco-signoff SIGNOFF_FLAGS=--record`` with the files of ``3d2e392``: the ECO revision that sends a bank's critical events ahead of its normal ones, on release 1.7's routed base (``critical_order.rst``); an earlier run of the same layout failed ``record`` alone
     - ``SIGNOFF PASS``
     - +58.5 ps
     - 0
     - +15.4 ps (FF)
     - 0
     - 0 beyond stock rules in the default draw
     - 290 cells added, 58,536 placed
   * - sgb-2a
     - The speed grade base with an arbiter spare cluster of twice the new patch's needs (OAI21 at 2) and its metal-only ECO, in a scratch build folder
     - ECO layout
     - +34.1 ps (flow)
     - 0
     - +18.4 ps (flow)
     - 0
     - not drawn
     - 325 spares taken up
   * - sgb-2
     - ``make speed-grade-signoff SIGNOFF_FLAGS=--record`` with the files of ``3d2e392``: the speed grade base with the larger arbiter spare cluster (OAI21 at 8)
     - ``SIGNOFF PASS``
     - +42.3 ps
     - 0
     - +16.1 ps (FF)
     - 0
     - 0 beyond stock rules in the default draw
     - 62,626 cells placed
   * - sge-2
     - ``make speed-grade-eco-signoff SIGNOFF_FLAGS=--record`` with the files of ``5682c0c``: the metal-only ECO on sgb-2's spares, taps over 262,144 random states; the run before it on ``3d2e392`` failed ``equiv`` (bank 10) and ``electrical`` (4 pins over the slew limit)
     - ``SIGNOFF PASS``
     - +8.2 ps
     - 0
     - +16.1 ps (FF)
     - 0
     - 0 beyond stock rules in the default draw
     - 294 spares taken up (286 gates, 4 flops, 4 tie cells)
   * - cpe-2
     - ``make compact-eco-signoff SIGNOFF_FLAGS=--record`` with the files of ``3d2e392`` on release 1.7's compact base; an earlier run of the same layout failed ``record`` alone
     - ``SIGNOFF PASS``
     - +15.5 ps
     - 0
     - +10.1 ps (FF)
     - 0
     - 0 beyond stock rules in the default draw
     - 291 cells added, 59,736 placed
   * - s32e-2
     - ``make sram32-eco-signoff SIGNOFF_FLAGS=--record`` with the files of ``3d2e392`` on release 1.7's sram32 base
     - ``SIGNOFF PASS``
     - +61.3 ps
     - 0
     - +17.6 ps (FF)
     - 0
     - 0 beyond stock rules in the default draw
     - 295 cells added, 59,933 placed
   * - ci-2
     - ``.ci/run`` on a clean clone of ``c373b49`` with an empty HOME, ``tests/ci.sh`` in four lanes: 14 steps passed, 0 failed
     - not timed
     -
     -
     -
     -
     - 867 s in all (lanes 866, 835, 828 and 505 s)
   * - ci-3
     - ``.ci/run`` on a clean clone of ``fce49dd`` with an empty HOME, ``tests/ci.sh`` in four lanes: 14 steps passed, 0 failed
     - not timed
     -
     -
     -
     -
     - 959 s in all (lanes 958, 944, 898 and 570 s)

Records
-------

- ``power_grid.rst``: why M8 is added in a second pass, narrow and on rails.
- ``early_scan_ports.rst``: the scan ports needed a functional budget once the
  chains were stitched.
- ``crossbar_loop.rst``: the crossbar request and grant loop, placed and routed.
- ``merge_loop.rst``: the bank's arrival merge and SRAM read-modify-write
  forward, from placement to the routed layouts of both revisions.
- ``route4_paths.txt``, ``eco-route4_paths.txt``: worst setup and hold
  endpoints of each path group with sign-off's parasitics (``make paths``,
  ``make eco-paths``).
- ``coalesce_entries.rst``: six coalescing entries bring the synthesized cell
  count nearest 50,000.
- ``sram_clocks.rst``: each SRAM gets a clock buffer of its own at the level
  of the register tree's leaves.
- ``sram_gaps.rst``: touching SRAMs left 36 router violations, and small gaps
  between them cleared all.
- ``port_buffers.rst``: sign-off wants a buffer at every port.
- ``supply_bumps.rst``: the bump pitch that keeps the drop under 3%, and the
  M7 pads of the supply via stacks.
- ``m8_straps.rst``: route-3's drop of 23% and its M5.W.3 markers, cured by
  wider M8 straps, bump columns placed on the SRAMs and four-cut stacks.
- ``route4_signoff.txt``: the verdict lines of route-4's full sign-off.
- ``eco.rst``: the ECO on route-4's database, and ``eco_signoff.txt`` with
  the verdict lines of its full sign-off.
- ``bump_range.rst``: the drop at both ends of the bump offset range, on both
  revisions.
- ``drc_windows.rst``: five DRC draws on each revision, and the windows that
  they covered, with ``drc_windows.txt``.
- ``release-1.0.rst``: the record of release 1.0, written by ``make release``.
- ``release-1.1.rst``: the record of release 1.1, all three levels.
- ``speed_grade_closure.rst``: runs sg-0 to sg-4, from the released RTL at
  1 GHz to the hold on the short legs and the SRAM clocks.
- ``speed_grade_signoff.txt``: the verdict lines and own checks of the speed
  grade's recorded sign-off (run sg-4).
- ``speed_grade_triage.rst``: route-4 timed at 1 GHz, every endpoint under
  +200 ps by loop, and its drop at 1 GHz power at five bump origins.
- ``speed_grade_grid.rst``: why route4's M8 straps were mostly missing, and
  the speed grade's grid with a worst drop of 1.30%.
- ``grid_repair.rst``: the M8 grid of the 850 MHz revisions repaired on the
  routed layouts by region, the candidates, the choice, and the drop, timing and
  power before and after; the speed grade's straps added the same way.
- ``grid_paths.txt``, ``eco-grid_paths.txt``: worst endpoints of each path
  group of the repaired layouts (``make paths``, ``make eco-paths``).
- ``grid_drc_windows.txt``: the DRC draws of the repaired revisions and the
  windows they covered (``make drc-windows``).
- ``release-1.2.rst``: the record of release 1.2.
- ``release-1.3.rst``: the record of release 1.3.
- ``speed_grade_recovery_signoff.txt``: the verdict lines, own checks and equivalence verdict of run sgr-2.
- ``speed_grade_recovery.rst``: the speed grade rebuilt from ``rtl/`` with spare cells, and the trial of the critical-first patch on them.
- ``release-1.2_layouts.sha256``: SHA-256 sums of release 1.2's three routed DEF files, built at its commit.
- ``spare_cells.txt``, ``spare_trial.txt``: the spare record and the trial excerpt of the speed grade's layout (run sgb-1).
- ``speed_grade_paths.txt``: the speed grade's routed worst paths of each
  group, setup at SS and hold at FF, written by ``make speed-grade-paths``.

place-1 is the first full synthesis of the RTL (54,450 cells, 13,234
registers), whose worst path ran from a histogram SRAM's read through the
increment back to its write data. place-2 is a later RTL revision (55,078
cells), whose worst path runs in bank 1 from ``drain_entry`` through the adder
to ``slot_data``, ending on a long wire that two INVx1 rebuffers drive with
200 ps slews. Timing repair after the clock tree is expected to size those.
The placed netlists of both runs were proved equal to their RTL with scan held
off, and the early sign-off of place-2 passed lock, taps, exceptions,
constraints and SDC (after the fix in ``early_scan_ports.rst``). ``make
ci-flow`` took 6 minutes on place-2 with 4 threads: synthesis 40 s, floorplan
20 s, global placement 27 s, scan stitching, repair and legalization 6 s, the
early sign-off about 4.5 minutes and the equivalence check about 40 s.

From route-1 on, the slacks of layout runs are sign-off's where a sign-off
ran (slow corner for setup, fast for hold, worst of both modes), and the
router's own extraction otherwise. route-1 used the placement of place-2 and
stopped at detailed routing (``sram_gaps.rst``). route-2 closed the route
and went through the full sign-off, which failed the drop, the M7 width rule
and the port buffers, besides the bench cases that were being changed at the
time. route-3 is the layout of the six-entry RTL with all three fixes. From
synthesis to GDS it takes about 4.5 minutes on four threads: synthesis 40 s,
floorplan and placement 50 s, clock trees and repair 35 s, global route and
repair 25 s, detailed route 20 s, extraction and repair 20 s, fill and checks
15 s, and the GDS 80 s.

grid-1 to grid-3 are route-3's RTL rebuilt with the scan fix, then one grid
change at a time (``m8_straps.rst``); grid-1's layout files were overwritten
by route-4 before its timing was read. route-4 is route-3's RTL with the scan chains stitched so that each
synchronizer's first stage feeds only its second stage, the wider M8 straps,
the bump columns at 15.066 um and four-cut via stacks. Its full sign-off
(``make signoff SIGNOFF_FLAGS=--record`` at commit ``88f6b71``) passed every
check, with the drop at 2.5% and no DRC marker beyond the rules that stock
blocks break, and wrote ``signoff.csv``.

A trap met on the way: ``extract_parasitics`` alone does not hand its result
to the timer, so a report right after it showed no wires at all (hold -29.9
ps on the scan inputs, which the repair, reading its own extraction, did not
see). The flow uses ``extract_parasitics -for_timing``.
- ``release-1.3_layouts.sha256``: SHA-256 sums of release 1.3's three routed DEF files, built at its commit.
- ``speed_grade_eco.rst``: the speed grade's base rebuilt for the critical-first ECO, the trials with their calibration, and the metal-only ECO revision.
- ``speed_grade_eco_signoff.txt``: the verdict lines, own checks and equivalence verdicts of runs sgb-1 and sge-1.
- ``speed_grade_eco_paths.txt``: the ECO revision's worst paths of each group, the patch's own among them (``make speed-grade-eco-paths``).
- ``speed_grade_eco_whole.txt``: the whole ECO RTL at 1 GHz through global route (run sgw-1).
- ``speed_grade_eco_drc_windows.txt``: the DRC draws of the speed grade's base and ECO revision and the windows they covered.
- ``release-1.4.rst``: the record of release 1.4, all four levels.
- ``release-1.4_layouts.sha256``: SHA-256 sums of release 1.4's routed DEF files of both speed grade levels, built at its commit.
- ``release-1.5_layouts.sha256``: SHA-256 sums of release 1.5's routed DEF files of both compact levels, taken from the build folder of the ``make release`` run at ``c290467`` (clean clone, empty build folder).
- ``compact.rst``: the compact derivative, its floorplan candidates, base and ECO revision against the released base.
- ``compact_paths.txt``, ``compact_eco_paths.txt``: the compact levels' worst paths of each group (``make compact-paths``, ``make compact-eco-paths``).
- ``compact_drc_windows.txt``: the DRC draws of both compact levels and the windows they covered.
- ``compact_signoff.txt``: the verdict lines, own checks and equivalence verdicts of runs cpb-1 and cpe-1.
- ``release-1.5.rst``: the record of release 1.5, all six levels.
- ``sram32.rst``: the derivative with 32-bit counter memories, its floorplan candidates, base and ECO revision against the released base.
- ``sram32_paths.txt``, ``sram32_eco_paths.txt``: its two levels' worst paths of each group (``make sram32-paths``, ``make sram32-eco-paths``).
- ``sram32_signoff.txt``: the verdict lines, own checks and equivalence verdicts of runs s32b-1 and s32e-1.
- ``sram32_drc_windows.txt``: the DRC draws of both sram32 levels and the windows they covered.
- ``release-1.6.rst``: the record of release 1.6, all eight levels.
- ``release-1.6_layouts.sha256``: SHA-256 sums of release 1.6's routed DEF files of both sram32 levels, taken from the build folder of the ``make release`` run at ``b89b435`` (clean clone, empty build folder); the next release checks them in step ``layouts-1.6``.
- ``entry_states.rst``: the coalescing entry states that the ``entries`` run reaches, the bound on records per entry, and the mutant draws and coverage before and after it.
- ``entry_states_mutants.txt``: the mutant check lines of runs mut-pre-* and mut-post-*.
- ``release-1.7.rst``: the record of release 1.7, all eight levels.
- ``link_timing.rst``: when a link request reaches its target and how the link's reset rules depend on the reset lengths and the clock ratio (run link-timing).
- ``eco_event_order.rst``: what putting critical events ahead of normal events of their own bank would cost in the ECO revision (run eco-order-cost).
- ``critical_order.rst``: the ECO revision that sends a bank's critical events ahead of its normal ones, the patch and spare steps that led to it, and runs eco-2, sgb-2, sge-2, cpe-2 and s32e-2.
- ``critical_order_signoff.txt``: the verdict lines and own checks of those runs.
- ``critical_order_layouts.sha256``: SHA-256 sums of their routed DEF files (``sha256sum`` in the build folder of those runs), which the release checks in step ``layouts-critical-order``.
