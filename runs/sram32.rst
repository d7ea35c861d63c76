=======================================
Derivative with 32-bit counter memories
=======================================

A derivative SoC is built with a memory set that holds only ``fakeram7_256x32``, which the
histogram already uses. Each bank's counter memory becomes two of them behind the same wrapper
ports (``rtl/pmu_counter_ram_split.sv``, bits 31:0 in ``u_ram_low``, 63:32 in ``u_ram_high``),
so the block has 36 macros of one kind in the released part's slot, with its pins, bump landing,
constraints, scan and clocks. The derivative ships as ``frangipani_pmu_sram32`` (the base
revision's function) and ``frangipani_pmu_sram32_eco`` (critical-first events), with the
850 MHz limits and 2 mW for each macro.

Two narrow macros take exactly the area of one wide one, so the outline and its 52% starting
utilization stay. What changes is pin access and the grid. A narrow macro has all 75 signal pins
on one long edge, so of two halves side by side only one can face a channel, and it has room for
only one M9 strap of each net, which no pad covers at some bump offsets. All runs are with
``make sram32-TARGET`` (``LEVEL=sram32``, build folder ``build/sram32``), 4 threads; the
candidate with the high halves behind the low ones is ``LEVEL=sram32_behind``.

Candidates
==========

Each candidate was judged at placement and global route by its slack, the router's overflow,
the use of M6 over the SRAM tiers (``make sram32-tier-layers``, the global route's guides
clipped to the macros), the picture and the worst path of each loop (``make
sram32-candidate-loops``), and then routed. Slacks are the flow's own at SS, with ideal clocks
at placement.

.. list-table::
   :header-rows: 1

   * - Candidate
     - Floorplan
     - Placement and global route
     - Decision
   * - ``s32-c1`` (``3befd90``)
     - Each bank's halves on both sides of a channel of their own (low half ``MY`` to the west,
       high half ``R0`` to the east), eight bank channels of 19.0 to 19.8 um, the histogram
       columns at both ends with their pins outward, groups of two columns back to back, M8
       over each group; the ECO room between the tiers of channel 4
     - placement -42.1 ps, global route +27.5 ps after repair; the router's total congestion
       1,824, none over the real capacity; M6 over the SRAMs 46.6% of its tracks; read-modify-write +26.6 ps, low half into high half +43.7 ps at
       global route
     - Routed clean, +43.25 ps and hold +16.2 ps in the flow's timing, 59,042 cells.
   * - ``s32-c2`` (``3befd90``)
     - The released four bank channels (34.9 um): each column of the released floorplan
       becomes a low half facing the channel and a high half behind it, its pins toward the
       low half's back across a 2.16 um pin gap, so that its wires cross the low half on M6;
       histogram columns at both ends
     - placement -52.5 ps (read-modify-write, 68.9 ps of wire), global route +39.6 ps; total
       congestion 1,675; M6 over the SRAMs 47.1%; read-modify-write +42.1 ps, low half
       into high half +60.9 ps at global route
     - Routed clean, +43.25 ps and hold +14.3 ps, 59,634 cells (592 more, 478 of them buffers
       and inverters).
   * - ``s32-cs1``
     - ``s32-c1`` signed off in full
     - sign-off +49.2 ps, hold +16.4 ps, 176.08 mW, drop 2.15% (VDD) at 15.066 um and 2.08,
       2.26 and 2.19% at 10.368, 12.690 and 17.442 um (19.818 um not solved before the folder
       was reused); ``SIGNOFF FAIL`` on ``sdc`` alone, because the SRAM derate named
       ``fakeram_256x64``, which this memory set lacks
     - The critical-first ECO on it missed by 165 ps in the flow's timing. The FIFO read
       pointers that feed the patch lay spread over the channels, the worst at (184, 115) um
       with 19 fF on its output, and the room between the tiers was far from both them and
       the event queue's output registers at (187, 70) um.

We kept ``s32-c1``. Both arrangements route to the same slack, and ``s32-c2`` is about 12 ps
better at global route, but only after repair has sized and buffered the high halves' wires,
which cost it 592 cells and left its hold 2 ps thinner. ``s32-c1`` reaches every pin without a
wire over a macro, so the M6 rows that the grid's stacks block over the macros (MD-5) carry no
pin wires at all, and the loop between the halves stays inside one channel. Its M6 use over the
tiers (44.6 to 46.6%) is that of the east-west nets between channels, as in ``s32-c2`` and about
nine points above the released base's 36.0%. The placer pulls the bank engines toward the
middle of the die, as it does in the released floorplan, so channels 0 and 7 are nearly empty
(``doc/layout_sram32_placed.png``).

