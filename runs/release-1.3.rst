.. Written by tests/release_record.py from the logs of make release. Regenerate it; do not edit.

Release 1.3
===========

Release 1.3 is commit ``823f43c`` (823f43c22258af294ff871ec16510e254f8c65c3), built by ``make release`` from a clean clone with an empty build folder, finished on 2026-12-23 after 52 minutes, the three sign-off runs side by side. Every step ended with exit status 0, and all three sign-off runs ended SIGNOFF PASS with the release bars.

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
     - 112 s
   * - ``eco-layout``
     - ``make --no-print-directory eco-gds``
     - 0
     - 62 s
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
     - 80 s
   * - ``speed-grade-layout``
     - ``make --no-print-directory speed-grade-gds speed-grade-check-power-sources``
     - 0
     - 160 s
   * - ``unpack-cases``
     - ``make --no-print-directory unpack-cases``
     - 0
     - 0 s
   * - ``speed-grade-signoff``
     - ``signoff run signoff/frangipani_pmu_1ghz.toml --release -D build=build/speed_grade -j 4 --out build/speed_grade/signoff/frangipani_pmu_1ghz``
     - 0
     - 1828 s
   * - ``signoff``
     - ``signoff run signoff/frangipani_pmu.toml --release -j 4 --out build/signoff/frangipani_pmu``
     - 0
     - 1846 s
   * - ``eco-signoff``
     - ``signoff run signoff/frangipani_pmu_eco.toml --release -j 4 --out build/signoff/frangipani_pmu_eco``
     - 0
     - 1865 s
   * - ``own-checks``
     - ``make --no-print-directory own-checks``
     - 0
     - 112 s
   * - ``equivalence-routed``
     - ``make --no-print-directory equivalence-routed``
     - 0
     - 8 s
   * - ``handoff``
     - ``make --no-print-directory handoff``
     - 0
     - 38 s
   * - ``paths``
     - ``bash -c make --no-print-directory paths && cmp build/layout/reports/worst_paths.txt runs/grid_paths.txt``
     - 0
     - 145 s
   * - ``eco-equivalence``
     - ``make --no-print-directory eco-equivalence``
     - 0
     - 11 s
   * - ``eco-own-checks``
     - ``make --no-print-directory eco-own-checks``
     - 0
     - 5 s
   * - ``eco-handoff``
     - ``make --no-print-directory eco-handoff``
     - 0
     - 37 s
   * - ``eco-paths``
     - ``bash -c make --no-print-directory eco-paths && cmp build/eco/layout/reports/worst_paths.txt runs/eco-grid_paths.txt``
     - 0
     - 147 s
   * - ``speed-grade-own-checks``
     - ``make --no-print-directory speed-grade-own-checks``
     - 0
     - 120 s
   * - ``speed-grade-equivalence-routed``
     - ``make --no-print-directory speed-grade-equivalence-routed``
     - 0
     - 9 s
   * - ``speed-grade-spare-report``
     - ``bash -c make --no-print-directory speed-grade-spare-report && git diff --exit-code runs/spare_cells.txt``
     - 0
     - 15 s
   * - ``speed-grade-handoff``
     - ``make --no-print-directory speed-grade-handoff``
     - 0
     - 38 s
   * - ``speed-grade-paths``
     - ``bash -c make --no-print-directory speed-grade-paths && cmp build/speed_grade/layout/reports/worst_paths.txt runs/speed_grade_paths.txt``
     - 0
     - 150 s
   * - ``interface-timing``
     - ``bash -c make --no-print-directory interface-timing speed-grade-interface-timing && git diff --exit-code doc/integration.rst``
     - 0
     - 2 s
   * - ``pictures``
     - ``bash -c touch -d 2000-01-01 doc/layout.png doc/layout_clock.png doc/layout_grid.png doc/layout_eco.png && make --no-print-directory picture eco-picture speed-grade-picture && git diff --exit-code doc/layout.png doc/layout_clock.png doc/layout_grid.png doc/layout_eco.png doc/layout_speed_grade.png``
     - 0
     - 19 s

