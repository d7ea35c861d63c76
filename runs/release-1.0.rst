.. Written by tests/release_record.py from the logs of make release. Regenerate it; do not edit.

Release 1.0
===========

Release 1.0 is commit ``f06999b`` (f06999bf4b7eb0c8d724b7e4213c5791390e4d69), built by ``make release`` from a clean clone with an empty build folder, finished on 2026-12-22 after 79 minutes of steps. Every step ended with exit status 0, and both sign-off runs ended SIGNOFF PASS with the release bars.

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
     - 191 s
   * - ``eco-layout``
     - ``make --no-print-directory eco-gds``
     - 0
     - 91 s
   * - ``signoff``
     - ``signoff run signoff/frangipani_pmu.toml --release -j 4 --out build/signoff/frangipani_pmu``
     - 0
     - 1859 s
   * - ``own-checks``
     - ``make --no-print-directory own-checks``
     - 0
     - 192 s
   * - ``equivalence-routed``
     - ``make --no-print-directory equivalence-routed``
     - 0
     - 14 s
   * - ``handoff``
     - ``make --no-print-directory handoff``
     - 0
     - 48 s
   * - ``paths``
     - ``bash -c make --no-print-directory paths && cmp build/layout/reports/worst_paths.txt runs/route4_paths.txt``
     - 0
     - 205 s
   * - ``eco-equivalence``
     - ``make --no-print-directory eco-equivalence``
     - 0
     - 11 s
   * - ``eco-signoff``
     - ``signoff run signoff/frangipani_pmu_eco.toml --release -j 4 --out build/signoff/frangipani_pmu_eco``
     - 0
     - 1789 s
   * - ``eco-own-checks``
     - ``make --no-print-directory eco-own-checks``
     - 0
     - 10 s
   * - ``eco-handoff``
     - ``make --no-print-directory eco-handoff``
     - 0
     - 62 s
   * - ``eco-paths``
     - ``bash -c make --no-print-directory eco-paths && cmp build/eco/layout/reports/worst_paths.txt runs/eco-route4_paths.txt``
     - 0
     - 259 s
   * - ``interface-timing``
     - ``bash -c make --no-print-directory interface-timing && git diff --exit-code doc/integration.rst``
     - 0
     - 1 s
   * - ``pictures``
     - ``bash -c touch -d 2000-01-01 doc/layout.png doc/layout_clock.png doc/layout_eco.png && make --no-print-directory picture eco-picture && git diff --exit-code doc/layout.png doc/layout_clock.png doc/layout_eco.png``
     - 0
     - 17 s

Figures
-------

From the two sign-off runs' reports (``report.json``). Setup is at SS and hold at FF unless named.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - ECO revision
   * - Setup slack, func, SS
     - +58.8 ps
     - +58.8 ps
   * - Hold slack, func, FF
     - +15.6 ps
     - +15.6 ps
   * - Hold slack, worst corner and mode
     - +15.6 ps
     - +15.6 ps
   * - Setup slack, shift, SS
     - +7387.6 ps
     - +7387.6 ps
   * - Port skew
     - 32.4 ps
     - 32.4 ps
   * - Clock skew
     - 42.0 ps
     - 42.0 ps
   * - Clock latency, clk, SS
     - 258.7 ps
     - 258.7 ps
   * - Cells after synthesis
     - 48,541
     - 48,904
   * - Placed cells
     - 58,246
     - 58,435
   * - Registers
     - 12,002
     - 12,006
   * - Die area
     - 42,463 um2
     - 42,463 um2
   * - Core area
     - 40,520 um2
     - 40,520 um2
   * - Utilization
     - 53.3 %
     - 53.4 %
   * - Wire length
     - 570,384 um
     - 572,781 um
   * - Router violations
     - 0
     - 0
   * - DRC markers beyond stock rules
     - 0
     - 0
   * - Static IR drop, worst rail
     - 2.51 %
     - 2.51 %
   * - Power at the workload
     - 136.6 mW
     - 136.6 mW
   * - Records per 1,000 cycles
     - 8,000
     - 8,000
   * - Record to event latency
     - 9 cycles
     - 9 cycles
   * - Line coverage
     - 99.7 %
     - 99.7 %
   * - Branch coverage
     - 99.2 %
     - 99.2 %
   * - Mutants caught
     - 93.3 %
     - 93.3 %
   * - ECO cells changed
     - not applicable
     - 189
   * - ECO registers added
     - not applicable
     - 4

