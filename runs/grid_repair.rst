Grid repair of the 850 MHz revisions
====================================

Cause
-----

Release 1.0's layouts have 894 um of VDD and 998 um of VSS on M8, against
about 12,700 um of each that the floorplan planned. ``flow/pdn.tcl`` draws M8
in a second pdngen pass, 0.24 um straps every 1.62 um, and gives the offset as
if pdngen measured it to a strap's edge. pdngen measures it to the centre, and
the first row has VSS at its foot, so every strap came 0.12 um from a rail of
the other net, over that net's via stacks, and pdngen dropped each piece that
met one. Only pieces over the SRAMs survived, none over the standard cells.
Release 1.0's drop (2.51% on VDD at the sign-off offset, 2.53% at worst over
five bump offsets) rests on M9 and the stacks alone, and ``m8_straps.rst``,
``power_grid.rst`` and the floorplan document described straps that the DEF
files do not hold.

Correcting the offset is not enough. The straps then keep about 7,100 um of
each net (``speed_grade_grid.rst``, variant "offset 0.27 um"), nearly all in the strip south of the SRAMs, because a strap that
crosses an SRAM tier meets the other net's stacks above the SRAM's M4 pins,
which alternate nets every 0.384 um, and pdngen drops its channel pieces with
it.

Repair
------

Both released layouts have shipped their base layers, so the repair is a
metal-only change of the routed databases. The build still makes release
1.0's routed layouts and checks their DEF files against
``release-1.0_layouts.sha256``. ``flow/grid_repair.tcl`` (stage ``7_grid``,
``make grid``) then adds M8 straps and their cuts to M9 and nothing else. It
finds the rails from the rows, the M9 straps, the stacks and the SRAMs with
their M4 pins by query, and draws M8 by region:

* in the strip and in each channel between SRAM columns, a 0.24 um strap on
  every sixth rail, VSS three rails above VDD, so that each lies on a rail of
  its own net;
* over each SRAM, a strap above every second M4 pin of the net, VSS half a step
  from VDD.

Each piece keeps 0.12 um from the other net's M8 shapes and from pieces of its
own net that it would only partly cover, stops 0.12 um short of an SRAM it
does not belong to and of any stack pad of its own net that it would end
inside, and is kept only if it crosses an M9 strap of its net whole. Where
such a crossing has no V8 cut yet, the script adds the block's 1.2 by 0.24 um
M8 to M9 via. The ECO revision gets the same script on its own release 1.0
layout, not a rebuild on the repaired base, because its patch would then be
sized and routed again on new parasitics.

These rules came from the DRC draws. The first version (run ``grid-r162a``)
kept only the technology LEF's 0.04 um from the other net and merged into
partly overlapping pieces of its own net. Its draw on seed 13, stopped after
56 of its 93 windows, showed three rules that release 1.0's draws never had,
all at SRAM edges, where a channel strap met a strap over the SRAM with a small
offset:

.. code-block:: text

   M8.S.3 : Min. spacing between two M8' edges, when both edges are < 80 nm : 46nm    22 markers
   M8.L.1 : Minimum feature length of M8 : 40nm                                      6
   M8.W.1 : Min. width of M8 : 40nm                                                  4