Figures
-------

From the three sign-off runs' reports (``report.json``). Setup is at SS and hold at FF unless named.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - ECO revision
     - Speed grade
   * - Setup slack, func, SS
     - +58.4 ps
     - +58.4 ps
     - +0.6 ps
   * - Hold slack, func, FF
     - +15.5 ps
     - +15.5 ps
     - +0.2 ps
   * - Hold slack, worst corner and mode
     - +15.5 ps
     - +15.5 ps
     - +0.2 ps
   * - Setup slack, shift, SS
     - +7385.0 ps
     - +7385.0 ps
     - +7460.1 ps
   * - Port skew
     - 33.1 ps
     - 33.0 ps
     - 24.1 ps
   * - Clock skew
     - 42.6 ps
     - 42.6 ps
     - 34.6 ps
   * - Clock latency, clk, SS
     - 261.5 ps
     - 261.5 ps
     - 260.4 ps
   * - Cells after synthesis
     - 48,541
     - 48,904
     - 50,376
   * - Placed cells
     - 58,246
     - 58,435
     - 61,499
   * - Registers
     - 12,002
     - 12,006
     - 12,002
   * - Die area
     - 42,463 um2
     - 42,463 um2
     - 42,463 um2
   * - Core area
     - 40,520 um2
     - 40,520 um2
     - 40,520 um2
   * - Utilization
     - 53.3 %
     - 53.4 %
     - 54.2 %
   * - Wire length
     - 570,384 um
     - 572,781 um
     - 574,385 um
   * - Router violations
     - 0
     - 0
     - 0
   * - DRC markers beyond stock rules
     - 0
     - 0
     - 0
   * - Static IR drop, worst rail
     - 1.46 %
     - 1.46 %
     - 1.24 %
   * - Power at the workload
     - 136.6 mW
     - 136.6 mW
     - 160.2 mW
   * - Records per 1,000 cycles
     - 8,000
     - 8,000
     - 8,000
   * - Record to event latency
     - 9 cycles
     - 9 cycles
     - 9 cycles
   * - Line coverage
     - 99.7 %
     - 99.7 %
     - 99.7 %
   * - Branch coverage
     - 99.2 %
     - 99.2 %
     - 99.2 %
   * - Mutants caught
     - 93.3 %
     - 93.3 %
     - 93.3 %
   * - ECO cells changed
     - not applicable
     - 189
     - not applicable
   * - ECO registers added
     - not applicable
     - 4
     - not applicable

Sign-off of the base revision
-----------------------------

.. code-block:: text

   N/A   lock         the clone has no locked originals beside it, so nothing was compared
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 34 s
   PASS  size         2 of 2 items passed, 37 s
   PASS  structure    7 of 7 items passed, 42 s
   PASS  design       14 of 14 items passed, 45 s
   PASS  grid         7 of 7 items passed, 54 s
   PASS  crossings    7 of 7 items passed, 115 s
   PASS  frozen       22 of 22 items passed, 143 s
   PASS  lvs          7 of 7 items passed, 208 s
   PASS  equiv        6 of 6 items passed, 265 s
   PASS  electrical   13 of 13 items passed, 368 s
   PASS  parasitics   3 of 3 items passed, 370 s
   PASS  corners      11 of 11 items passed, 370 s
   PASS  slack        42 of 42 items passed, 370 s
   PASS  bench        15 of 15 items passed, 447 s
   PASS  macros       11 of 11 items passed, 517 s
   PASS  rtl          6 of 6 items passed, 638 s
   PASS  routing      6 of 6 items passed, 747 s
   PASS  power        4 of 4 items passed, 908 s
   PASS  clocks       16 of 16 items passed, 922 s
   PASS  constrained  19 of 19 items passed, 922 s
   PASS  exceptions   3 of 3 items passed, 922 s
   PASS  sdc          21 of 21 items passed, 922 s
   PASS  coverage     3 of 3 items passed, 954 s
   PASS  ir           2 of 2 items passed, 1015 s
   PASS  gatesim      22 of 22 items passed, 1633 s
   PASS  drc          3 of 3 items passed, 1736 s
   PASS  mutants      2 of 2 items passed, 1839 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   figures: bench_records_per_kcycle=8000 bench_event_latency_cycles=9 bench_dump_dropped_records=80 synth_cells=48541 die_area_um2=42463 core_area_um2=40520 cell_area_um2=8822.8 wire_length_um=5.7038e+05 power_mw=136.64 period_ns=1.176 setup_slack_ns=0.058404 hold_slack_ns=0.015465 timed_endpoints=50955 exceptions=10 excepted_endpoints=26154 max_delays_ns=11.176
   SIGNOFF PASS frangipani_pmu: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

