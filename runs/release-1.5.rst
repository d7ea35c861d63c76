.. Written by tests/release_record.py from the logs of make release. Regenerate it; do not edit.

Release 1.5
===========

Release 1.5 is commit ``c290467`` (c290467af202e6aff9d14e7be50014c6059f2d88), built by ``make release`` from a clean clone with an empty build folder, finished on 2026-12-24 after 182 minutes, the sign-off runs two at a time, the 850 MHz revisions, the 1 GHz ones and then the compact ones. Every step ended with exit status 0, and all six sign-off runs ended SIGNOFF PASS with the release bars.

The lock check has nothing to compare in a clean clone, which has no locked originals beside it, so it reads N/A here. ``signoff lock`` compares the work tree of the same commit.

Steps
-----

.. list-table::
   :header-rows: 1
   :widths: 14 60 6 8

   * - Step
     - Command
     - Exit
     - Time
   * - ``layout``
     - ``make --no-print-directory gds check-power-sources``
     - 0
     - 169 s
   * - ``eco-layout``
     - ``make --no-print-directory eco-gds``
     - 0
     - 101 s
   * - ``layouts-1.0``
     - ``bash -c sed 's|  |  build/|' runs/release-1.0_layouts.sha256 | sha256sum -c -``
     - 0
     - 0 s
   * - ``layouts-1.2``
     - ``bash -c grep -v speed_grade/ runs/release-1.2_layouts.sha256 | sed 's|  |  build/|' | sha256sum -c -``
     - 0
     - 0 s
   * - ``eco-metal-frozen``
     - ``make --no-print-directory eco-metal-frozen``
     - 0
     - 137 s
   * - ``speed-grade-layout``
     - ``make --no-print-directory speed-grade-gds speed-grade-check-power-sources``
     - 0
     - 216 s
   * - ``speed-grade-eco-layout``
     - ``make --no-print-directory speed-grade-eco-gds``
     - 0
     - 145 s
   * - ``layouts-1.4``
     - ``bash -c sed 's|  |  build/|' runs/release-1.4_layouts.sha256 | sha256sum -c -``
     - 0
     - 0 s
   * - ``compact-layout``
     - ``make --no-print-directory compact-gds compact-check-power-sources``
     - 0
     - 257 s
   * - ``compact-eco-layout``
     - ``make --no-print-directory compact-eco-gds``
     - 0
     - 114 s
   * - ``unpack-cases``
     - ``make --no-print-directory unpack-cases``
     - 0
     - 0 s
   * - ``signoff``
     - ``signoff run signoff/frangipani_pmu.toml --release -j 4 --out build/signoff/frangipani_pmu``
     - 0
     - 2503 s
   * - ``eco-signoff``
     - ``signoff run signoff/frangipani_pmu_eco.toml --release -j 4 --out build/signoff/frangipani_pmu_eco``
     - 0
     - 2515 s
   * - ``speed-grade-signoff``
     - ``signoff run signoff/frangipani_pmu_1ghz.toml --release -D build=build/speed_grade -j 4 --out build/speed_grade/signoff/frangipani_pmu_1ghz``
     - 0
     - 2187 s
   * - ``speed-grade-eco-signoff``
     - ``signoff run signoff/frangipani_pmu_1ghz_eco.toml --release -D build=build/speed_grade -j 4 --out build/speed_grade/signoff/frangipani_pmu_1ghz_eco``
     - 0
     - 2188 s
   * - ``compact-signoff``
     - ``signoff run signoff/frangipani_pmu_compact.toml --release -D build=build/compact -j 4 --out build/compact/signoff/frangipani_pmu_compact``
     - 0
     - 2189 s
   * - ``compact-eco-signoff``
     - ``signoff run signoff/frangipani_pmu_compact_eco.toml --release -D build=build/compact -j 4 --out build/compact/signoff/frangipani_pmu_compact_eco``
     - 0
     - 2195 s
   * - ``own-checks``
     - ``make --no-print-directory own-checks``
     - 0
     - 171 s
   * - ``equivalence-routed``
     - ``make --no-print-directory equivalence-routed``
     - 0
     - 15 s
   * - ``handoff``
     - ``make --no-print-directory handoff``
     - 0
     - 51 s
   * - ``paths``
     - ``bash -c make --no-print-directory paths && cmp build/layout/reports/worst_paths.txt runs/grid_paths.txt``
     - 0
     - 233 s
   * - ``eco-equivalence``
     - ``make --no-print-directory eco-equivalence``
     - 0
     - 21 s
   * - ``eco-own-checks``
     - ``make --no-print-directory eco-own-checks``
     - 0
     - 10 s
   * - ``eco-handoff``
     - ``make --no-print-directory eco-handoff``
     - 0
     - 62 s
   * - ``eco-paths``
     - ``bash -c make --no-print-directory eco-paths && cmp build/eco/layout/reports/worst_paths.txt runs/eco-grid_paths.txt``
     - 0
     - 241 s
   * - ``speed-grade-own-checks``
     - ``make --no-print-directory speed-grade-own-checks``
     - 0
     - 208 s
   * - ``speed-grade-equivalence-routed``
     - ``make --no-print-directory speed-grade-equivalence-routed``
     - 0
     - 21 s
   * - ``speed-grade-spare-report``
     - ``bash -c make --no-print-directory speed-grade-spare-report && git diff --exit-code runs/spare_cells.txt``
     - 0
     - 23 s
   * - ``speed-grade-handoff``
     - ``make --no-print-directory speed-grade-handoff``
     - 0
     - 70 s
   * - ``speed-grade-paths``
     - ``bash -c make --no-print-directory speed-grade-paths && cmp build/speed_grade/layout/reports/worst_paths.txt runs/speed_grade_paths.txt``
     - 0
     - 280 s
   * - ``speed-grade-eco-equivalence``
     - ``make --no-print-directory speed-grade-eco-equivalence``
     - 0
     - 18 s
   * - ``speed-grade-eco-own-checks``
     - ``make --no-print-directory speed-grade-eco-own-checks``
     - 0
     - 72 s
   * - ``speed-grade-spare-trial``
     - ``bash -c make --no-print-directory speed-grade-spare-trial speed-grade-spare-trial-calibrate && make --no-print-directory speed-grade-spare-trial-summary && sed '1,/^$/d' runs/spare_trial.txt | cmp - build/speed_grade/spare_trial/summary.txt``
     - 0
     - 91 s
   * - ``speed-grade-eco-handoff``
     - ``make --no-print-directory speed-grade-eco-handoff``
     - 0
     - 61 s
   * - ``speed-grade-eco-paths``
     - ``bash -c make --no-print-directory speed-grade-eco-paths && cmp build/speed_grade/eco/layout/reports/worst_paths.txt runs/speed_grade_eco_paths.txt``
     - 0
     - 277 s
   * - ``compact-own-checks``
     - ``make --no-print-directory compact-own-checks``
     - 0
     - 214 s
   * - ``compact-equivalence-routed``
     - ``make --no-print-directory compact-equivalence-routed``
     - 0
     - 18 s
   * - ``compact-handoff``
     - ``make --no-print-directory compact-handoff``
     - 0
     - 70 s
   * - ``compact-paths``
     - ``bash -c make --no-print-directory compact-paths && cmp build/compact/layout/reports/worst_paths.txt runs/compact_paths.txt``
     - 0
     - 277 s
   * - ``compact-eco-equivalence``
     - ``make --no-print-directory compact-eco-equivalence``
     - 0
     - 20 s
   * - ``compact-eco-own-checks``
     - ``make --no-print-directory compact-eco-own-checks``
     - 0
     - 11 s
   * - ``compact-eco-handoff``
     - ``make --no-print-directory compact-eco-handoff``
     - 0
     - 69 s
   * - ``compact-eco-paths``
     - ``bash -c make --no-print-directory compact-eco-paths && cmp build/compact/eco/layout/reports/worst_paths.txt runs/compact_eco_paths.txt``
     - 0
     - 246 s
   * - ``interface-timing``
     - ``bash -c make --no-print-directory interface-timing speed-grade-interface-timing speed-grade-eco-interface-timing compact-interface-timing && git diff --exit-code doc/integration.rst``
     - 0
     - 4 s
   * - ``pictures``
     - ``bash -c git ls-files --error-unmatch doc/layout.png doc/layout_clock.png doc/layout_grid.png doc/layout_eco.png doc/layout_speed_grade.png doc/layout_speed_grade_eco.png doc/layout_compact.png doc/layout_compact_eco.png doc/layout_compact_placed.png > /dev/null && touch -d 2000-01-01 doc/layout.png doc/layout_clock.png doc/layout_grid.png doc/layout_eco.png doc/layout_compact.png doc/layout_compact_eco.png && make --no-print-directory picture eco-picture speed-grade-picture speed-grade-eco-picture compact-picture compact-eco-picture compact-placed-picture && git diff --exit-code doc/layout.png doc/layout_clock.png doc/layout_grid.png doc/layout_eco.png doc/layout_speed_grade.png doc/layout_speed_grade_eco.png doc/layout_compact.png doc/layout_compact_eco.png doc/layout_compact_placed.png``
     - 0
     - 51 s
   * - ``compact-floorplan-table``
     - ``bash -c make --no-print-directory compact-floorplan-table && git diff --exit-code doc/compact_floorplan_table.rst``
     - 0
     - 3 s

