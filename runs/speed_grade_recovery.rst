Speed grade from the released RTL
=================================

Releases 1.1 and 1.2 built the 1 GHz speed grade from RTL of its own for the bank engine,
the configuration unit, the histogram and the event queue. That RTL cost 6,498 cells after
synthesis and was a second source of the block's function, with its own mutant survivors and
equivalence proof. Release 1.3 builds level ``frangipani_pmu_1ghz`` from ``rtl/`` with the
released ``COALESCE_ENTRIES`` of 6, and adds spare cells for a metal-only ECO. Every layout
below was ``make speed-grade-gds`` at 4 threads (2 to 3 minutes) and each sign-off a full
``make speed-grade-signoff`` at ``-j 4`` (32 to 33 minutes).

What was kept and derived again
-------------------------------

The level keeps its locked limits, ports, pin file, SRAM places, core and die, and three flow
steps that the speed grade needed. Their settings were read again from this netlist.

``make speed-grade-sram-write-legs`` times the clock tree stage before any repair
(``4_1_tree``, placement parasitics, FF) into the bank SRAMs' ``wd_in`` by start register:

.. code-block:: text

   register                    paths   worst ps
   drain_entry                   439       -2.6
   drain_valid                   962       -4.3
   entry_ends                   1468      +10.6
   entry_sum                    4919       +5.9
   pending_data                 1570      -30.9
   sweep_active                  209      +12.5

``pending_data`` is the short leg of the write-data multiplexer and misses by 31 ps, and
``drain_valid`` and ``sweep_active`` are its selects, so those three take delay cells ahead of
the multiplexer (``SRAM_HOLD_REGISTERS``). ``drain_entry``, ``entry_sum`` and ``entry_ends``
reach ``wd_in`` through the drained entry's updated word, which is the read-modify-write
forward, so delay at their start would cost setup there, and they are left to hold repair.
The step put 1,002 delay cells on the short legs in four rounds (903, 89, 7 and 3 legs), and a
trial with six rounds found nothing more after the fourth. Of the 1,024 ``wd_in`` pins of the
final layout, 993 are driven by the multiplexer's own gates, 17 by setup repair's buffers and
14 by hold buffers that the repair on the routed design added (release 1.2: 2 and 7).

The SRAM clock step left every SRAM within 26 ps of the flops' mean arrival (298 to 334 ps
against 308 ps) and added no buffer, so its 25 ps window stands. The regional M8 grid stage
runs with the speed grade's strap settings, and its M8 by region is unchanged, because the
straps follow the rails and the SRAMs, not the cells.

Runs
----

``sgr-1``: the layout with the first spare set and no leakage recovery, signed off without
``--record``. Every check passed but ``record``, which compared against release 1.2's figures:
setup +41.8 ps, hold +11.5 ps, 62,573 cells placed, leakage 2.613 mW against 2.600 mW.

The released RTL closes at 1 GHz with more fast cells than the speed grade's own RTL: 7,004 LVT
and 1,790 SLVT cells routed, against 4,856 and 636. Leakage rose with them. Two steps take the
slack beyond the margins back into slower cells:

* ``repair_timing -recover_power`` on global routes, above 25 ps of setup slack
  (``POWER_RECOVERY``, ``flow/global_route.tcl``);
* ``flow/vt_recovery.tcl`` on the routed design, which turns SLVT and LVT cells to RVT, or
  SLVT to LVT, where the cell keeps 10 ps of setup slack on extracted wires. The three
  flavors share footprint and pins, so no route changes. In the final layout it turned 562
  SLVT cells to RVT, 149 to LVT and 3,131 LVT cells to RVT, and kept 1,726.

With a margin of 20 ps, the cells' leakage summed from the TT Liberty tables stayed above
release 1.2's, so 10 ps was used. That estimate was not signed off. Spare sets of LVT, SLVT and RVT were tried (trial below).

``sgr-2``: the final layout, full sign-off with ``--record``, ``SIGNOFF PASS``. Its verdict
lines, own checks and equivalence verdict are in ``runs/speed_grade_recovery_signoff.txt``.

Before and after
----------------