Sign-off of the base revision
-----------------------------

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   lock         the clone has no locked originals beside it, so nothing was compared
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 32 s
   PASS  size         2 of 2 items passed, 36 s
   PASS  structure    7 of 7 items passed, 43 s
   PASS  grid         7 of 7 items passed, 57 s
   PASS  design       14 of 14 items passed, 75 s
   PASS  equiv        6 of 6 items passed, 155 s
   PASS  lvs          7 of 7 items passed, 208 s
   PASS  rtl          6 of 6 items passed, 318 s
   PASS  parasitics   3 of 3 items passed, 491 s
   PASS  electrical   13 of 13 items passed, 491 s
   PASS  slack        42 of 42 items passed, 493 s
   PASS  corners      11 of 11 items passed, 493 s
   PASS  crossings    7 of 7 items passed, 546 s
   PASS  macros       11 of 11 items passed, 625 s
   PASS  bench        14 of 14 items passed, 626 s
   PASS  routing      6 of 6 items passed, 710 s
   PASS  coverage     3 of 3 items passed, 714 s
   PASS  power        4 of 4 items passed, 872 s
   PASS  ir           2 of 2 items passed, 1055 s
   PASS  gatesim      20 of 20 items passed, 1286 s
   PASS  exceptions   3 of 3 items passed, 1470 s
   PASS  constrained  19 of 19 items passed, 1471 s
   PASS  clocks       16 of 16 items passed, 1471 s
   PASS  sdc          21 of 21 items passed, 1471 s
   PASS  drc          3 of 3 items passed, 1778 s
   PASS  mutants      2 of 2 items passed, 1850 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   figures: bench_records_per_kcycle=8000 bench_event_latency_cycles=9 bench_dump_dropped_records=80 synth_cells=48541 die_area_um2=42463 core_area_um2=40520 cell_area_um2=8822.8 wire_length_um=5.7038e+05 power_mw=136.62 period_ns=1.176 setup_slack_ns=0.058837 hold_slack_ns=0.015575 timed_endpoints=50955 exceptions=10 excepted_endpoints=26154 max_delays_ns=11.176
   SIGNOFF PASS frangipani_pmu: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Sign-off of the ECO revision
----------------------------

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   lock         the clone has no locked originals beside it, so nothing was compared
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 40 s
   PASS  size         2 of 2 items passed, 48 s
   PASS  structure    7 of 7 items passed, 57 s
   PASS  grid         7 of 7 items passed, 59 s
   PASS  design       14 of 14 items passed, 101 s
   PASS  frozen       7 of 7 items passed, 162 s
   PASS  lvs          7 of 7 items passed, 256 s
   PASS  crossings    7 of 7 items passed, 324 s
   PASS  equiv        6 of 6 items passed, 365 s
   PASS  parasitics   3 of 3 items passed, 499 s
   PASS  electrical   13 of 13 items passed, 499 s
   PASS  slack        42 of 42 items passed, 501 s
   PASS  corners      11 of 11 items passed, 501 s
   PASS  routing      6 of 6 items passed, 828 s
   PASS  rtl          6 of 6 items passed, 908 s
   PASS  bench        15 of 15 items passed, 908 s
   PASS  power        4 of 4 items passed, 1107 s
   PASS  coverage     3 of 3 items passed, 1143 s
   PASS  exceptions   3 of 3 items passed, 1208 s
   PASS  clocks       16 of 16 items passed, 1208 s
   PASS  constrained  19 of 19 items passed, 1208 s
   PASS  sdc          21 of 21 items passed, 1208 s
   PASS  macros       11 of 11 items passed, 1237 s
   PASS  ir           2 of 2 items passed, 1261 s
   PASS  gatesim      22 of 22 items passed, 1314 s
   PASS  drc          3 of 3 items passed, 1702 s
   PASS  mutants      2 of 2 items passed, 1775 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed, 0 s
   figures: bench_records_per_kcycle=8000 bench_event_latency_cycles=9 bench_dump_dropped_records=80 synth_cells=48904 die_area_um2=42463 core_area_um2=40520 cell_area_um2=8841 wire_length_um=5.7278e+05 power_mw=136.63 period_ns=1.176 setup_slack_ns=0.058848 hold_slack_ns=0.01557 timed_endpoints=50971 exceptions=10 excepted_endpoints=26162 max_delays_ns=11.176 eco_cells_changed=189 eco_registers_added=4
   SIGNOFF PASS frangipani_pmu_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