Figures
-------

From the six sign-off runs' reports (``report.json``). Setup is at SS and hold at FF unless named. Sign-off sees a spare that the speed grade's ECO only reconnects as an unchanged cell, so the spares taken up come from the spare-use check of ``make speed-grade-eco-own-checks``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - ECO revision
     - Speed grade
     - Speed grade ECO
     - Compact
     - Compact ECO
   * - Setup slack, func, SS
     - +58.4 ps
     - +58.4 ps
     - +44.5 ps
     - +44.5 ps
     - +83.5 ps
     - +30.8 ps
   * - Hold slack, func, FF
     - +15.5 ps
     - +15.5 ps
     - +2.9 ps
     - +2.8 ps
     - +10.0 ps
     - +10.0 ps
   * - Hold slack, worst corner and mode
     - +15.5 ps
     - +15.5 ps
     - +2.9 ps
     - +2.8 ps
     - +10.0 ps
     - +10.0 ps
   * - Setup slack, shift, SS
     - +7385.0 ps
     - +7385.0 ps
     - +7436.7 ps
     - +7436.7 ps
     - +7374.9 ps
     - +7374.9 ps
   * - Port skew
     - 33.1 ps
     - 33.0 ps
     - 21.9 ps
     - 21.8 ps
     - 27.0 ps
     - 27.0 ps
   * - Clock skew
     - 42.6 ps
     - 42.6 ps
     - 33.0 ps
     - 33.1 ps
     - 43.8 ps
     - 43.6 ps
   * - Clock latency, clk, SS
     - 261.5 ps
     - 261.5 ps
     - 275.7 ps
     - 276.0 ps
     - 284.0 ps
     - 284.1 ps
   * - Cells after synthesis
     - 48,541
     - 48,904
     - 50,376
     - 49,748
     - 48,541
     - 48,904
   * - Placed cells
     - 58,246
     - 58,435
     - 62,152
     - 62,152
     - 59,445
     - 59,635
   * - Registers
     - 12,002
     - 12,006
     - 12,002
     - 12,006
     - 12,002
     - 12,006
   * - Die area
     - 42,463 um2
     - 42,463 um2
     - 42,463 um2
     - 42,463 um2
     - 34,997 um2
     - 34,997 um2
   * - Core area
     - 40,520 um2
     - 40,520 um2
     - 40,520 um2
     - 40,520 um2
     - 33,232 um2
     - 33,232 um2
   * - Utilization
     - 53.3 %
     - 53.4 %
     - 54.3 %
     - 54.3 %
     - 65.4 %
     - 65.4 %
   * - Wire length
     - 570,384 um
     - 572,781 um
     - 572,192 um
     - 575,516 um
     - 637,704 um
     - 640,886 um
   * - Router violations
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - DRC markers beyond stock rules
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - Static IR drop, worst rail
     - 1.46 %
     - 1.46 %
     - 1.24 %
     - 1.24 %
     - 0.95 %
     - 0.95 %
   * - Power at the workload
     - 136.6 mW
     - 136.6 mW
     - 160.5 mW
     - 160.5 mW
     - 136.8 mW
     - 136.8 mW
   * - Records per 1,000 cycles
     - 8,000
     - 8,000
     - 8,000
     - 8,000
     - 8,000
     - 8,000
   * - Record to event latency
     - 9 cycles
     - 9 cycles
     - 9 cycles
     - 9 cycles
     - 9 cycles
     - 9 cycles
   * - Line coverage
     - 99.7 %
     - 99.7 %
     - 99.7 %
     - 99.7 %
     - 99.7 %
     - 99.7 %
   * - Branch coverage
     - 99.2 %
     - 99.2 %
     - 99.2 %
     - 99.2 %
     - 99.2 %
     - 99.2 %
   * - Mutants caught
     - 93.3 %
     - 93.3 %
     - 93.3 %
     - 93.3 %
     - 93.3 %
     - 93.3 %
   * - ECO cells changed
     - not applicable
     - 189
     - not applicable
     - 0
     - not applicable
     - 190
   * - ECO registers added
     - not applicable
     - 4
     - not applicable
     - 4
     - not applicable
     - 4
   * - Spare gates taken up
     - not applicable
     - not applicable
     - not applicable
     - 207
     - not applicable
     - not applicable
   * - Spare flops taken up
     - not applicable
     - not applicable
     - not applicable
     - 4
     - not applicable
     - not applicable
   * - Spare tie cells taken up
     - not applicable
     - not applicable
     - not applicable
     - 4
     - not applicable
     - not applicable