Both columns are sign-off runs at the same workload (TT). Cells are counted from the routed
netlists with ``flow/cell_report.py``. The spares are counted apart.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (``sg-5``)
     - ``sgr-1``
     - ``sgr-2``
   * - Cells after synthesis
     - 55,039
     - 50,376
     - 50,376
   * - Function cells placed and routed
     - 65,148
     - 61,605
     - 60,331
   * - Logic, buffers and inverters, flops, clock gates, ties (function cells)
     - 33,130, 19,800, 12,002, 114, 102
     - not counted
     - 28,557, 19,557, 12,002, 114, 101
   * - Spare cells (gates, flops, ties)
     - none
     - 968 (827, 45, 96)
     - 1,168 (999, 45, 124)
   * - Standard-cell area
     - 9,544.1 um2
     - 9,212.5 um2
     - 9,182.2 um2, of which spares 116.3 um2
   * - Utilization, placement (own check) and routed
     - 53.9%, 55.1%
     - 52.9%, 54.3%
     - 53.0%, 54.2%, spares included
   * - Leakage power
     - 2.600 mW
     - 2.613 mW
     - 2.599 mW
   * - Switching power
     - 6.217 mW
     - 6.183 mW
     - 6.154 mW
   * - Internal power
     - 66.76 mW
     - 66.80 mW
     - 66.71 mW
   * - Total power
     - 160.34 mW
     - 160.36 mW
     - 160.23 mW
   * - Setup, func, SS
     - +63.4 ps
     - +41.8 ps
     - +0.6 ps
   * - Hold, worst, FF
     - +7.8 ps
     - +11.5 ps
     - +0.2 ps
   * - SLVT share (own check)
     - 1.0%
     - 2.9%
     - 1.3%
   * - Wire length
     - 588,466 um
     - 576,003 um
     - 574,385 um
   * - Drop, worst rail, at origins 10.368, 12.690, 15.066, 17.442, 19.818 um
     - 1.24% worst of five
     - 1.24% at 15.066 um
     - 0.87, 0.84, 1.24, 1.23, 1.14% (VDD); VSS at most 1.17%
   * - M8 by region (VDD, strip, channels 1 to 5, over SRAMs)
     - 25,436, 5,113, 5,155, 5,166, 5,155, 5,107, 11,541 um
     - the same
     - the same

The own RTL bought 21.6 ps of setup (sg-5 against ``sgr-1``, sign-off against sign-off).
Release 1.3 spends that and most of the rest on leakage: the setup left is +0.6 ps
(``u_config.response_beat[41]`` from ``u_config.access_bank[2]``) on top of the locked 35 ps
of uncertainty. Hold is +0.2 ps from ``scan_in[2]`` to a scan flop's SI in ``func``, a path
whose 0 to 200 ps budget exists only for the scan ports' timing in that mode. Leakage is
0.03% under release 1.2's, because nearly all of it is the SRAMs', and the cells' part is
where release 1.2's was. Switching power fell 1% with 2.4% less wire and 3,600 fewer cells,
internal power barely moved because the flops and the clock tree are the same, and the total
fell 0.1 mW. Worst paths per group are in ``runs/speed_grade_paths.txt``.

Spare cells
-----------

``flow/spare_cells.tcl`` places them after global placement, before the stitch. The record
``runs/spare_cells.txt`` (``make speed-grade-spare-report``) has the table by function and
region and each spare flop's leaf and chain, and fails on a netlist with a spare flop on a
clock gate's output, a spare gate input on a function net, or a spare flop out of its chain.

.. list-table::
   :header-rows: 1

   * - Clusters
     - Place
     - Each holds
   * - 12 strip, 17 channel
     - 36 by 18 um pitch where global placement put 150 cells or more
     - INV x2, NAND2, NOR2, AND2, OR2, AO21, OA21, AO32, AO222, BUFx2, BUFx4, BUFx6f,
       HB1, HB3 and one scan flop, RVT
   * - 9 queue
     - 12 um pitch among the event FIFOs, where 40 FIFO cells or more stand
     - INV x2, AO221 x2, AO32 x4, AO21, AND2, LVT
   * - arbiter
     - at the mean place of ``u_event_queue.pointer``
     - 462 gates in LVT (23 logic functions and three buffer strengths), 12 HB1, HB2 and
       HB3 delay cells in RVT, and 16 scan flops