Own checks
----------

Each own check also runs on a spoiled copy, and make fails unless that run fails. The lines of those runs are marked.

``make own-checks``:

.. code-block:: text

   CHECK utilization PASS 52.3% of a 40,520 um2 core (cells 8,389, taps 152, macros 12,640 um2), target 52%, limits 45 to 60%
   CHECK utilization FAIL 21.1% of a 40,520 um2 core (cells 8,389, taps 152, macros 0 um2), target 52%, limits 45 to 60%   [spoiled copy: this run must fail]
   CHECK pin_order PASS 494 south pins in the documented order, 38 west pins on the west edge
   CHECK pin_order FAIL south pin 131 is rec3_data[8], expected rec3_data[7]   [spoiled copy: this run must fail]
   CHECK slvt_share PASS 4.2% of 58,246 cells (2,458 SLVT, limit 32%) in 6_final.v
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
   CHECK clock_tree_slow PASS clk 11522 registers, insertion 284 ps (limit 588), skew 43 ps, 32 ps from mean at u_histogram.g_ram[3].u_ram.u_ram/clk (limit 58.8); cfg_clk 500 registers, insertion 219 ps (limit 1250), skew 12 ps, 6 ps from mean at u_link_close.stage2$_DFF_PN0_/CLK (limit 125.0); RC extracted here
   CHECK clock_tree_fast PASS clk 11522 registers, insertion 175 ps (limit 588), skew 34 ps, 28 ps from mean at u_histogram.g_ram[3].u_ram.u_ram/clk (limit 58.8); cfg_clk 500 registers, insertion 134 ps (limit 1250), skew 4 ps, 2 ps from mean at u_config.cfg_out_data[59]$_DFFE_PP_/CLK (limit 125.0); RC extracted here

``make eco-own-checks``:

.. code-block:: text

   CHECK pin_order PASS 494 south pins in the documented order, 38 west pins on the west edge
   CHECK pin_order FAIL south pin 131 is rec3_data[8], expected rec3_data[7]   [spoiled copy: this run must fail]
   CHECK slvt_share PASS 4.3% of 58,435 cells (2,514 SLVT, limit 32%) in 6_final.v
   CHECK slvt_share FAIL 92.6% of 58,435 cells (54,112 SLVT, limit 32%) in all_slvt.v   [spoiled copy: this run must fail]
   CHECK output_registers PASS 115 output bits each driven by a flop through at most 5 buffers or inverters
   CHECK output_registers FAIL 1 of 115 output bits not from a flop: cfg_in_ready comes from the input cfg_in_valid   [spoiled copy: this run must fail]
   CHECK scan_shift PASS 16 chains, 11998 flops, lengths 496 to 771
   CHECK scan_sram_enable PASS 0 of 37120 SRAM edges enabled in 20 SRAMs
   CHECK scan_shift FAIL chain 0 does not return its pattern   [spoiled copy: this run must fail]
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

The routed netlists were compared with their RTL by ``make equivalence-routed`` (base, exit 0) and ``make eco-equivalence`` (ECO revision, exit 0); only exit status 0 counts as equal.