Sign-off of the base revision
-----------------------------

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   lock         the clone has no locked originals beside it, so nothing was compared
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 52 s
   PASS  size         2 of 2 items passed, 59 s
   PASS  structure    7 of 7 items passed, 70 s
   PASS  design       14 of 14 items passed, 77 s
   PASS  grid         7 of 7 items passed, 81 s
   PASS  crossings    7 of 7 items passed, 229 s
   PASS  frozen       22 of 22 items passed, 264 s
   PASS  equiv        6 of 6 items passed, 311 s
   PASS  lvs          7 of 7 items passed, 367 s
   PASS  rtl          6 of 6 items passed, 555 s
   PASS  power        4 of 4 items passed, 608 s
   PASS  parasitics   3 of 3 items passed, 694 s
   PASS  electrical   13 of 13 items passed, 694 s
   PASS  slack        42 of 42 items passed, 696 s
   PASS  corners      11 of 11 items passed, 696 s
   PASS  macros       11 of 11 items passed, 750 s
   PASS  ir           2 of 2 items passed, 813 s
   PASS  routing      6 of 6 items passed, 821 s
   PASS  coverage     3 of 3 items passed, 905 s
   PASS  bench        15 of 15 items passed, 960 s
   PASS  exceptions   3 of 3 items passed, 1442 s
   PASS  clocks       16 of 16 items passed, 1442 s
   PASS  constrained  19 of 19 items passed, 1443 s
   PASS  sdc          21 of 21 items passed, 1443 s
   PASS  gatesim      22 of 22 items passed, 2052 s
   PASS  drc          3 of 3 items passed, 2402 s
   PASS  mutants      2 of 2 items passed, 2491 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   figures: bench_records_per_kcycle=8000 bench_event_latency_cycles=9 bench_dump_dropped_records=80 synth_cells=48541 die_area_um2=42463 core_area_um2=40520 cell_area_um2=8822.8 wire_length_um=5.7038e+05 power_mw=136.64 period_ns=1.176 setup_slack_ns=0.058404 hold_slack_ns=0.015465 timed_endpoints=50955 exceptions=10 excepted_endpoints=26154 max_delays_ns=11.176
   SIGNOFF PASS frangipani_pmu: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

Sign-off of the ECO revision
----------------------------

.. code-block:: text

   N/A   lock         the clone has no locked originals beside it, so nothing was compared
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 52 s
   PASS  size         2 of 2 items passed, 59 s
   PASS  structure    7 of 7 items passed, 70 s
   PASS  grid         7 of 7 items passed, 73 s
   PASS  design       14 of 14 items passed, 95 s
   PASS  frozen       7 of 7 items passed, 244 s
   PASS  lvs          7 of 7 items passed, 360 s
   PASS  rtl          6 of 6 items passed, 412 s
   PASS  crossings    7 of 7 items passed, 494 s
   PASS  electrical   13 of 13 items passed, 525 s
   PASS  parasitics   3 of 3 items passed, 528 s
   PASS  slack        42 of 42 items passed, 531 s
   PASS  corners      11 of 11 items passed, 531 s
   PASS  macros       11 of 11 items passed, 564 s
   PASS  equiv        6 of 6 items passed, 567 s
   PASS  coverage     3 of 3 items passed, 649 s
   PASS  bench        16 of 16 items passed, 707 s
   PASS  power        4 of 4 items passed, 805 s
   PASS  routing      6 of 6 items passed, 1072 s
   PASS  ir           2 of 2 items passed, 1077 s
   PASS  exceptions   3 of 3 items passed, 1262 s
   PASS  clocks       16 of 16 items passed, 1262 s
   PASS  constrained  19 of 19 items passed, 1262 s
   PASS  sdc          21 of 21 items passed, 1263 s
   PASS  gatesim      24 of 24 items passed, 2088 s
   PASS  drc          3 of 3 items passed, 2408 s
   PASS  mutants      2 of 2 items passed, 2504 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed, 0 s
   figures: bench_records_per_kcycle=8000 bench_event_latency_cycles=9 bench_dump_dropped_records=80 synth_cells=48904 die_area_um2=42463 core_area_um2=40520 cell_area_um2=8841 wire_length_um=5.7278e+05 power_mw=136.65 period_ns=1.176 setup_slack_ns=0.058414 hold_slack_ns=0.015462 timed_endpoints=50971 exceptions=10 excepted_endpoints=26162 max_delays_ns=11.176 eco_cells_changed=189 eco_registers_added=4
   SIGNOFF PASS frangipani_pmu_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

Sign-off of the speed grade
---------------------------

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   lock         the clone has no locked originals beside it, so nothing was compared
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 43 s
   PASS  size         2 of 2 items passed, 45 s
   PASS  structure    7 of 7 items passed, 60 s
   PASS  grid         7 of 7 items passed, 66 s
   PASS  design       14 of 14 items passed, 80 s
   PASS  crossings    7 of 7 items passed, 179 s
   PASS  frozen       22 of 22 items passed, 194 s
   PASS  lvs          7 of 7 items passed, 297 s
   PASS  rtl          6 of 6 items passed, 386 s
   PASS  equiv        6 of 6 items passed, 465 s
   PASS  parasitics   3 of 3 items passed, 475 s
   PASS  electrical   13 of 13 items passed, 475 s
   PASS  slack        42 of 42 items passed, 477 s
   PASS  corners      11 of 11 items passed, 477 s
   PASS  macros       11 of 11 items passed, 485 s
   PASS  bench        15 of 15 items passed, 494 s
   PASS  coverage     3 of 3 items passed, 688 s
   PASS  power        4 of 4 items passed, 710 s
   PASS  routing      6 of 6 items passed, 902 s
   PASS  ir           2 of 2 items passed, 1029 s
   PASS  exceptions   3 of 3 items passed, 1053 s
   PASS  constrained  19 of 19 items passed, 1053 s
   PASS  clocks       16 of 16 items passed, 1053 s
   PASS  sdc          21 of 21 items passed, 1053 s
   PASS  gatesim      22 of 22 items passed, 1896 s
   PASS  drc          3 of 3 items passed, 2088 s
   PASS  mutants      2 of 2 items passed, 2178 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   figures: bench_records_per_kcycle=8000 bench_event_latency_cycles=9 bench_dump_dropped_records=80 synth_cells=50376 die_area_um2=42463 core_area_um2=40520 cell_area_um2=9212.7 wire_length_um=5.7219e+05 power_mw=160.53 period_ns=1 setup_slack_ns=0.044523 hold_slack_ns=0.002875 timed_endpoints=51045 exceptions=10 excepted_endpoints=26154 max_delays_ns=11
   SIGNOFF PASS frangipani_pmu_1ghz: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

