Critical-first ECO of the speed grade
=====================================

Release 1.3's speed grade could not carry the critical-first patch: its spare trial missed
SS by 203 ps with the spares as placed, and its two leakage steps had spent the setup
(+0.6 ps) and hold (+0.2 ps) that a metal-only ECO would need, for 0.5% of the leakage.
Release 1.4 builds the speed grade's base again, ready for the patch, and then makes the
ECO revision ``frangipani_pmu_1ghz_eco`` on the new base's routed database, metal-only on
its spares. This record covers the runs that decided both.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - What it is
     - Figures
   * - ``sgw-1``
     - The whole ECO RTL at 1 GHz on the speed grade's floorplan through global route, no
       spares, no cone settings (``make speed-grade-eco-whole``, commit ``48d8137``)
     - WNS +40.4 ps at SS, worst critical-first path +60.1 ps (slot critical bit of bank 5
       to ``ev_data[24]``, 23 cells), ``runs/speed_grade_eco_whole.txt``
   * - ``sgb-t1`` to ``sgb-t4``
     - Bases built while the cone settings and the spares were chosen, each with the spare
       trial and, where noted, the routed ECO (table below)
     - trial from -215.4 to -14.6 ps at SS on estimated wires
   * - ``sgb-1``
     - The final base (commit ``48d8137``), ``make speed-grade-signoff SIGNOFF_FLAGS=--record``
     - ``SIGNOFF PASS``, setup +44.5 ps, hold +2.9 ps
   * - ``sge-0``
     - The ECO on ``sgb-1`` with the taps found over 1,024 random states, full sign-off
     - slack passed, ``equiv``, ``rtl`` and ``structure`` failed
   * - ``sge-1``
     - The ECO on ``sgb-1`` (commit ``3e13c1e``), ``make speed-grade-eco-signoff
       SIGNOFF_FLAGS=--record``
     - ``SIGNOFF PASS``, setup +44.5 ps, hold +2.8 ps, 211 spares taken up
   * - ``sgb-1-placed``
     - The spare trial on ``sgb-1``'s clock tree stage, a placed copy (CE-1)
     - patch -57.8 ps at SS on estimated wires

The verdict lines, own checks and equivalence verdicts of ``sgb-1`` and ``sge-1`` are in
``runs/speed_grade_eco_signoff.txt``, their worst paths in ``runs/speed_grade_paths.txt``
and ``runs/speed_grade_eco_paths.txt``, and the trial on the final base in
``runs/spare_trial.txt``.

What the function needs
-----------------------

``sgw-1`` synthesizes the ECO RTL whole, with its one shared masked-first selection, and
lays it out to global route. It closes at 1 GHz with +40.4 ps at SS and +60.1 ps on the
worst critical-first path, so the function itself fits the clock. It says nothing about
the patch on the spares, which is a second round-robin beside the base arbiter on fixed
cells.

The base
--------