The clearance of 0.12 um (the deck's M8.S.6 for edges of 0.12 to 0.5 um) and
the rule against partial overlaps removed them on seeds 13 and 17. They cost
drop at the sign-off offset: 1.15% on VDD with the first version, 1.34% with
the overlap rule alone (run ``grid-r162b``), and 1.45% with both (run
``grid-r162``), because the straps over the SRAMs no longer join the old pieces
there and fewer crossings keep room for a cut. Later the speed grade's draw
showed M8.L.1 and M8.S.5 where a strap ended inside a stack pad of its own net
and left 30 nm of the pad sticking out, so pieces now stop short of such pads.
On the 850 MHz layouts that took 7 um of M8 from each net, and the recorded
sign-off (run ``repair-1``) is of that final version.

Candidates
----------

Both candidates were built on release 1.0's routed base with the script and
analysed with ``signoff run signoff/frangipani_pmu.toml -D build=... --only
power,ir`` at the sign-off offset, with ``flow/bump_range.py`` at the four
other offsets, and with ``--only drc`` on seeds 13 and 17. Release 1.0's grid
is the reference. The M8 length comes from ``flow/m8_regions.py``, which
counts each net's M8 strap wires of the DEF by region.

.. list-table:: M8 strap length (um), VDD / VSS
   :header-rows: 1

   * - Region
     - Release 1.0
     - 1.62 um, every second SRAM pin
     - 2.70 um, every fourth SRAM pin
   * - Strip south of the SRAMs
     - 0 / 0
     - 8,585 / 8,430
     - 5,087 / 5,087
   * - Channels 1 to 5, each
     - 0 to 26 / 0 to 16
     - 1,715 to 1,716 / 1,715 to 1,717
     - 1,050 to 1,075 / 1,018 to 1,035
   * - Over the SRAMs
     - 801 / 821
     - 8,346 / 8,329
     - 4,639 / 4,563
   * - Die margins
     - 54 / 161
     - 54 / 161
     - 54 / 161
   * - In all
     - 894 / 998
     - 25,562 / 25,498
     - 15,085 / 14,932

.. list-table:: Worst drop, VDD / VSS, at the 850 MHz workload (136.6 mW)
   :header-rows: 1

   * - Bump column offset
     - Release 1.0
     - 1.62 um
     - 2.70 um
   * - 10.368 um
     - 2.14 / 1.96
     - 1.28 / 1.15
     - 1.58 / 1.33
   * - 12.690 um
     - 1.95 / 1.96
     - 1.12 / 1.15
     - 1.41 / 1.33
   * - 15.066 um (sign-off)
     - 2.51 / 2.13
     - 1.45 / 1.26
     - 1.75 / 1.55
   * - 17.442 um
     - 2.53 / 2.17
     - 1.46 / 1.31
     - 1.78 / 1.60
   * - 19.818 um
     - 2.08 / 1.76
     - 1.19 / 1.08
     - 1.43 / 1.21

The worst instance stays a bank SRAM of the upper tier at every offset
(``g_bank[12]`` on VDD and ``g_bank[11]`` on VSS at the sign-off offset).

.. list-table:: M8 markers of the deck's sampled windows (93 of 462), and per 100 um of M8 strap in the layout
   :header-rows: 1

   * - Rule, seed
     - Release 1.0
     - 1.62 um
     - 2.70 um
   * - M8.S.8, 13
     - 9 (0.48)
     - 512 (1.00)
     - 4,524 (15.1)
   * - M8.S.8, 17
     - 55 (2.9)
     - 539 (1.06)
     - 4,472 (14.9)
   * - M8.W.2, 13
     - 11,255 (595)
     - 7,397 (14.5)
     - 8,968 (29.8)
   * - M8.W.2, 17
     - 11,058 (584)
     - 7,262 (14.2)
     - 8,804 (29.3)
   * - M8.S.6, 17
     - 2
     - 2
     - 2

The counts are the lines of each rule in the draw's ``drc/violations.txt``.
Release 1.0's draws ran on its own GDS, the 1.62 um grid's seed 17 is the
repaired base revision's own draw (the same DEF as the candidate), and the
others ran on the candidates' GDS streamed from their DEF files.

M8.S.8 asks 1 um from an M8 edge of 1 um or more to any other M8 shape, and
M8.W.2 asks 60 nm of width for M8 of 0.4 to 1.2 um length, which every stack pad
of 40 nm breaks. Both are among the rules that stock blocks break, which
sign-off does not judge. The straps cover many stack pads of their own net, so
M8.W.2 falls. At 2.70 um each strap passes more lone pads of the other net
within 1 um, and M8.S.8 counts fifteen times as many markers per micron as at
1.62 um. M8.S.6 has the same two markers on seed 17 in all three layouts, over the SRAMs
of banks 13 and 14, release 1.0's included. No other rule on M8 or V8 had a
marker.

Choice
------

The 1.62 um grid is chosen. It has the lower drop at every offset (1.46% at
worst against 1.78%), 60 to 80% more M8 in every region, and fewer M8 markers
per micron. Its settings are in ``flow/grid.mk``.

Before and after
----------------

Both revisions were signed off in full on the repaired layouts, in both modes
at every corner, with ``--record`` (run ``repair-1``): ``SIGNOFF PASS`` on
both, the ``[frozen]`` check included (22 of 22 items on the base, against
release 1.0's DEF). ``make eco-metal-frozen`` gave the ECO revision the same
22 items against its own release 1.0 DEF. ``make bump-range`` solved the four
other offsets from each run's solver scripts.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base, release 1.0
     - Base, ``repair-1``
     - ECO, release 1.0
     - ECO, ``repair-1``
   * - M8, VDD / VSS
     - 894 / 998 um
     - 25,555 / 25,492 um
     - 894 / 998 um
     - 25,555 / 25,492 um
   * - Drop at 10.368 um
     - 2.14 / 1.96%
     - 1.29 / 1.15%
     - 2.14 / 1.96%
     - 1.29 / 1.15%
   * - Drop at 12.690 um
     - 1.95 / 1.96%
     - 1.12 / 1.15%
     - not solved
     - 1.12 / 1.15%
   * - Drop at 15.066 um (sign-off)
     - 2.51 / 2.13%
     - 1.46 / 1.26%
     - 2.51 / 2.13%
     - 1.46 / 1.26%
   * - Drop at 17.442 um
     - 2.53 / 2.17%
     - 1.46 / 1.31%
     - not solved
     - 1.46 / 1.31%
   * - Drop at 19.818 um
     - 2.08 / 1.76%
     - 1.19 / 1.09%
     - 2.08 / 1.76%
     - 1.19 / 1.09%
   * - Setup, func, SS
     - +58.8 ps
     - +58.4 ps
     - +58.8 ps
     - +58.4 ps
   * - Hold, worst (FF)
     - +15.6 ps
     - +15.5 ps
     - +15.6 ps
     - +15.5 ps
   * - Setup, shift, SS
     - +7.39 ns
     - +7.39 ns
     - +7.39 ns
     - +7.39 ns
   * - Power at the workload
     - 136.6 mW
     - 136.6 mW
     - 136.6 mW
     - 136.6 mW

The straps over M7 cost about 2 ps of setup on the worst paths
(``grid_paths.txt`` against ``route4_paths.txt``) and 0.1 ps of hold. The cells,
their places and every wire up to V7 are release 1.0's.

The speed grade
---------------

The speed grade's own grid (``speed_grade_grid.rst``) puts 0.2 um straps on
every rail, 0.54 um apart, from the floorplan on. Counted by region from the
DEF of its layout, pdngen kept almost none of them in the strip (318 um of
each net, one strap) and most in the tiers, 20,868 um of VDD and 18,958 um of
VSS in all, so its straps lie mostly in the channels and over the SRAMs, not
in the strip. The same script with its own settings (0.2 um straps on every
rail, every second SRAM pin, and 0.07 um across a strap, the gap between the
two nets' straps there) fills the strip and the channels' gaps, to 62,932 um of
VDD and 63,206 um of VSS:

.. list-table:: M8 of the speed grade (um), VDD / VSS
   :header-rows: 1

   * - Region
     - Its own grid (``sg-4``)
     - With the regional straps (``sg-5``)
   * - Strip south of the SRAMs
     - 318 / 318
     - 25,436 / 25,283
   * - Channels 1 to 5, each
     - 1,163 to 3,859 / 1,262 to 3,876
     - 5,107 to 5,166 / 5,131 to 5,162
   * - Over the SRAMs
     - 6,999 / 7,026
     - 11,541 / 11,366

.. list-table:: Speed grade at 1 GHz power (160.3 mW), worst drop VDD / VSS
   :header-rows: 1

   * - Bump column offset
     - Its own grid (``sg-4``)
     - With the regional straps (``sg-5``)
   * - 10.368 um
     - 0.94 / 0.94
     - 0.87 / 0.84
   * - 12.690 um
     - 0.93 / 0.93
     - 0.84 / 0.83
   * - 15.066 um (sign-off)
     - 1.26 / 1.19
     - 1.24 / 1.15
   * - 17.442 um
     - 1.27 / 1.20
     - 1.23 / 1.17
   * - 19.818 um
     - 1.30 / 1.08
     - 1.14 / 0.91

The worst offset improves from 1.30% to 1.24%, so the speed grade takes the
regional straps too (``flow/speed_grade.mk``), as the same metal-only stage on
its routed layout, and its sign-off has the same ``[frozen]`` table against its
routed layout before the stage. Its full sign-off (run ``sg-5``) and ``make
speed-grade-drc-draws`` on seeds 13, 17 and 19 had no DRC marker beyond the
stock rules, over 202 of the 462 windows (``speed_grade_drc_windows.txt``).
The first draw of this stage on the speed grade, on seed 13, had found the pad
ends that stuck out of strap ends (two M8.L.1 and one M8.S.5 markers, over bank
2's SRAM), which led to the rule on pad ends above.

DRC draws
---------

``make drc-draws`` drew seeds 13, 17 and 19 on each repaired revision beside
its full sign-off's own draw. All eight passed with no marker beyond the rules
that stock blocks break, and each revision's four draws covered 196 of the
die's 462 windows (``grid_drc_windows.txt``, ``make drc-windows``). The M8
markers of the base's draws:

.. code-block:: text

   default: ... M8.W.2 7486, M8.S.8 493 ...
   seed13:  ... M8.W.2 7397, M8.S.8 512 ...
   seed17:  ... M8.W.2 7262, M8.S.8 540, M8.S.6 2 ...
   seed19:  ... M8.W.2 7110, M8.S.8 587 ...

Not checked
-----------

DRC is a sample: 266 of the 462 windows were never drawn on either revision,
mostly over the SRAMs and at the die's ends. The 2.70 um candidate was not
built again with the final rule on pad ends. Drops rest on the SRAMs' power
from their Liberty and the locked 4 mW and 2 mW a macro, so they are
estimates, and offsets between the five were not solved.