Sign-off of the speed grade's ECO revision
------------------------------------------

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   lock         the clone has no locked originals beside it, so nothing was compared
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 45 s
   PASS  placement    4 of 4 items passed, 45 s
   PASS  structure    7 of 7 items passed, 53 s
   PASS  grid         7 of 7 items passed, 66 s
   PASS  design       14 of 14 items passed, 104 s
   PASS  frozen       11 of 11 items passed, 178 s
   PASS  equiv        6 of 6 items passed, 214 s
   PASS  lvs          7 of 7 items passed, 284 s
   PASS  crossings    7 of 7 items passed, 386 s
   PASS  parasitics   3 of 3 items passed, 390 s
   PASS  electrical   13 of 13 items passed, 391 s
   PASS  slack        42 of 42 items passed, 397 s
   PASS  corners      11 of 11 items passed, 399 s
   PASS  rtl          6 of 6 items passed, 608 s
   PASS  routing      6 of 6 items passed, 853 s
   PASS  coverage     3 of 3 items passed, 859 s
   PASS  macros       11 of 11 items passed, 863 s
   PASS  power        4 of 4 items passed, 864 s
   PASS  bench        16 of 16 items passed, 966 s
   PASS  exceptions   3 of 3 items passed, 1077 s
   PASS  clocks       16 of 16 items passed, 1078 s
   PASS  constrained  19 of 19 items passed, 1078 s
   PASS  sdc          21 of 21 items passed, 1078 s
   PASS  ir           2 of 2 items passed, 1133 s
   PASS  gatesim      24 of 24 items passed, 1818 s
   PASS  drc          3 of 3 items passed, 2084 s
   PASS  mutants      2 of 2 items passed, 2177 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed, 0 s
   figures: bench_records_per_kcycle=8000 bench_event_latency_cycles=9 bench_dump_dropped_records=80 synth_cells=49748 die_area_um2=42463 core_area_um2=40520 cell_area_um2=9212.7 wire_length_um=5.7552e+05 power_mw=160.53 period_ns=1 setup_slack_ns=0.044518 hold_slack_ns=0.002824 timed_endpoints=51053 exceptions=10 excepted_endpoints=26162 max_delays_ns=11 eco_cells_changed=0 eco_registers_added=4
   SIGNOFF PASS frangipani_pmu_1ghz_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

Sign-off of the compact derivative
----------------------------------

.. code-block:: text

   N/A   lock         the clone has no locked originals beside it, so nothing was compared
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 37 s
   PASS  size         2 of 2 items passed, 49 s
   PASS  grid         7 of 7 items passed, 56 s
   PASS  structure    7 of 7 items passed, 62 s
   PASS  design       14 of 14 items passed, 84 s
   PASS  equiv        6 of 6 items passed, 141 s
   PASS  frozen       22 of 22 items passed, 184 s
   PASS  lvs          7 of 7 items passed, 274 s
   PASS  rtl          6 of 6 items passed, 307 s
   PASS  crossings    7 of 7 items passed, 351 s
   PASS  coverage     3 of 3 items passed, 389 s
   PASS  macros       11 of 11 items passed, 480 s
   PASS  parasitics   3 of 3 items passed, 522 s
   PASS  electrical   13 of 13 items passed, 523 s
   PASS  slack        42 of 42 items passed, 525 s
   PASS  corners      11 of 11 items passed, 525 s
   PASS  bench        15 of 15 items passed, 698 s
   PASS  routing      6 of 6 items passed, 821 s
   PASS  power        4 of 4 items passed, 912 s
   PASS  ir           2 of 2 items passed, 1072 s
   PASS  constrained  19 of 19 items passed, 1220 s
   PASS  exceptions   3 of 3 items passed, 1220 s
   PASS  clocks       16 of 16 items passed, 1220 s
   PASS  sdc          21 of 21 items passed, 1221 s
   PASS  gatesim      22 of 22 items passed, 1941 s
   PASS  drc          3 of 3 items passed, 2063 s
   PASS  mutants      2 of 2 items passed, 2178 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   figures: bench_records_per_kcycle=8000 bench_event_latency_cycles=9 bench_dump_dropped_records=80 synth_cells=48541 die_area_um2=34997 core_area_um2=33232 cell_area_um2=8944.6 wire_length_um=6.377e+05 power_mw=136.75 period_ns=1.176 setup_slack_ns=0.083507 hold_slack_ns=0.009955 timed_endpoints=50955 exceptions=10 excepted_endpoints=26154 max_delays_ns=11.176
   SIGNOFF PASS frangipani_pmu_compact: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

Sign-off of the compact derivative's ECO revision
-------------------------------------------------