The ECO room then needed three runs of the base, in a scratch folder with the settings as an
overlay (``build/sram32_room``), to see where the arbiter and the FIFO state land:

.. list-table::
   :header-rows: 1

   * - Run
     - Room and cone
     - ECO in the flow's timing
   * - ``s32-r1``
     - room in the strip below channel 4
     - -165.7 ps, from a FIFO read pointer at (184, 115) um through the room into
       ``ev_data[27]`` at (187, 70) um
   * - ``s32-r2``
     - room in the strip, FIFO state gathered within 10 um of the arbiter after global
       placement, 135 ps of setup uncertainty on the patch's end registers in the flow only
     - -65 ps with the SDC's 35 ps (-165.4 ps against 135 ps)
   * - ``s32-r3``
     - room across channel 4 at the middle of the lower tier, next to the event queue's output
       registers, the same gather, 185 ps on the patch's end registers
     - +33.7 ps with the SDC's 35 ps (-116.3 ps against 185 ps)

``s32-r3``'s settings went into ``flow/sram32.mk``, and the build in ``build/sram32`` came out
as ``s32-r3`` to the byte (the same DEF sum). A clean clone at ``b53577d`` builds both levels to
the same DEF sums again (run ``sums-s32``).

Base revision
=============

``s32b-1`` is the layout of commit ``b86971c`` (``make sram32-gds``), signed off with ``make
sram32-signoff SIGNOFF_FLAGS=--record``: ``SIGNOFF PASS``, 29 checks passed, the routed netlist
equal to the derivative's RTL (sign-off ``equiv`` and ``rtl``, and ``make
sram32-equivalence-routed``). The own checks pass and each fails on its spoiled copy (``make
sram32-own-checks``, run again after the bank clock check's spoiled copy was fixed in
``a65951f``; the first spoil moved a half onto a buffer that hangs on the same net and was
rightly passed). The drop at the other four offsets is from ``make sram32-bump-range``.

.. code-block:: text

   SIGNOFF PASS frangipani_pmu_sram32: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   CHECK utilization PASS 52.5% of a 40,520 um2 core (cells 8,423, taps 221, macros 12,640 um2), fixed outline, limits 45 to 60%
   CHECK scan_shift PASS 16 chains, 11994 flops, lengths 496 to 767
   CHECK clock_tree_slow PASS clk 11538 registers, insertion 313 ps (limit 588), skew 46 ps, 36 ps from mean at g_bank[15].u_bank.u_ram.u_ram_low/clk (limit 58.8)
   CHECK bank_clocks PASS 16 of 16 banks have both halves on one leaf buffer's net or on two buffers of one net in 7_grid.v
   CHECK bank_clocks FAIL 15 of 16 banks have both halves on one leaf buffer's net or on two buffers of one net in bank_half_moved.v
   FEED PASS 176 bump offsets from 10.368 to 19.818 um, 36 macros, fewest feed points of a net 3 (at least 3), 0 gaps
   FEED FAIL 176 bump offsets from 10.368 to 19.818 um, 36 macros, fewest feed points of a net 0 (at least 3), 5042 gaps
   Verdict: EQUIVALENT (exit 0)