The two leakage steps are gone from ``flow/speed_grade.mk``. The flow holds slack on the
arbiter's cone with a setup uncertainty of 135 ps in place of 35 ps on its 117 registers,
in the layout steps only, and gathers the 80 registers that the critical test reads within
10 um of the arbiter after global placement (*Floorplan*, section "The speed grade's event
arbiter"). The 100 ps are release 1.3's shortfall after its calibration. The arbiter's and
the queue clusters' spares are SLVT. Each base was judged by the spare trial on its routed
layout at SS:

.. list-table::
   :header-rows: 1

   * - Base
     - Change
     - Patch on spares
     - Trial, SS
     - Routed ECO, flow
   * - ``sgb-t1``
     - leakage steps off, cone at 135 ps, arbiter spares SLVT
     - 219 of 222 (no AOI21 or AOI22 spare)
     - -215.4 ps
     - not routed
   * - ``sgb-t2``
     - queue spares SLVT, the patch synthesized with the spares' functions only, faster
       spares preferred in the mapping
     - 198 of 198
     - -148.5 ps
     - -127.2 ps
   * - ``sgb-t3``
     - FIFO state gathered near the arbiter (bank 6's had been 50 um away)
     - 197 of 199 (AO22 short)
     - -59.0 ps
     - not routed
   * - ``sgb-t4`` = ``sgb-1``
     - arbiter cluster recounted from ``sgb-t3``'s patch (AO22 20, AO221 14, INV 120, OR2
       18, OR3 14, NAND2 4, NOR2 6, AO332 6)
     - 240 of 240
     - -14.6 ps
     - +13.7 ps

In ``sgb-t2`` the worst path ran from bank 6's read pointer through eleven patch cells, the
first of them on a spare 31 um away; in ``sgb-t3`` and later the worst bank's path is
within the gathered FIFO state.

Before and after
----------------

Sign-off runs at the same workload (TT). Cells are counted from the routed netlists with
``flow/cell_report.py`` and the spare record, spares apart. The ECO revision changes no
cell, so its cells and area are the base's.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (``sgr-2``)
     - Base (``sgb-1``)
     - ECO revision (``sge-1``)
   * - Function cells placed and routed
     - 60,331
     - 60,919
     - 60,919, and 211 spares now in use
   * - Logic, buffers and inverters, flops, clock gates, ties (function cells)
     - 28,557, 19,557, 12,002, 114, 101
     - 29,002, 19,700, 12,002, 114, 101
     - the same
   * - Spare cells (gates, flops, ties)
     - 1,168 (999, 45, 124)
     - 1,233 (1,057, 45, 131)
     - 207 gates, 4 flops and 4 tie cells taken up
   * - Standard-cell area
     - 9,182.2 um2, spares 116.3 um2
     - 9,212.7 um2, spares 122.7 um2
     - 9,212.7 um2
   * - Utilization, routed
     - 54.2%
     - 54.3%
     - 54.3%
   * - Leakage power
     - 2.599 mW
     - 2.670 mW
     - 2.671 mW
   * - Switching power
     - 6.154 mW
     - 6.192 mW
     - 6.195 mW
   * - Total power
     - 160.23 mW
     - 160.53 mW
     - 160.53 mW
   * - Setup, func, SS
     - +0.6 ps
     - +44.5 ps
     - +44.5 ps
   * - Setup, func, TT
     - not recorded here
     - +227.8 ps
     - +161.4 ps
   * - Hold, worst, FF
     - +0.2 ps
     - +2.9 ps
     - +2.8 ps
   * - SLVT share (own check)
     - 1.3%
     - 10.4%
     - 10.4%
   * - Wire length
     - 574,385 um
     - 572,192 um
     - 575,516 um
   * - Drop, worst rail, at origins 10.368, 12.690, 15.066, 17.442, 19.818 um
     - 0.87, 0.84, 1.24, 1.23, 1.14% (VDD)
     - 0.87, 0.84, 1.24, 1.23, 1.14% (VDD); VSS at most 1.17%
     - 1.24% at 15.066 um (sign-off); other origins not run
   * - M8 by region (VDD, strip, channels 1 to 5, over SRAMs)
     - 25,436, 5,113, 5,155, 5,166, 5,155, 5,107, 11,541 um
     - the same
     - the same (frozen)

Of the base's 1,024 bank SRAM ``wd_in`` pins, 981 are driven by the write-data
multiplexer's own gates, 41 by setup repair's buffers and inverters and 2 by hold buffers
(``make speed-grade-sram-write-legs``; release 1.3: 993, 17 and 14).

Leakage is 2.670 mW, against 2.600 mW in release 1.2 and 2.599 mW in release 1.3, so
release 1.3's target of less leakage than release 1.2's is withdrawn. It rose by 2.7%
because the leakage steps are gone and the cone's tighter target and the SLVT spares took
the SLVT share from 1.3% to 10.4%. Most of the leakage is still the SRAMs'. The worst setup
path of both levels is ``g_bank[12]``'s SRAM write enable, and the worst hold path is
``scan_in[6]`` to a scan flop's SI in ``func``, as in release 1.3.

The patch
---------

``make speed-grade-eco-layout`` takes the trial's mapping on the base's final routed
database: ``flow/eco_patch.py`` finds the patch's taps in the base netlist by simulation,
the patch is synthesized against the layout's arrivals with only the spares' functions,
each gate goes to the nearest free spare of its function (SLVT before LVT before RVT), and
the mapped netlist is checked against the ECO RTL's in random states. ``flow/metal_eco.tcl``
then reconnects the spares in the routed database, ties the inputs of the five base cells
that the patch leaves without loads to a spare tie net, and routes the 379 touched nets
again on M2 to M7. It stops on any base cell that changes master, place or orientation.

The patch is 211 cells (207 gates and the 4 spare flops that hold ``critical_pointer``)
against the mission's about 100: a second 16-bank round-robin on fixed single-output cells,
as the 850 MHz patch (182 gates and 3 inverters) was. The ECO RTL needs no register that
the spares could not hold, so ``eco/`` has no second patch.

``sge-0`` showed why the taps need many random states. At 1,024 states a net of the base
matched bank 6's winner and yet differed from it in a rare, nearly empty state; the ECO
moved that net's loads, and sign-off's ``equiv`` and ``rtl`` found ``ev_data``, bank 6's
FIFO state and ``event_credit[6]`` different, while ``structure`` found the five unloaded
cells' inputs floating. With 16,384 states that net drops out, and ``sge-1``'s routed
netlist is proved equal to the ECO RTL by sign-off and by ``make
speed-grade-eco-equivalence`` (with the four spare flops named as the RTL's registers in a
copy of the netlist, so that the proof pairs them).

Spares against the base's table (own check ``spare_use``, ``flow/spare_use.py``): 207 spare
gates, 4 spare flops and 4 spare tie cells taken up, no cell added, moved, removed or
given another master, so 215 of 300 cells and 4 of 6 flops. Each goal fails on a spoiled
netlist that takes one spare too many (301 of 300, 7 of 6). Sign-off's own goals read
``cells_added + cells_moved`` = 0 and ``registers - 12002`` = 4, because its figures see a
spare that changes only its connections as unchanged.

No hold or slew repair was needed: the trial's touched nets have no slew or load miss, the
ECO's hold at FF is +2.8 ps on a base path, and ``electrical`` passed. No tap needed a
spare buffer either (below).

Trial, calibration and changed endpoints
----------------------------------------

On the final base (``runs/spare_trial.txt``), with the spares as placed and estimated
wires, the patch reads +2.5 ps at SS (``ev_ready`` to ``pointer[0]``), +129.2 ps at TT and
+9.1 ps of hold at FF. As new cells where its logic is, the same patch reads -20.0 ps, so
the spares cost nothing here.

``make speed-grade-spare-trial-calibrate`` times the routed ECO at SS on the flow's
extraction and compares each endpoint that the patch changes with the trial's estimate:

.. list-table::
   :header-rows: 1

   * - Routed ECO
     - Endpoints compared
     - Extracted minus estimated
   * - ``sge-0``'s mapping
     - 41 under +100 ps
     - -34.0 to +37.1 ps, median -3.4 ps
   * - ``sge-1``'s mapping
     - 8 under +100 ps
     - +25.4 to +36.3 ps, median +32.8 ps

So the estimate has no fixed offset: it is right on the median over the larger set, and any
one endpoint can be 35 ps off either way. The trial now names every endpoint whose slack
the patch changes by 0.5 ps or more (``timing_SS.rpt.endpoints.tsv`` in the trial folder):
about 5,600, nearly all through the reset and take taps, which lose under 4 ps. The worst
base endpoint outside the patch's own ends at +100.5 ps (was +103.4 ps), ``g_fifo[4].count[1]``,
so no tap is isolated. In sign-off the ECO's setup at SS is the base's, +44.5 ps, and the
patch's own worst paths (``runs/speed_grade_eco_paths.txt``, group "through the patch") are
+52.6 ps of setup at SS from ``ev_ready`` to ``pointer[0]`` and +36.9 ps of hold at FF.

The placed copy (CE-1)
----------------------

The trial on ``sgb-1``'s clock tree stage, before routing and before the routed repair,
reads -57.8 ps at SS with the spares as placed (203 cells, ``ev_data[5]`` from bank 8's read
pointer), and -25.6 ps with the winner drivers at twice the strength. With the calibration's
spread that is a shortfall of about 20 to 90 ps, which the plan would add to the cone's
target before routing. The base was not rebuilt for it, because the cone keeps its 135 ps
target through the global-route and routed repairs, and the routed and extracted check on
the final base with its final spares, the one that decides (CE-2), passed: +39.2 ps in the
flow and +44.5 ps for the whole design in sign-off. The placed copy is thus pessimistic by
that repair, and it is listed as open that it cannot set the target on its own.

DRC
---

``make speed-grade-drc-draws`` and ``make speed-grade-eco-drc-draws`` (seeds 13, 17 and 19)
drew three more samples of 93 windows of each layout beyond the default one
(``runs/speed_grade_eco_drc_windows.txt``). Every draw passed with no marker beyond the stock
rules. Together the base's draws covered 198 and the ECO's 199 of the die's 462 windows. The
windows are drawn over the whole die, not only the changed region: of the 12 windows that
hold the spares that the patch takes up, 11 were drawn, and window (17,7) never was.

Open
----

* The patch is 211 cells against about 100.
* The placed-copy trial reads 58 ps short where the routed base closes, so it does not set
  the cone's target by itself.
* The trial's wire estimate is within about 35 ps of extraction per endpoint, not better.
* Hold is +2.8 ps on the ECO and +2.9 ps on the base (``scan_in`` to SI in ``func``).
* Leakage rose 2.7% over release 1.3's.
* The drop at the four other bump origins was not run on the ECO revision.
* DRC is sampled: 263 of the ECO's 462 windows, one of them over the patch, were never drawn.