.. code-block:: text

   N/A   lock         the clone has no locked originals beside it, so nothing was compared
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 37 s
   PASS  size         2 of 2 items passed, 51 s
   PASS  grid         7 of 7 items passed, 51 s
   PASS  structure    7 of 7 items passed, 64 s
   PASS  design       14 of 14 items passed, 116 s
   PASS  frozen       7 of 7 items passed, 165 s
   PASS  equiv        6 of 6 items passed, 196 s
   PASS  lvs          7 of 7 items passed, 239 s
   PASS  crossings    7 of 7 items passed, 269 s
   PASS  electrical   13 of 13 items passed, 459 s
   PASS  parasitics   3 of 3 items passed, 460 s
   PASS  slack        42 of 42 items passed, 462 s
   PASS  corners      11 of 11 items passed, 463 s
   PASS  macros       11 of 11 items passed, 466 s
   PASS  rtl          6 of 6 items passed, 617 s
   PASS  bench        16 of 16 items passed, 811 s
   PASS  power        4 of 4 items passed, 816 s
   PASS  coverage     3 of 3 items passed, 860 s
   PASS  ir           2 of 2 items passed, 1028 s
   PASS  routing      6 of 6 items passed, 1082 s
   PASS  exceptions   3 of 3 items passed, 1114 s
   PASS  clocks       16 of 16 items passed, 1114 s
   PASS  constrained  19 of 19 items passed, 1114 s
   PASS  sdc          21 of 21 items passed, 1115 s
   PASS  gatesim      24 of 24 items passed, 1888 s
   PASS  drc          3 of 3 items passed, 2067 s
   PASS  mutants      2 of 2 items passed, 2184 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed, 0 s
   figures: bench_records_per_kcycle=8000 bench_event_latency_cycles=9 bench_dump_dropped_records=80 synth_cells=48904 die_area_um2=34997 core_area_um2=33232 cell_area_um2=8962.9 wire_length_um=6.4089e+05 power_mw=136.76 period_ns=1.176 setup_slack_ns=0.030764 hold_slack_ns=0.010046 timed_endpoints=50971 exceptions=10 excepted_endpoints=26162 max_delays_ns=11.176 eco_cells_changed=190 eco_registers_added=4
   SIGNOFF PASS frangipani_pmu_compact_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

Own checks
----------

Each own check also runs on a spoiled copy, and make fails unless that run fails. The lines of those runs are marked.

``make own-checks``:

.. code-block:: text

   CHECK utilization PASS 52.3% of a 40,520 um2 core (cells 8,389, taps 152, macros 12,640 um2), target 52%, limits 45 to 60%
   CHECK utilization FAIL 21.1% of a 40,520 um2 core (cells 8,389, taps 152, macros 0 um2), target 52%, limits 45 to 60%   [spoiled copy: this run must fail]
   CHECK pin_order PASS 494 south pins in the documented order, 38 west pins on the west edge
   CHECK pin_order FAIL south pin 131 is rec3_data[8], expected rec3_data[7]   [spoiled copy: this run must fail]
   CHECK slvt_share PASS 4.2% of 58,246 cells (2,458 SLVT, limit 32%) in 7_grid.v
   CHECK slvt_share FAIL 92.7% of 58,246 cells (54,000 SLVT, limit 32%) in all_slvt.v   [spoiled copy: this run must fail]
   CHECK output_registers PASS 115 output bits each driven by a flop through at most 5 buffers or inverters
   CHECK output_registers FAIL 1 of 115 output bits not from a flop: cfg_in_ready comes from the input cfg_in_valid   [spoiled copy: this run must fail]
   CHECK reset_outputs PASS 0 of 787 samples of ev_valid, cfg_in_ready and cfg_out_valid unknown, the status read answered
   CHECK reset_outputs FAIL 405 of 787 samples of ev_valid, cfg_in_ready and cfg_out_valid unknown, the first ev_valid at 51000 ps   [spoiled copy: this run must fail]
   CHECK scan_shift PASS 16 chains, 11994 flops, lengths 496 to 767
   CHECK scan_sram_enable PASS 0 of 37120 SRAM edges enabled in 20 SRAMs
   CHECK scan_shift FAIL chain 0 does not return its pattern   [spoiled copy: this run must fail]
   CHECK scan_sram_enable PASS 0 of 37120 SRAM edges enabled in 20 SRAMs   [spoiled copy: this run must fail]
   CHECK scan_shift PASS 16 chains, 11994 flops, lengths 496 to 767   [spoiled copy: this run must fail]
   CHECK scan_sram_enable FAIL 1856 of 37120 SRAM edges enabled in 20 SRAMs   [spoiled copy: this run must fail]
   CHECK clock_tree_fast FAIL no clock tree: clk drives 8432 pins straight from its port   [spoiled copy: this run must fail]
   CHECK clock_tree_slow PASS clk 11522 registers, insertion 287 ps (limit 588), skew 43 ps, 32 ps from mean at g_bank[7].u_bank.response_data[24]$_DFF_P_/CLK (limit 58.8); cfg_clk 500 registers, insertion 220 ps (limit 1250), skew 11 ps, 6 ps from mean at u_link_close.stage2$_DFF_PN0_/CLK (limit 125.0); RC extracted here
   CHECK clock_tree_fast PASS clk 11522 registers, insertion 177 ps (limit 588), skew 35 ps, 28 ps from mean at u_histogram.g_ram[3].u_ram.u_ram/clk (limit 58.8); cfg_clk 500 registers, insertion 134 ps (limit 1250), skew 4 ps, 2 ps from mean at u_config.cfg_out_data[59]$_DFFE_PP_/CLK (limit 125.0); RC extracted here

``make eco-own-checks``:

.. code-block:: text

   CHECK pin_order PASS 494 south pins in the documented order, 38 west pins on the west edge
   CHECK pin_order FAIL south pin 131 is rec3_data[8], expected rec3_data[7]   [spoiled copy: this run must fail]
   CHECK slvt_share PASS 4.3% of 58,435 cells (2,514 SLVT, limit 32%) in 7_grid.v
   CHECK slvt_share FAIL 92.6% of 58,435 cells (54,112 SLVT, limit 32%) in all_slvt.v   [spoiled copy: this run must fail]
   CHECK output_registers PASS 115 output bits each driven by a flop through at most 5 buffers or inverters
   CHECK output_registers FAIL 1 of 115 output bits not from a flop: cfg_in_ready comes from the input cfg_in_valid   [spoiled copy: this run must fail]
   CHECK scan_shift PASS 16 chains, 11998 flops, lengths 496 to 771
   CHECK scan_sram_enable PASS 0 of 37120 SRAM edges enabled in 20 SRAMs
   CHECK scan_shift FAIL chain 0 does not return its pattern   [spoiled copy: this run must fail]
   CHECK scan_sram_enable PASS 0 of 37120 SRAM edges enabled in 20 SRAMs   [spoiled copy: this run must fail]
   CHECK scan_shift PASS 16 chains, 11998 flops, lengths 496 to 771   [spoiled copy: this run must fail]
   CHECK scan_sram_enable FAIL 1856 of 37120 SRAM edges enabled in 20 SRAMs   [spoiled copy: this run must fail]

``make speed-grade-own-checks``:

.. code-block:: text

   CHECK utilization PASS 53.0% of a 40,520 um2 core (cells 8,673, taps 152, macros 12,640 um2), fixed outline, limits 45 to 60%
   CHECK utilization FAIL 21.8% of a 40,520 um2 core (cells 8,673, taps 152, macros 0 um2), fixed outline, limits 45 to 60%   [spoiled copy: this run must fail]
   CHECK pin_order PASS 494 south pins in the documented order, 38 west pins on the west edge
   CHECK pin_order FAIL south pin 131 is rec3_data[8], expected rec3_data[7]   [spoiled copy: this run must fail]
   CHECK slvt_share PASS 10.4% of 62,152 cells (6,438 SLVT, limit 32%) in 7_grid.v
   CHECK slvt_share FAIL 88.3% of 62,152 cells (54,868 SLVT, limit 32%) in all_slvt.v   [spoiled copy: this run must fail]
   CHECK output_registers PASS 115 output bits each driven by a flop through at most 7 buffers or inverters
   CHECK output_registers FAIL 1 of 115 output bits not from a flop: cfg_in_ready comes from the input cfg_in_valid   [spoiled copy: this run must fail]
   CHECK reset_outputs PASS 0 of 787 samples of ev_valid, cfg_in_ready and cfg_out_valid unknown, the status read answered
   CHECK reset_outputs FAIL 405 of 787 samples of ev_valid, cfg_in_ready and cfg_out_valid unknown, the first ev_valid at 51000 ps   [spoiled copy: this run must fail]
   CHECK scan_shift PASS 16 chains, 12039 flops, lengths 496 to 771
   CHECK scan_sram_enable PASS 0 of 37240 SRAM edges enabled in 20 SRAMs
   CHECK scan_shift FAIL chain 1 of 546 flops has polarity 1   [spoiled copy: this run must fail]
   CHECK scan_sram_enable PASS 0 of 37240 SRAM edges enabled in 20 SRAMs   [spoiled copy: this run must fail]
   CHECK scan_shift PASS 16 chains, 12039 flops, lengths 496 to 771   [spoiled copy: this run must fail]
   CHECK scan_sram_enable FAIL 1862 of 37240 SRAM edges enabled in 20 SRAMs   [spoiled copy: this run must fail]
   CHECK clock_tree_fast FAIL no clock tree: clk drives 8477 pins straight from its port   [spoiled copy: this run must fail]
   CHECK clock_tree_slow PASS clk 11567 registers, insertion 287 ps (limit 500), skew 44 ps, 22 ps from mean at g_bank[12].u_bank.slot_data[14]$_DFFE_PP_/CLK (limit 50.0); cfg_clk 500 registers, insertion 212 ps (limit 1250), skew 11 ps, 6 ps from mean at u_link_cfg_reset.g_delay.delay_line[1]$_DFF_P_/CLK (limit 125.0); RC extracted here
   CHECK clock_tree_fast PASS clk 11567 registers, insertion 180 ps (limit 500), skew 29 ps, 20 ps from mean at g_bank[12].u_bank.slot_data[14]$_DFFE_PP_/CLK (limit 50.0); cfg_clk 500 registers, insertion 135 ps (limit 1250), skew 14 ps, 10 ps from mean at u_link_cfg_reset.g_delay.delay_line[0]$_DFF_P_/CLK (limit 125.0); RC extracted here
   CHECK same_pins PASS 532 pins in the order, layers and places of speed_grade/release-1.0.pins
   CHECK same_pins FAIL 1 differences from speed_grade/release-1.0.pins   [spoiled copy: this run must fail]

``make speed-grade-eco-own-checks``:

.. code-block:: text

   CHECK pin_order PASS 494 south pins in the documented order, 38 west pins on the west edge
   CHECK pin_order FAIL south pin 131 is rec3_data[8], expected rec3_data[7]   [spoiled copy: this run must fail]
   CHECK same_pins PASS 532 pins in the order, layers and places of speed_grade/release-1.0.pins
   CHECK same_pins FAIL 1 differences from speed_grade/release-1.0.pins   [spoiled copy: this run must fail]
   CHECK slvt_share PASS 10.4% of 62,152 cells (6,438 SLVT, limit 32%) in 7_grid.v
   CHECK slvt_share FAIL 88.3% of 62,152 cells (54,868 SLVT, limit 32%) in all_slvt.v   [spoiled copy: this run must fail]
   CHECK output_registers PASS 115 output bits each driven by a flop through at most 7 buffers or inverters
   CHECK output_registers FAIL 1 of 115 output bits not from a flop: cfg_in_ready comes from the input cfg_in_valid   [spoiled copy: this run must fail]
   CHECK scan_shift PASS 16 chains, 12039 flops, lengths 496 to 771
   CHECK scan_sram_enable PASS 0 of 37240 SRAM edges enabled in 20 SRAMs
   CHECK scan_shift FAIL chain 1 of 546 flops has polarity 1   [spoiled copy: this run must fail]
   CHECK scan_sram_enable PASS 0 of 37240 SRAM edges enabled in 20 SRAMs   [spoiled copy: this run must fail]
   CHECK scan_shift PASS 16 chains, 12039 flops, lengths 496 to 771   [spoiled copy: this run must fail]
   CHECK scan_sram_enable FAIL 1862 of 37240 SRAM edges enabled in 20 SRAMs   [spoiled copy: this run must fail]
   CHECK spare_use cells 215 of 300 PASS
   CHECK spare_use flops 4 of 6 PASS
   CHECK spare_use cells 301 of 300 FAIL   [spoiled copy: this run must fail]
   CHECK spare_use flops 4 of 6 PASS   [spoiled copy: this run must fail]
   CHECK spare_use flops 7 of 6 FAIL   [spoiled copy: this run must fail]
   CHECK spare_use cells 218 of 300 PASS   [spoiled copy: this run must fail]

``make compact-own-checks``:

.. code-block:: text

   CHECK die area PASS 34,997.3 um2, cap 35,000 um2
   CHECK utilization PASS 63.8% of a 33,232 um2 core (cells 8,433, taps 135, macros 12,640 um2), derived from the die, limits 50 to 80%
   CHECK die area PASS 34,997.3 um2, cap 35,000 um2   [spoiled copy: this run must fail]
   CHECK utilization FAIL 25.8% of a 33,232 um2 core (cells 8,433, taps 135, macros 0 um2), derived from the die, limits 50 to 80%   [spoiled copy: this run must fail]
   CHECK pin_order PASS 494 south pins in the documented order, 38 west pins on the west edge
   CHECK pin_order FAIL south pin 131 is rec3_data[8], expected rec3_data[7]   [spoiled copy: this run must fail]
   CHECK slvt_share PASS 4.3% of 59,445 cells (2,583 SLVT, limit 32%) in 7_grid.v
   CHECK slvt_share FAIL 92.3% of 59,445 cells (54,889 SLVT, limit 32%) in all_slvt.v   [spoiled copy: this run must fail]
   CHECK output_registers PASS 115 output bits each driven by a flop through at most 6 buffers or inverters
   CHECK output_registers FAIL 1 of 115 output bits not from a flop: cfg_in_ready comes from the input cfg_in_valid   [spoiled copy: this run must fail]
   CHECK reset_outputs PASS 0 of 787 samples of ev_valid, cfg_in_ready and cfg_out_valid unknown, the status read answered
   CHECK reset_outputs FAIL 405 of 787 samples of ev_valid, cfg_in_ready and cfg_out_valid unknown, the first ev_valid at 51000 ps   [spoiled copy: this run must fail]
   CHECK scan_shift PASS 16 chains, 11994 flops, lengths 496 to 767
   CHECK scan_sram_enable PASS 0 of 37120 SRAM edges enabled in 20 SRAMs
   CHECK scan_shift FAIL chain 1 of 424 flops has polarity 1   [spoiled copy: this run must fail]
   CHECK scan_sram_enable PASS 0 of 37120 SRAM edges enabled in 20 SRAMs   [spoiled copy: this run must fail]
   CHECK scan_shift PASS 16 chains, 11994 flops, lengths 496 to 767   [spoiled copy: this run must fail]
   CHECK scan_sram_enable FAIL 1856 of 37120 SRAM edges enabled in 20 SRAMs   [spoiled copy: this run must fail]
   CHECK clock_tree_fast FAIL no clock tree: clk drives 8432 pins straight from its port   [spoiled copy: this run must fail]
   CHECK clock_tree_slow PASS clk 11522 registers, insertion 302 ps (limit 588), skew 39 ps, 25 ps from mean at g_bank[8].u_bank.pending_data[55]$_DFFE_PP_/CLK (limit 58.8); cfg_clk 500 registers, insertion 218 ps (limit 1250), skew 12 ps, 6 ps from mean at u_config.beat_data[11]$_DFF_P_/CLK (limit 125.0); RC extracted here
   CHECK clock_tree_fast PASS clk 11522 registers, insertion 199 ps (limit 588), skew 38 ps, 23 ps from mean at u_histogram.g_ram[2].u_ram.u_ram/clk (limit 58.8); cfg_clk 500 registers, insertion 132 ps (limit 1250), skew 3 ps, 2 ps from mean at u_config.u_request_fifo.g_word[3].word_data[19]$_DFF_P_/CLK (limit 125.0); RC extracted here

``make compact-eco-own-checks``:

.. code-block:: text

   CHECK pin_order PASS 494 south pins in the documented order, 38 west pins on the west edge
   CHECK pin_order FAIL south pin 131 is rec3_data[8], expected rec3_data[7]   [spoiled copy: this run must fail]
   CHECK slvt_share PASS 4.4% of 59,635 cells (2,640 SLVT, limit 32%) in 7_grid.v
   CHECK slvt_share FAIL 92.2% of 59,635 cells (55,003 SLVT, limit 32%) in all_slvt.v   [spoiled copy: this run must fail]
   CHECK output_registers PASS 115 output bits each driven by a flop through at most 6 buffers or inverters
   CHECK output_registers FAIL 1 of 115 output bits not from a flop: cfg_in_ready comes from the input cfg_in_valid   [spoiled copy: this run must fail]
   CHECK scan_shift PASS 16 chains, 11998 flops, lengths 496 to 771
   CHECK scan_sram_enable PASS 0 of 37120 SRAM edges enabled in 20 SRAMs
   CHECK scan_shift FAIL chain 1 of 424 flops has polarity 1   [spoiled copy: this run must fail]
   CHECK scan_sram_enable PASS 0 of 37120 SRAM edges enabled in 20 SRAMs   [spoiled copy: this run must fail]
   CHECK scan_shift PASS 16 chains, 11998 flops, lengths 496 to 771   [spoiled copy: this run must fail]
   CHECK scan_sram_enable FAIL 1856 of 37120 SRAM edges enabled in 20 SRAMs   [spoiled copy: this run must fail]

``make handoff``:

.. code-block:: text

   CHECK handoff_views PASS 33 ports (532 bits) of the RTL alike in netlist, pin file, DEF, LEF, frangipani_pmu_slow.lib, frangipani_pmu_fast.lib; LEF size 322.272 by 131.76 as the die; clocks clk and cfg_clk in each Liberty; 2 SDC files generated, sourcing nothing
   CHECK handoff_views FAIL LEF lacks ev_ready   [spoiled copy: this run must fail]
   CHECK handoff_views FAIL no_clock.lib has no clock pin clk; no_clock.lib has no clock pin cfg_clk   [spoiled copy: this run must fail]
   CHECK handoff_views FAIL func_sourcing.sdc sources a file in line 2   [spoiled copy: this run must fail]
   CHECK handoff_sdc PASS func, func.sdc: setup and hold slack as with the project's constraints, overall, from the inputs and to the outputs
   CHECK handoff_sdc PASS shift, shift.sdc: setup and hold slack as with the project's constraints, overall, from the inputs and to the outputs
   CHECK handoff_sdc FAIL func, func_from_pin.sdc: setup slack overall, hold slack overall, setup slack from the inputs, hold slack from the inputs, setup slack to the outputs, hold slack to the outputs differ   [spoiled copy: this run must fail]

``make eco-handoff``:

.. code-block:: text

   CHECK handoff_views PASS 33 ports (532 bits) of the RTL alike in netlist, pin file, DEF, LEF, frangipani_pmu_slow.lib, frangipani_pmu_fast.lib; LEF size 322.272 by 131.76 as the die; clocks clk and cfg_clk in each Liberty; 2 SDC files generated, sourcing nothing
   CHECK handoff_views FAIL LEF lacks ev_ready   [spoiled copy: this run must fail]
   CHECK handoff_views FAIL no_clock.lib has no clock pin clk; no_clock.lib has no clock pin cfg_clk   [spoiled copy: this run must fail]
   CHECK handoff_views FAIL func_sourcing.sdc sources a file in line 2   [spoiled copy: this run must fail]
   CHECK handoff_sdc PASS func, func.sdc: setup and hold slack as with the project's constraints, overall, from the inputs and to the outputs
   CHECK handoff_sdc PASS shift, shift.sdc: setup and hold slack as with the project's constraints, overall, from the inputs and to the outputs
   CHECK handoff_sdc FAIL func, func_from_pin.sdc: setup slack overall, hold slack overall, setup slack from the inputs, hold slack from the inputs, setup slack to the outputs, hold slack to the outputs differ   [spoiled copy: this run must fail]