The arbiter's cluster holds, for each gate function, twice the larger of the 850 MHz patch's
count and the 1 GHz patch's. Spare gates and their ties are ``dont_touch``, and the 45 spare
flops are on leaves of the ungated ``clk`` tree (5 or 6 buffers from the port, no clock gate),
in 16 chains of 496 to 771 flops. How the checks treat them:

* The floorplan, scan shift, clock tree and crossing checks pass with them: the scan shift
  check shifts 12,039 flops, the clock tree check counts 11,567 ``clk`` sinks.
* The equivalence proofs (sign-off's and ``make speed-grade-equivalence-routed``) see no
  difference, because spare gates drive nothing and spare flops load 0 in ``func``.
* The mutants mutate ``rtl/``, which has no spares. Gate simulation runs the final netlist
  with them.
* Utilization and cell counts above include them where named.

Trial of the critical-first patch (SR-3)
----------------------------------------

``make speed-grade-spare-trial`` (about 45 s) times the routed layout at SS on the flow's
extraction, writes budgets at 1,000 ps for the patch's inputs and outputs per bank,
synthesizes ``eco/pmu_event_critical_patch.sv`` against them, finds its connection points with
``flow/eco_patch.py``, maps each gate onto the nearest free spare of its function, and times
the mapped patch with wires estimated from placement in one session a corner. The excerpt is
``runs/spare_trial.txt``. On ``sgr-2``'s layout:

.. list-table::
   :header-rows: 1

   * - Case
     - Unpatched
     - Patched
   * - Setup at SS, spares as placed
     - -69.5 ps
     - -202.7 ps, 36 of 104 patch endpoints failing
   * - Setup at TT
     - +106.2 ps
     - +84.2 ps
   * - Hold at FF
     - +19.8 ps
     - +19.8 ps
   * - SS, used spares with the masters synthesis chose
     - 
     - -198.7 ps
   * - SS, used spares turned SLVT
     - 
     - -115.7 ps
   * - SS, used spares SLVT and stronger
     - 
     - -98.0 ps
   * - SS, every gate a new cell where its logic is
     - 
     - -129.2 ps

192 of the 194 patch gates found a spare of their function (two AO332 did not), at 3.8 um
from their ideal place on average. No touched net misses a slew or load limit, and no buffer
or delay cell was needed. The estimate reads the unpatched layout 79 ps worse than the flow's
extraction (-69.5 against +8.5 ps). At SS the patch misses with every spare set tried: with
the first set (LVT, no leakage recovery) it missed by 250 ps, with SLVT spares by 236 ps, and
even as new cells placed where their logic is by 44 to 129 ps over the layouts tried. The
worst paths run from a bank FIFO's read pointer (bank 1 here, bank 6 in earlier layouts)
through 9 to 12 patch cells into ``ev_data``. So the spare set holds
the patch by function and count and meets TT and FF, but the critical-first order at 1 GHz
needs a patch of another structure before a metal-only ECO can meet SS. The spares stay LVT
beside the arbiter, since SLVT gained too little to close the gap and would have cost more
leakage than release 1.3 recovered. The patch's function mix also moves with its budgets
(AO22, AO33, OAI21, AO332 and OA33 appeared in one run or another), so a later ECO should
synthesize the patch with only the spare functions allowed. The trial changes no released
database; it works on a copy in ``build/speed_grade/spare_trial``.

Checks
------

``sgr-2``'s own checks all passed, and both spoiled copies of each failed as they must. The
routed netlist is equivalent to ``rtl/`` (``make speed-grade-equivalence-routed``, exit 0,
registers free). Mutants: 28 of 30 (``tb/README.rst``). DRC: three draws beyond the default
(seeds 13, 17 and 19) were clean beyond the stock rules, 197 of 462 windows in all
(``runs/speed_grade_drc_windows.txt``). The layout picture by unit with the spares marked is
``doc/layout_speed_grade.png``.

Not done: the patch was not routed or extracted on the spares, and no formal proof of the
mapped patch was run (the trial compares it with the ECO RTL's netlist at every register
over 1,024 random states). The 850 MHz revisions were rebuilt with the changed scripts and
came out as release 1.0's and release 1.2's DEF files.