Sign-off of the ECO revision
----------------------------

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   lock         the clone has no locked originals beside it, so nothing was compared
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 34 s
   PASS  size         2 of 2 items passed, 41 s
   PASS  structure    7 of 7 items passed, 46 s
   PASS  grid         7 of 7 items passed, 52 s
   PASS  design       14 of 14 items passed, 53 s
   PASS  frozen       7 of 7 items passed, 131 s
   PASS  crossings    7 of 7 items passed, 190 s
   PASS  equiv        6 of 6 items passed, 193 s
   PASS  lvs          7 of 7 items passed, 244 s
   PASS  electrical   13 of 13 items passed, 314 s
   PASS  parasitics   3 of 3 items passed, 317 s
   PASS  slack        42 of 42 items passed, 318 s
   PASS  corners      11 of 11 items passed, 318 s
   PASS  macros       11 of 11 items passed, 319 s
   PASS  rtl          6 of 6 items passed, 356 s
   PASS  bench        16 of 16 items passed, 455 s
   PASS  coverage     3 of 3 items passed, 712 s
   PASS  exceptions   3 of 3 items passed, 842 s
   PASS  constrained  19 of 19 items passed, 843 s
   PASS  clocks       16 of 16 items passed, 843 s
   PASS  sdc          21 of 21 items passed, 843 s
   PASS  power        4 of 4 items passed, 874 s
   PASS  routing      6 of 6 items passed, 935 s
   PASS  ir           2 of 2 items passed, 1028 s
   PASS  gatesim      24 of 24 items passed, 1534 s
   PASS  drc          3 of 3 items passed, 1761 s
   PASS  mutants      2 of 2 items passed, 1858 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed, 0 s
   figures: bench_records_per_kcycle=8000 bench_event_latency_cycles=9 bench_dump_dropped_records=80 synth_cells=48904 die_area_um2=42463 core_area_um2=40520 cell_area_um2=8841 wire_length_um=5.7278e+05 power_mw=136.65 period_ns=1.176 setup_slack_ns=0.058414 hold_slack_ns=0.015462 timed_endpoints=50971 exceptions=10 excepted_endpoints=26162 max_delays_ns=11.176 eco_cells_changed=189 eco_registers_added=4
   SIGNOFF PASS frangipani_pmu_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

Sign-off of the speed grade
---------------------------

