Power grid of the speed grade
=============================

At 1 GHz power route4's grid met the drop limit by only 0.03% at the bump
origin 17.442 um (``speed_grade_triage.rst``). We looked for the layer that
limits it before changing anything. Sign-off's VDD solver script of that run,
rerun with one layer's resistance cut tenfold at a time, gave:

.. list-table::
   :header-rows: 1

   * - Layer made ten times better
     - VDD drop
   * - none
     - 2.94%
   * - M8
     - 1.69%
   * - M9
     - 2.11%
   * - V4 to V8
     - 2.37%
   * - M4
     - 2.74%
   * - M5 to M7
     - 2.94%

So M8 carries the sideways current and limits it. Counting the M8 shapes of
the DEF showed why: route4 has 894 um of VDD and 998 um of VSS on M8, against
about 12,700 um planned for each net, and none of it over the standard cells.
pdngen measures ``-offset`` to a strap's centre, and the first row has VSS at
its foot, so the offset in ``flow/pdn.tcl`` put every M8 strap 0.12 um from a
rail of the other net, over that net's via stacks, and pdngen dropped those
pieces. Only pieces over the SRAMs survived. ``m8_straps.rst`` and
``power_grid.rst`` describe the straps as centred on rails of their own net,
which the 850 MHz layouts do not have. The 850 MHz revisions keep their grid,
because it was signed off there with its drop.

The setting ``PDN_M8_OFFSET`` now gives the offset. At 0.27 um each strap lies
on a rail of its own net. Without it the 850 MHz grid is drawn as before (the
base floorplan's DEF is byte-identical). Each variant below was built to GDS
with the released RTL at 1 GHz, analysed with ``signoff --only power,ir`` at
15.066 um and with ``flow/bump_range.py`` at the other origins:

.. list-table::
   :header-rows: 1

   * - Variant
     - 10.368
     - 12.690
     - 15.066
     - 17.442
     - 19.818
     - M8 length, VDD / VSS
   * - route4's grid
     - 2.51 / 2.29
     - 2.28 / 2.29
     - 2.94 / 2.50
     - 2.97 / 2.55
     - 2.44 / 2.07
     - 894 / 998 um
   * - offset 0.27 um
     - 1.34 / 1.16
     - 1.27 / 1.17
     - 2.00 / 1.84
     - 2.05 / 1.86
     - 1.62 / 1.32
     - 7,106 / 7,279 um
   * - offset 0.27 um, 0.2 um straps every 0.54 um
     - 0.94 / 0.94
     - 0.93 / 0.94
     - 1.26 / 1.19
     - 1.26 / 1.20
     - 1.30 / 1.08
     - 20,868 / 18,958 um
   * - the same, M9 1.7 um wide at 1.0 um spacing
     - 0.85 / 0.87
     - 0.84 / 0.87
     - 1.02 / 1.01
     - 1.02 / 1.02
     - 1.22 / 1.00
     - 21,087 / 19,121 um

Drops are VDD / VSS in percent. The speed grade takes the third grid
(``flow/speed_grade.mk``): the worst of the five origins falls from 2.97% to
1.30%. M8 carries no signal, so placement, global route and timing were the
same as with route4's grid. The wider M9 gained 0.08% more but added global
route overflow (71 edges against 50) and cost 12 ps of setup, so we left it.
The M9 straps and the feed points are unchanged, and ``flow/power_sources.py
--check`` passes on the new grid.

On the chosen grid, ``signoff --only grid,routing,drc`` passed: the grid is in
one piece, routing has 0 shorts and 0 opens, and the DRC draw (93 of 462
windows) found nothing beyond the rules that stock blocks break. Among those
rules, M8.S.8 and M8.S.6 count more markers than on route4 (576 to 834 and 65
to 83 a draw, against 9 to 55 and 0 to 2), because the M8 gaps are 0.07 um;
M8.W.2 counts about the same (8,800 to 9,126 against 10,833 to 11,392).
Four M8 to M9 vias of VSS at x = 85.26 um were left out by pdngen (PDN-0110);
the grid check still passes.

On the speed grade's layout
---------------------------

The speed grade's own layout (run ``sg-4``, the layout of release 1.1) has its
RTL, delay cells and clock buffers on the chosen grid. Its full sign-off gave
the drop at 15.066 um, and ``make speed-grade-bump-range`` the other origins
from that run's solver scripts:

.. list-table::
   :header-rows: 1

   * - Origin
     - VDD
     - VSS
     - Worst instance (VDD, VSS)
   * - 10.368 um
     - 0.94%
     - 0.94%
     - ``g_bank[9]``, ``g_bank[15]``
   * - 12.690 um
     - 0.93%
     - 0.93%
     - ``g_bank[10]``, ``g_bank[9]``
   * - 15.066 um (sign-off)
     - 1.26%
     - 1.19%
     - ``g_bank[12]``, ``g_bank[11]``
   * - 17.442 um
     - 1.27%
     - 1.20%
     - ``g_bank[12]``, ``g_bank[11]``
   * - 19.818 um
     - 1.30%
     - 1.08%
     - ``g_bank[8]``, ``g_bank[8]``

.. code-block:: text

   pass drop/VDD: 1.263 % (at most 3), 8.84 mV at g_bank[12].u_bank.u_ram.u_ram (144.332, 108.768)
   pass drop/VDD: 1.3024 % (at most 3), 9.12 mV at g_bank[8].u_bank.u_ram.u_ram (10.52, 108.768)   (origin 19.818 um)

The worst over the five origins is 1.30% on VDD, at 160.3 mW. Origins between
the analysed ones were not solved.

DRC draws of the speed grade
----------------------------

``make speed-grade-drc-draws`` drew seeds 13, 17 and 19 on sg-4's GDS beside
its full sign-off's own draw. All four passed with 0 markers beyond the stock
rules, and together they covered 202 of the die's 462 windows. The 260 windows
never drawn, mostly over the SRAMs and at the die's ends, are listed as
unchecked in ``runs/speed_grade_drc_windows.txt`` (``make
speed-grade-drc-windows``).