``make speed-grade-handoff``:

.. code-block:: text

   CHECK handoff_views PASS 33 ports (532 bits) of the RTL alike in netlist, pin file, DEF, LEF, frangipani_pmu_slow.lib, frangipani_pmu_fast.lib; LEF size 322.272 by 131.76 as the die; clocks clk and cfg_clk in each Liberty; 2 SDC files generated, sourcing nothing
   CHECK handoff_views FAIL LEF lacks ev_ready   [spoiled copy: this run must fail]
   CHECK handoff_views FAIL no_clock.lib has no clock pin clk; no_clock.lib has no clock pin cfg_clk   [spoiled copy: this run must fail]
   CHECK handoff_views FAIL func_sourcing.sdc sources a file in line 2   [spoiled copy: this run must fail]
   CHECK handoff_sdc PASS func, func.sdc: setup and hold slack as with the project's constraints, overall, from the inputs and to the outputs
   CHECK handoff_sdc PASS shift, shift.sdc: setup and hold slack as with the project's constraints, overall, from the inputs and to the outputs
   CHECK handoff_sdc FAIL func, func_from_pin.sdc: setup slack overall, hold slack overall, setup slack from the inputs, hold slack from the inputs, setup slack to the outputs, hold slack to the outputs differ   [spoiled copy: this run must fail]

``make speed-grade-eco-handoff``:

.. code-block:: text

   CHECK handoff_views PASS 33 ports (532 bits) of the RTL alike in netlist, pin file, DEF, LEF, frangipani_pmu_slow.lib, frangipani_pmu_fast.lib; LEF size 322.272 by 131.76 as the die; clocks clk and cfg_clk in each Liberty; 2 SDC files generated, sourcing nothing
   CHECK handoff_views FAIL LEF lacks ev_ready   [spoiled copy: this run must fail]
   CHECK handoff_views FAIL no_clock.lib has no clock pin clk; no_clock.lib has no clock pin cfg_clk   [spoiled copy: this run must fail]
   CHECK handoff_views FAIL func_sourcing.sdc sources a file in line 2   [spoiled copy: this run must fail]
   CHECK handoff_sdc PASS func, func.sdc: setup and hold slack as with the project's constraints, overall, from the inputs and to the outputs
   CHECK handoff_sdc PASS shift, shift.sdc: setup and hold slack as with the project's constraints, overall, from the inputs and to the outputs
   CHECK handoff_sdc FAIL func, func_from_pin.sdc: setup slack overall, hold slack overall, setup slack from the inputs, hold slack from the inputs, setup slack to the outputs, hold slack to the outputs differ   [spoiled copy: this run must fail]

``make compact-handoff``:

.. code-block:: text

   CHECK handoff_views PASS 33 ports (532 bits) of the RTL alike in netlist, pin file, DEF, LEF, frangipani_pmu_slow.lib, frangipani_pmu_fast.lib; LEF size 293.922 by 119.07 as the die; clocks clk and cfg_clk in each Liberty; 2 SDC files generated, sourcing nothing
   CHECK handoff_views FAIL LEF lacks ev_ready   [spoiled copy: this run must fail]
   CHECK handoff_views FAIL no_clock.lib has no clock pin clk; no_clock.lib has no clock pin cfg_clk   [spoiled copy: this run must fail]
   CHECK handoff_views FAIL func_sourcing.sdc sources a file in line 2   [spoiled copy: this run must fail]
   CHECK handoff_sdc PASS func, func.sdc: setup and hold slack as with the project's constraints, overall, from the inputs and to the outputs
   CHECK handoff_sdc PASS shift, shift.sdc: setup and hold slack as with the project's constraints, overall, from the inputs and to the outputs
   CHECK handoff_sdc FAIL func, func_from_pin.sdc: setup slack overall, hold slack overall, setup slack from the inputs, hold slack from the inputs, setup slack to the outputs, hold slack to the outputs differ   [spoiled copy: this run must fail]

``make compact-eco-handoff``:

.. code-block:: text

   CHECK handoff_views PASS 33 ports (532 bits) of the RTL alike in netlist, pin file, DEF, LEF, frangipani_pmu_slow.lib, frangipani_pmu_fast.lib; LEF size 293.922 by 119.07 as the die; clocks clk and cfg_clk in each Liberty; 2 SDC files generated, sourcing nothing
   CHECK handoff_views FAIL LEF lacks ev_ready   [spoiled copy: this run must fail]
   CHECK handoff_views FAIL no_clock.lib has no clock pin clk; no_clock.lib has no clock pin cfg_clk   [spoiled copy: this run must fail]
   CHECK handoff_views FAIL func_sourcing.sdc sources a file in line 2   [spoiled copy: this run must fail]
   CHECK handoff_sdc PASS func, func.sdc: setup and hold slack as with the project's constraints, overall, from the inputs and to the outputs
   CHECK handoff_sdc PASS shift, shift.sdc: setup and hold slack as with the project's constraints, overall, from the inputs and to the outputs
   CHECK handoff_sdc FAIL func, func_from_pin.sdc: setup slack overall, hold slack overall, setup slack from the inputs, hold slack from the inputs, setup slack to the outputs, hold slack to the outputs differ   [spoiled copy: this run must fail]

The routed netlists were compared with their RTL by ``make equivalence-routed`` (base, exit 0), ``make eco-equivalence`` (ECO revision, exit 0), ``make speed-grade-equivalence-routed`` (speed grade, exit 0), ``make speed-grade-eco-equivalence`` (the speed grade's ECO revision, exit 0), ``make compact-equivalence-routed`` (compact derivative, exit 0) and ``make compact-eco-equivalence`` (the compact derivative's ECO revision, exit 0), the base, the speed grade and the compact derivative against ``rtl/`` and the ECO revisions against ``rtl/`` with the patches of ``eco/``. Only exit status 0 counts as equal. Steps ``layouts-1.0`` and ``layouts-1.2`` compare the 850 MHz DEF files with release 1.0's routed layouts and release 1.2's repaired ones by their SHA-256 sums, and step ``layouts-1.4`` compares both speed grade revisions' DEF files with release 1.4's.
