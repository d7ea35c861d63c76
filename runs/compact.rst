==============================
Compact derivative at 850 MHz
==============================

A derivative SoC keeps the QoS cluster and the monitor's function but gives the
block a slot of at most 35,000 um2, against the released 42,463 um2, about 2.5:1
with the long side south. The derivative ships as two levels,
``frangipani_pmu_compact`` (the base revision's function) and
``frangipani_pmu_compact_eco`` (critical-first events), with the 850 MHz
limits. The netlist, constraints, pins, pin pitch, SRAMs, scan and clock
structure are the base's, so only the outline and the placement change.

In the released layout the cells fill about 36% of what the SRAMs and their
keep-outs leave. In the slot they fill about 50%, and the starting utilization
is 63% against the released 52%, so the floorplan is derived again from the
units' areas (``flow/compact_floorplan.py``, Floorplan, *Compact derivative*).
All runs are at commit ``79233f4`` and later, with ``make compact-TARGET``
(``LEVEL=compact``, build folder ``build/compact``), 4 threads.

Candidates
==========

Each candidate was judged at placement and, where it got that far, at global
route, by its slack, the router's overflow, the picture and the worst path of
each loop (``make compact-candidate-loops``). Slacks are in the flow's own
timing at SS, with ideal clocks at placement.

.. list-table::
   :header-rows: 1

   * - Candidate
     - Floorplan
     - Placement
     - Global route
     - Decision
   * - ``cpb-c1``
     - Die 295.92 x 118.26 um. Strip 29.71 um at 46% with the event queue; four
       equal bank channels of 29.60 um; histogram columns at both ends with edge
       channels of 7.88 and 13.23 um; the ECO room at the foot of the strip over
       the event pins, as a blockage of 30% density
     - WNS -3.4 ps, TNS -11.5 ps, overflow 0.098
     - not run
     - The placer takes any blockage as full (the room held 0.3% of cells), and
       it put the event queue at the top of the middle channel, about 80 um from
       the room. The room moved there, as stripes.
   * - ``cpb-c2``
     - The event queue and the room counted in the middle channel, strip at 38%:
       bank channels 25.80, 25.80, 39.97 and 25.80 um at 67%
     - WNS -71.3 ps, TNS -553 ps (bank 0's SRAM read into ``slot_data``)
     - not run
     - Three channels too narrow for their four bank engines.
   * - ``cpb-c3``
     - The queue counted in the strip again (45%), the room in the middle
       channel: die 293.922 x 119.07 um, bank channels 28.75, 28.75, 30.56 and
       28.75 um at 60%, histogram columns at both ends with edge channels of
       7.99 and 12.69 um
     - WNS +7.1 ps, TNS 0
     - +16.2 ps after the tree, +33.1 ps after repair; 1,395 gcell edges over
       the adjusted capacity by 1,464 tracks, none beyond the real capacity
     - Routed and signed off (below), but its drop at the bump offset of
       19.818 um was 28.0% on VDD at ``u_histogram.g_ram[2]``.
   * - ``cpb-c4``
     - As ``cpb-c3``, with the west histogram column moved behind the first bank
       pair (pin channel 5.99 um) and no west edge channel: bank channels 29.24,
       29.24, 31.08 and 29.24 um at 59%
     - WNS -110.9 ps (the histogram SRAM's read into its write data, before
       repair), TNS -579 ps
     - +24.2 ps after the tree, -31.2 ps before repair and +54.4 ps after it;
       2,194 gcell edges over the adjusted capacity by 2,339 tracks, none beyond
       the real capacity
     - Chosen. Routed with no router violation and +77.5 ps in the flow.

``cpb-c3``'s miss came from the feed model. It counted a feed point for an SRAM
wherever a fed strap crossed the SRAM's outline, and the strap at 18.36 um,
which the pad column at 19.818 um feeds, hangs 0.45 um over the east edge of
the histogram column at 10.152 um. The routed DEF has no via stack from that
strap into the SRAM, while the strap that hangs 0.49 um over its west edge has one. The
SRAM's only other VDD strap, at 12.96 um, lies under no pad at that offset, so
the SRAM drew its current through its own pins. The floorplan stage now counts
only straps with via stacks into the SRAM (``flow/power_sources.py --range``),
which fails ``cpb-c3`` at 35 offsets from 17.982 to 19.818 um, and the
generator counts only straps wholly over a histogram SRAM. With the M9 grid as
it is, one net of a histogram SRAM then has a single strap, whose centre must
lie within 14.818 to 15.368 um modulo 20 um, and only 75.06, 174.96 and
274.86 um qualify. That rules out the west end, so ``cpb-c4`` has the west
column behind the first bank pair at 70.902 um, and the east column stays at
the east end at 270.702 um.

``cpb-c4``'s placement reads -110.9 ps on the west histogram column's
read-modify-write, because its logic is in the strip and the unbuffered wires
to the upper SRAM are estimated before repair. After the tree that loop has
+212.7 ps. The loops of ``cpb-c3`` and ``cpb-c4`` at global route:

.. code-block:: text

   loop (global route, SS)                       cpb-c3    cpb-c4
   merge, record into entry                      +75.0     +91.5
   merge, entry into entry                       +70.5    +104.2
   counter SRAM read data to write data          +36.8     +71.3
   drained entry to counter SRAM write data      +33.0     +54.4
   counter SRAM read data to flops               +78.3    +122.3
   histogram SRAM read data to write data        +52.7    +152.8
   port head to port pop                        +122.2    +101.5
   bank ready to port pop                       +135.5    +172.7
   port head to switch register                 +195.6    +185.1

The request and grant loop (port head to port pop, bank ready to port pop)
keeps about 100 ps in both, as the plan expected from the unchanged span of the
record pins.

Base revision
=============

``cpb-1`` is ``cpb-c4`` at commit ``232022f``, built with ``make compact-gds`` and signed off with
``make compact-signoff SIGNOFF_FLAGS=--record``: ``SIGNOFF PASS``, 29 checks passed, with the own
checks and the routed netlist's equivalence to ``rtl/`` passing. The drop at the other four bump
offsets is from ``make compact-bump-range`` on its sign-off.

.. code-block:: text

   SIGNOFF PASS frangipani_pmu_compact: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   CHECK utilization PASS 63.8% of a 33,232 um2 core (cells 8,433, taps 135, macros 12,640 um2), derived from the die, limits 50 to 80%
   CHECK scan_shift PASS 16 chains, 11994 flops, lengths 496 to 767
   CHECK clock_tree_slow PASS clk 11522 registers, insertion 302 ps (limit 588), skew 39 ps, 25 ps from mean at g_bank[8].u_bank.pending_data[55]$_DFFE_PP_/CLK (limit 58.8)
   Verdict: EQUIVALENT (exit 0)

The released base is ``frangipani_pmu`` as in release 1.4, whose layout the build at this commit
reproduces to its DEF sums, signed off again here for the figures that the release records
do not keep.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``frangipani_pmu`` (release 1.4)
     - ``frangipani_pmu_compact`` (``cpb-1``)
   * - Die and core
     - 322.272 x 131.76 um (42,463 um2), core 40,520 um2
     - 293.922 x 119.07 um (34,997 um2), core 33,232 um2
   * - Utilization at placement and routed (own check, sign-off)
     - 52.3%, 53.3%
     - 63.8%, 65.4%
   * - Cells: logic, buffers and inverters, flops, clock gates, ties
     - 27,313, 18,716, 12,002, 114, 101 (58,246)
     - 27,626, 19,602, 12,002, 114, 101 (59,445)
   * - Standard-cell area
     - 8,822.8 um2
     - 8,944.6 um2
   * - Wire length, vias
     - 570,384 um, 701,162
     - 637,704 um, 752,117
   * - Global route after repair: gcell edges over the adjusted capacity
     - 487 by 507 tracks
     - 2,194 by 2,339 tracks
   * - Setup at SS by group (register, input, output, into and out of the SRAMs)
     - +66.4, +90.4, +182.2, +58.4, +63.3 ps
     - +113.8, +120.4, +200.8, +83.5, +83.5 ps
   * - Hold at FF by group, the same order
     - +16.8, +19.4, +58.9, +15.5, +158.4 ps
     - +17.3, +10.0, +58.5, +16.7, +159.6 ps
   * - Setup TNS, hold TNS
     - 0, 0
     - 0, 0
   * - ``clk`` skew and insertion delay (sign-off; own check at SS)
     - 42.6 ps, 261.5 ps; 43 ps, 287 ps
     - 43.8 ps, 284.0 ps; 39 ps, 302 ps
   * - Leakage, switching and total power at the workload, TT
     - 2.617, 5.249, 136.64 mW
     - 2.620, 5.360, 136.75 mW
   * - Static drop, worst rail, at bump offsets 10.368, 12.690, 15.066, 17.442, 19.818 um
     - 1.46% at 15.066 um (sign-off), 1.46% worst of the five (run ``repair-1``)
     - 1.44, 1.44, 0.95 (sign-off), 1.18, 1.28%
   * - M8 straps, VDD and VSS
     - 25,555 and 25,492 um
     - 20,680 and 20,999 um
   * - DRC beyond the stock rules, default draw
     - 0
     - 0

The wire length is 12% longer on a die 18% smaller, and the router's adjusted capacity is
exceeded on four times as many gcell edges, none beyond the real capacity and with no
violation after detailed routing. The worst setup endpoint is a bank SRAM's write data in both,
at +83.5 ps against +58.4 ps. Hold is
thinner, +10.0 ps at a record input (``rec0_data[11]``) against the base's +15.5 ps into an SRAM's write data. Power is within 0.1% of the base's, and every SRAM is fed at every
offset, so the drop stays under 1.5%.

ECO revision
============

``cpe-1`` is the critical-first ECO on ``cpb-1``'s routed database, made by the same scripted
stage as the 850 MHz ECO (``make compact-eco-gds``, ``flow/functional_eco.tcl``), and signed off
with ``make compact-eco-signoff SIGNOFF_FLAGS=--record``: ``SIGNOFF PASS``, 29 checks passed, the
goals of at most 300 cells added or moved (190, none moved) and at most six flops (4) among them.
The routed netlist is proved equal to the ECO RTL (sign-off ``equiv`` and ``rtl``, and ``make
compact-eco-equivalence``), and its own checks pass.

The patch is the 850 MHz ECO's: 185 gates and the 4 flops of ``critical_pointer`` on the
pointer's own clock leaf and in its scan chain, against the mission's about 100 gates, and one
repair buffer. Its most used cells are ``INVx1`` (56), ``AO32x1`` (36), ``AO21x1`` (19) and
``AO222x2`` (15). Each new cell starts inside the room that the floorplan kept in the middle
channel (160.272 to 189.162 um by 71.82 to 77.22 um), is legalized in a region over it with the
base's cells locked, and the stage stops if one ends outside it. Every one did. 273 fill cells
gave way in the room, and 430 nets were routed again.

The stage's room check was seen to stop the flow once, on ``cpb-c3``'s first ECO run, which
clamped the start places into the room but legalized without the region: 58 of the 189 cells
ended up to 1.1 um above the room, and the stage stopped with "58 new cells could not be placed
in the ECO room".

.. code-block:: text

   SIGNOFF PASS frangipani_pmu_compact_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   figures: ... setup_slack_ns=0.030764 hold_slack_ns=0.010046 ... eco_cells_changed=190 eco_registers_added=4
   CHECK scan_shift PASS 16 chains, 11998 flops, lengths 496 to 771
   Verdict: EQUIVALENT (exit 0)

.. list-table::
   :header-rows: 1

   * - Figure
     - ``cpb-1``
     - ``cpe-1``
   * - Setup at SS, hold at FF
     - +83.5 ps, +10.0 ps
     - +30.8 ps, +10.0 ps
   * - Cells placed, standard-cell area
     - 59,445, 8,944.6 um2
     - 59,635, 8,962.9 um2
   * - Wire length
     - 637,704 um
     - 640,886 um
   * - Leakage, total power at the workload, TT
     - 2.620, 136.75 mW
     - 2.621, 136.76 mW
   * - Drop at the sign-off offset of 15.066 um
     - 0.95%
     - 0.95%

The ECO revision's worst setup path is the patch's own, from ``pointer[0]`` into
``ev_data[7]`` at +30.8 ps (``runs/compact_eco_paths.txt``). By group at SS: register to
register +30.8, input to register +81.0 (``ev_ready`` into ``pointer[2]``), register to output
+192.9, into and out of the SRAMs +83.5 ps; at FF: +17.0, +10.0, +58.5, +16.7 and +159.6 ps.

Not run or not drawn
====================

DRC is sampled: each sign-off run and each further draw checks a random set of windows.
Beside the default draw of each full sign-off, three further draws of each level (seeds 13, 17
and 19, ``make compact-drc-draws``) are listed with the windows they covered in
``compact_drc_windows.txt``. Every draw found no marker beyond the rules that stock blocks
break. Together they drew 163 of the base's 360 windows and 164 of the ECO revision's, the
3 windows over the ECO's cells among them, so 197 and 196 were never drawn. The drop of the ECO revision was solved only at the sign-off offset. Candidates
``cpb-c1`` and ``cpb-c2`` were not routed, and ``cpb-c3``'s ECO revision was signed off before
its drop miss was found and is not kept.