.. code-block:: text

   N/A   lock         the clone has no locked originals beside it, so nothing was compared
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 35 s
   PASS  placement    4 of 4 items passed, 36 s
   PASS  structure    7 of 7 items passed, 42 s
   PASS  design       14 of 14 items passed, 50 s
   PASS  grid         7 of 7 items passed, 54 s
   PASS  crossings    7 of 7 items passed, 120 s
   PASS  frozen       22 of 22 items passed, 155 s
   PASS  lvs          7 of 7 items passed, 256 s
   PASS  equiv        6 of 6 items passed, 262 s
   PASS  rtl          6 of 6 items passed, 262 s
   PASS  electrical   13 of 13 items passed, 426 s
   PASS  parasitics   3 of 3 items passed, 427 s
   PASS  slack        42 of 42 items passed, 428 s
   PASS  corners      11 of 11 items passed, 428 s
   PASS  coverage     3 of 3 items passed, 460 s
   PASS  macros       11 of 11 items passed, 460 s
   PASS  power        4 of 4 items passed, 473 s
   PASS  ir           2 of 2 items passed, 662 s
   PASS  routing      6 of 6 items passed, 852 s
   PASS  bench        15 of 15 items passed, 890 s
   PASS  clocks       16 of 16 items passed, 908 s
   PASS  exceptions   3 of 3 items passed, 908 s
   PASS  constrained  19 of 19 items passed, 908 s
   PASS  sdc          21 of 21 items passed, 908 s
   PASS  gatesim      22 of 22 items passed, 1356 s
   PASS  drc          3 of 3 items passed, 1762 s
   PASS  mutants      2 of 2 items passed, 1822 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   figures: bench_records_per_kcycle=8000 bench_event_latency_cycles=9 bench_dump_dropped_records=80 synth_cells=50376 die_area_um2=42463 core_area_um2=40520 cell_area_um2=9182.2 wire_length_um=5.7438e+05 power_mw=160.23 period_ns=1 setup_slack_ns=0.000587 hold_slack_ns=0.000249 timed_endpoints=51045 exceptions=10 excepted_endpoints=26154 max_delays_ns=11
   SIGNOFF PASS frangipani_pmu_1ghz: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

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

   CHECK utilization PASS 53.0% of a 40,520 um2 core (cells 8,667, taps 152, macros 12,640 um2), fixed outline, limits 45 to 60%
   CHECK utilization FAIL 21.8% of a 40,520 um2 core (cells 8,667, taps 152, macros 0 um2), fixed outline, limits 45 to 60%   [spoiled copy: this run must fail]
   CHECK pin_order PASS 494 south pins in the documented order, 38 west pins on the west edge
   CHECK pin_order FAIL south pin 131 is rec3_data[8], expected rec3_data[7]   [spoiled copy: this run must fail]
   CHECK slvt_share PASS 1.3% of 61,499 cells (809 SLVT, limit 32%) in 7_grid.v
   CHECK slvt_share FAIL 96.2% of 61,499 cells (59,177 SLVT, limit 32%) in all_slvt.v   [spoiled copy: this run must fail]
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
   CHECK clock_tree_slow PASS clk 11567 registers, insertion 282 ps (limit 500), skew 35 ps, 24 ps from mean at u_histogram.g_ram[3].u_ram.u_ram/clk (limit 50.0); cfg_clk 500 registers, insertion 215 ps (limit 1250), skew 17 ps, 10 ps from mean at u_config.beat_data[6]$_DFF_P_/CLK (limit 125.0); RC extracted here
   CHECK clock_tree_fast PASS clk 11567 registers, insertion 180 ps (limit 500), skew 32 ps, 24 ps from mean at u_histogram.g_ram[3].u_ram.u_ram/clk (limit 50.0); cfg_clk 500 registers, insertion 129 ps (limit 1250), skew 7 ps, 4 ps from mean at u_config.beat_data[6]$_DFF_P_/CLK (limit 125.0); RC extracted here
   CHECK same_pins PASS 532 pins in the order, layers and places of speed_grade/release-1.0.pins
   CHECK same_pins FAIL 1 differences from speed_grade/release-1.0.pins   [spoiled copy: this run must fail]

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

The routed netlists were compared with their RTL by ``make equivalence-routed`` (base, exit 0), ``make eco-equivalence`` (ECO revision, exit 0) and ``make speed-grade-equivalence-routed`` (speed grade, exit 0), each against ``rtl/``; only exit status 0 counts as equal. Steps ``layouts-1.0`` and ``layouts-1.2`` compare the 850 MHz DEF files with release 1.0's routed layouts and release 1.2's repaired ones by their SHA-256 sums.