The second ``FEED`` line is ``make sram32-check-feed-points`` on a copy of the floorplan's grid
without the M8 over the tiers, which must fail. The released base is ``frangipani_pmu`` in
release 1.5, whose figures come from that release's own sign-off report.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``frangipani_pmu`` (release 1.5)
     - ``frangipani_pmu_sram32`` (``s32b-1``)
   * - Macros
     - 16 ``fakeram_256x64``, 4 ``fakeram7_256x32`` (12,640 um2)
     - 36 ``fakeram7_256x32`` (12,640 um2)
   * - Die and core
     - 322.272 x 131.76 um (42,463 um2), core 40,520 um2
     - the same
   * - Utilization at placement and routed (own check, sign-off)
     - 52.3%, 53.3%
     - 52.5%, 53.9%
   * - Cells: logic, buffers and inverters, flops, clock gates, ties
     - 27,313, 18,716, 12,002, 114, 101 (58,246)
     - 27,631, 19,790, 12,002, 114, 101 (59,638)
   * - Standard-cell area
     - 8,822.8 um2
     - 8,987.0 um2
   * - Wire length, vias
     - 570,384 um, 701,162
     - 673,572 um, 747,245
   * - Global route after repair: entries of the router's congestion report, tracks over the
       adjusted capacity (none over the real one)
     - 449, 507
     - 1,359, 1,536
   * - M6 over the SRAMs at global route, share of its tracks
     - 36.0%
     - 44.6%
   * - Setup at SS by group (register, input, output, into and out of the SRAMs)
     - +66.4, +90.4, +182.2, +58.4, +63.3 ps
     - +105.6, +196.4, +202.3, +61.3, +61.3 ps
   * - Hold at FF by group, the same order
     - +16.8, +19.4, +58.9, +15.5, +158.4 ps
     - +17.6, +21.1, +63.3, +23.4, +161.3 ps
   * - Setup TNS, hold TNS
     - 0, 0
     - 0, 0
   * - ``clk`` skew and insertion delay (sign-off; own check at SS)
     - 42.6 ps, 261.5 ps; 43 ps, 287 ps
     - 33.4 ps, 280.4 ps; 46 ps, 313 ps
   * - Leakage, switching, SRAM and total power at the workload, TT
     - 2.617, 5.249, 120.49, 136.64 mW
     - 4.713, 5.702, 159.25, 176.13 mW
   * - Static drop, worst rail, at bump offsets 10.368, 12.690, 15.066, 17.442, 19.818 um
     - 1.46% at 15.066 um (sign-off), 1.46% worst of the five (run ``repair-1``)
     - 2.05, 2.23, 2.20 (sign-off), 2.19, 2.18%
   * - M8 straps, VDD and VSS (over the SRAMs)
     - 25,555 and 25,492 um (8,339 and 8,322 um)
     - 24,840 and 25,080 um (8,121 and 8,064 um)
   * - DRC beyond the stock rules, default draw
     - 0
     - 0

The loops, each the worst path of its group, at SS (``make sram32-loops``; routed with
sign-off's parasitics), beside the released base's (``make loops`` on the main build, whose
layout has release 1.5's DEF sum, with the parasitics of its own sign-off):

.. code-block:: text

   loop                                        released base       s32b-1
                                               routed          global route    routed
   merge, record into entry                        +103.9          +116.1        +153.4
   merge, entry into entry                         +104.8          +126.9        +148.7
   counter SRAM read data to write data             +63.3           +47.2         +61.3
   drained entry to counter SRAM write data         +58.4           +70.8         +85.7
   counter SRAM read data to flops                  +87.6          +141.3        +154.3
   histogram SRAM read data to write data          +138.6          +137.4        +145.8
   port head to port pop                           +202.8          +171.6        +206.4
   bank ready to port pop                          +181.5          +188.3        +209.8
   port head to switch register                    +249.4          +243.9        +269.9
   counter SRAM low half into high half                 -           +97.9        +135.0
   counter SRAM high half into low half                 -          +452.2        +455.9

The read-modify-write forward is the worst setup endpoint, +61.3 ps against the released
+63.3 ps on the same loop and +58.4 ps on the drained entry's. The loop from the low half into the high half, through the stall count's carry into
the write enable and the arm bit, keeps +135.0 ps, because both halves hang on one clock buffer
between their pins. Power rises by 39.5 mW (29%), almost all of it the 16 more macros' clock
energy in their Liberty views (SRAM power 159.2 against 120.5 mW), an estimate that rests on
those views. Leakage is 80% higher: repair used more LVT and SLVT cells (8.4% SLVT against
4.2%) on the longer wires and on the patch's end registers, which the flow holds to 150 ps of
extra margin. The drop rises to about 2.2% because each macro now draws through
M8 from a fed strap over its pair; at three of the five offsets the worst VDD point is a cell
in the west histogram pin channel at the top of the die, whose only VDD strap lies under no pad
there.

ECO revision
============

``s32e-1`` is the critical-first ECO on ``s32b-1``'s routed database, made by the same scripted
stage as the 850 MHz ECO (``make sram32-eco-gds``, ``flow/functional_eco.tcl``), and signed off
with ``make sram32-eco-signoff SIGNOFF_FLAGS=--record``: ``SIGNOFF PASS``, 29 checks passed, the
goals of at most 300 cells added or moved (190, none moved) and at most six flops (4) among
them, ``[frozen]`` against the base's DEF. The routed netlist is proved equal to the ECO RTL
(sign-off ``equiv`` and ``rtl``, and ``make sram32-eco-equivalence``), and its own checks pass
(``make sram32-eco-own-checks``).

The patch is the 850 MHz ECO's: 182 gates, 4 inverters and the 4 flops of
``critical_pointer`` on the pointer's own clock leaf and in its scan chain, against the
mission's about 100 gates. Each new cell starts inside the room (170.478 to 188.082 um by 61.83
to 70.47 um), is legalized in a region over it with the base's cells locked, and every one
stayed there. 94 fill cells gave way, and 535 nets were routed again.

.. code-block:: text

   SIGNOFF PASS frangipani_pmu_sram32_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   figures: ... setup_slack_ns=0.047846 hold_slack_ns=0.017607 ... eco_cells_changed=190 eco_registers_added=4
   CHECK scan_shift PASS 16 chains, 11998 flops, lengths 496 to 771

.. list-table::
   :header-rows: 1

   * - Figure
     - ``s32b-1``
     - ``s32e-1``
   * - Setup at SS, hold at FF
     - +61.3 ps, +17.6 ps
     - +47.8 ps, +17.6 ps
   * - Cells placed, standard-cell area
     - 59,638, 8,987.0 um2
     - 59,828, 9,005.7 um2
   * - Wire length
     - 673,572 um
     - 679,086 um
   * - Leakage, total power at the workload, TT
     - 4.713, 176.13 mW
     - 4.714, 176.14 mW
   * - Drop at the sign-off offset of 15.066 um
     - 2.20%
     - 2.20%

The ECO revision's worst setup path is the patch's, from ``ev_ready`` into ``pointer[2]`` at
+47.8 ps, and from the FIFO state into ``ev_data[8]`` at +56.2 ps (``runs/sram32_eco_paths.txt``).
By group at SS: register to register +56.2, input to register +47.8, register to output +202.2,
into and out of the SRAMs +61.3 ps, and through the patch's 182 gates +47.8 ps; at FF: +17.6,
+21.3, +63.3, +23.4, +161.3 and +52.1 ps (``make sram32-eco-paths``).

Mutants
=======

Sign-off's mutants check passes on both levels, but its draw on the derivative's netlist has a
third survivor beside the two that the released levels carry: survivor 21, bit 2 of a constant
inverted in the write address of ``g_bank[15].u_bank.entry_ends`` (90.0% of the draw killed,
against 93.3%). The testbench is locked for this work, so no test was added; it is listed as
open.

Not run or not drawn
====================

DRC is sampled: each sign-off run and each further draw checks a random set of windows. Beside
the default draw of each full sign-off, three further draws of each level (seeds 13, 17 and 19,
``make sram32-drc-draws``) are listed with the windows they covered in
``sram32_drc_windows.txt``. Every draw found no marker beyond the rules that stock blocks break.
Together they drew 211 of the base's 462 windows and 212 of the ECO revision's, so 251 and 250
were never drawn, and 4 of the 5 windows that hold the ECO's cells. ``flow/drc_windows.py``
first put two windows of one draw in the same cell here: a window over the SRAMs, which have no
shapes of their own, can hold more of a neighbour's edge cells than of its own. It now lets the
surest window take its cell first, and gives the compact levels' record unchanged. The drop of the ECO revision was solved at all five offsets too, as
the base's. ``s32-c2`` was not signed off, and ``s32-cs1``'s ECO revision and the room runs were
not signed off and are not kept. ``s32-r1`` and ``s32-r2`` ran from settings given as an
uncommitted overlay of ``flow/sram32.mk``; the generator reads the room's place from the
settings files, so they can't be rebuilt from the committed files, and only their figures above
remain. ``s32-c1`` and ``s32-c2`` rebuild at ``3befd90``, ``s32-r3`` is ``s32b-1``.

Release
=======

Release 1.6 (``make release`` from a clean clone of ``b89b435`` with an empty build folder, run
``release-1.6``) rebuilt both levels to s32b-1's and s32e-1's DEF sums, and both ended
``SIGNOFF PASS`` with ``--release`` at the figures above; their own checks, routed equivalence,
hand-off views, path excerpts, pictures, floorplan table and interface tables passed or came out
equal to the committed ones (*Release 1.6*).
