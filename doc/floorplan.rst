=========
Floorplan
=========

The block is a flat rectangle about 2.5 times as wide as it is tall. Its long
side faces south, where the interconnect's QoS cluster abuts it. Every wide
interface enters there, so we put the SRAMs along the north edge, out of the
way of the ports, and give the logic a strip along the south edge and channels
between the SRAM columns.

Outline
=======

``flow/floorplan.py`` derives the outline from the synthesized netlist each
time the flow runs. It counts each flop at the size of its scan twin, because
the scan flops are swapped in after the floorplan and are about a quarter
larger. Taps are estimated from the rows, and the core is sized so that
cells, taps and macros fill 52% of it.

.. list-table:: Outline of the first full synthesis
   :header-rows: 1

   * - Item
     - Value
   * - Standard cells, flops at scan size
     - 9,032 um2
   * - Taps and end caps (estimate)
     - 352 um2
   * - 16 ``fakeram_256x64`` and 4 ``fakeram7_256x32``
     - 12,640 um2
   * - Core
     - 324.8 by 130.4 um (2.49:1)
   * - Margin from die to core
     - 2.16 um on each side

The height is rounded up to whole rows (0.27 um) and the width then follows
from the area, so the ratio comes out a little under 2.5.

SRAM columns
============

Each bank column holds two ``fakeram_256x64``, bank b below bank b + 8, so the
column is 84 um tall. The tops of the upper SRAMs are flush with the north
edge of the core. The SRAMs have all their pins on one side, so the columns
come in mirrored pairs: the western column of a pair is flipped (``MY``) and
the eastern one is not (``R0``), and both face the channel between them. That
channel holds the four bank engines of the pair, for example banks 0, 1, 8 and
9 in the first pair. Four pairs hold the 16 banks. A fifth pair of two columns
of ``fakeram7_256x32`` at the east end holds the histogram SRAMs.

The SRAM's LEF obstructs M1 to M4 over its whole outline with one shape, and
the technology wants 0.072 um between such a wide shape and any other metal.
Two SRAMs that touch therefore break the spacing rule along their common edge,
and a wire into a pin at the top of the lower SRAM has no room. We leave
0.192 um (four M4 tracks) between the two SRAMs of a column and 0.216 um (four
sites) between the backs of neighbouring pairs.

The five channels share what is left of the width. In the first full
synthesis each channel is 34.8 um wide, and the strip below the SRAMs is
46.4 um tall. The generator stops if a channel falls under 20 um, because the
bank engines would not fit and the rows would be too short for taps.

Rows are cut 1.08 um to the sides and 0.81 um above and below each SRAM. That
margin is the SRAMs' keep-out: it leaves room for the wires that leave the
pins on M4 and for the hold buffers that the SRAM inputs need later.

Pins
====

The 494 pins of the south edge follow the neighbour's bit order from west to
east: ``rec0_valid``, ``rec0_data[0]`` to ``rec0_data[39]``, then records 1 to
7 alike, then ``cfg_in_valid``, ``cfg_in_ready``, ``cfg_in_data[0..63]``,
``cfg_out_valid``, ``cfg_out_ready``, ``cfg_out_data[0..63]``, ``ev_valid``,
``ev_ready`` and ``ev_data[0..31]``. They sit on M5 at a pitch of 0.576 um
(12 tracks), centred on the edge, which spans 284.5 um. Clocks, resets and the
scan pins (38 in all) sit on M4 at the same pitch on the west edge, within the
strip below the SRAMs.

Power grid
==========

Rails run on M1 and M2 along the rows. The straps are on M8 and M9 only, so
signals keep M1 to M7.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width
     - Pitch of a VDD and VSS pair
   * - M9
     - vertical
     - 1.2 um
     - 5.4 um
   * - M8
     - horizontal
     - 0.24 um
     - 1.62 um
   * - M1, M2
     - horizontal rails
     - 0.018 um
     - 0.54 um

The rails reach M9 through via stacks wherever an M9 strap of the same net
crosses them. The SRAMs are joined from M9 down to their M4 straps the same
way. Every via array uses a cut pitch of 0.114 um, which keeps the V6 and V8
cuts of the stacks far enough apart for the DRC deck. A stack also keeps to
four columns of cuts, which makes its pads on M3 to M8 0.366 um wide. With
eleven, the M7 pad would be as wide as the 1.2 um M9 strap, and the deck
allows at most 0.64 um of M7 across its direction. With five, the M5 pad is
0.48 um wide, an even multiple of the 24 nm minimum width of M5, which the
deck forbids (M5.W.3).

M8 runs parallel to the rails, so an M8 strap of one net lies over some rails
of the other net and would cut them off from M9. We therefore keep each M8
strap narrow and centre it on a rail of its own net. The rails alternate nets
row by row with VSS at the foot of the core, so a pitch of six rows (1.62 um)
with the VSS straps three rows above the VDD straps puts every strap on its own
kind of rail. A strap of 0.24 um then leaves 0.13 um to the M8 pads of the
other net's stacks on the neighbouring rails. M8 ties the M9 straps together
across the block without taking any rail from M9, and it carries an SRAM's
current sideways to the M9 straps that have a bump (`Supply bumps and drop`_).

The M8 straps are drawn by region, because a strap that crosses an SRAM tier
meets the other net's stacks above the SRAM's M4 pins, which alternate nets
every 0.384 um:

.. list-table:: M8 of the 850 MHz revisions (``make grid``, report ``7_grid_m8.txt``)
   :header-rows: 1

   * - Region
     - Straps
     - VDD
     - VSS
   * - Strip south of the SRAMs
     - every sixth rail, across the core
     - 8,585 um
     - 8,430 um
   * - Each of the five channels between SRAM columns
     - every sixth rail, from SRAM edge to SRAM edge
     - 1,715 to 1,716 um
     - 1,715 to 1,717 um
   * - Over the SRAMs
     - above every second M4 pin of the net, across the SRAM
     - 8,339 um
     - 8,322 um
   * - In all, with the first grid's pieces at the die's margins (54 and 161 um)
     -
     - 25,555 um
     - 25,492 um

The rails, M9 and the SRAM stacks are built by pdngen before placement and
checked for open supplies at once. The M8 straps are added after routing by
``flow/grid_repair.tcl``, which finds the rails, the M9 straps, the SRAMs and
their pins by query, keeps every piece the layer's spacing away from M8 of the
other net, and adds a cut to M9 wherever a piece crosses an M9 strap of its own
net that has none. Because M8 carries no signal, the change is metal-only:
sign-off's ``[frozen]`` check holds the cells, the clock tree, the pins and
every layer up to V7 to the routed layout that release 1.0 shipped. The first
grid of release 1.0 drew its M8 in the floorplan with the strap offset
measured to the wrong edge, so pdngen dropped every piece over the standard
cells and kept only 894 um of VDD and 998 um of VSS over the SRAMs. Those
pieces are still there, and the repair keeps clear of them (run record *Grid
repair of the 850 MHz revisions*).

Interface loads
===============

The neighbour drives each of our inputs from a ``BUFx4_ASAP7_75t_R`` right at
the shared edge, since the abutment leaves no wire between the blocks. Each of
our outputs drives one ``BUFx2`` input of the neighbour (0.51 fF) behind about
15 um of its own wire. At the 0.17 fF/um of the platform's signal estimate
that adds 2.6 fF, so the constraints load every output with 3.1 fF. The same
driver is used for the clock and reset inputs.

Scan
====

After the floorplan every plain flop (``DFFHQNx1`` to ``x3``) is replaced by
the ``SDFHx1`` to ``x3`` of the same threshold voltage. Both have only an
inverted output, so the logic does not change, and the chains invert at each
flop. The eight flops of the reset synchronizers have an asynchronous reset
and no scan twin, so they stay out of the chains. After global placement the
chains are stitched by location: chains 0 to 14 take the ``clk`` flops in
vertical slices of equal count, snaking up and down, and chain 15 takes the
``cfg_clk`` flops. The first stage of a synchronizer may feed its second
stage and nothing else, so each of the 14 first stages (``stage1`` of the
``pmu_sync`` instances) is taken out of its slice and put directly in front of
its second stage, whose D and SI it then both drives. Each chain's last flop
drives the buffer that held its ``scan_out`` pin low.

Clock trees
===========

The trees are built after placement, one for ``clk`` and one for
``cfg_clk``, from ``BUFx12_ASAP7_75t_L`` with a ``BUFx16f_ASAP7_75t_L`` at the
root. The platform estimates clock wires at 51 ohm/um, which is the figure for
M2. Our trees run on M4 to M7, so we estimate them as M5 (19 ohm/um), which
also keeps the tree builder from buying insertion delay it does not need. The
builder may spend at most 40 ps of skew and aims at 55 ps of slew at the
register pins, at the slow corner. Sign-off allows 60 ps of clock slew at the
typical corner, and registers on port paths must lie within 5% of the period
(59 ps for ``clk``) of the mean arrival.

The clock gates from the RTL stay as they are and the builder balances the
branches behind them against the ungated ones. The SRAMs are not left to the
builder, because it would put them on a tree of their own and clock them well
ahead of the flops. Their clock pins are taken off before the tree is built.
Afterwards each SRAM gets its own ``BUFx12`` beside its clock pin, fed from
the net that feeds the nearest leaf buffer, so it sits at the level of the
leaves. The flow finds the SRAMs and their clock pins by query, so the number
of banks or entries does not matter to it.

.. list-table:: Trees of the final layout (six coalescing entries), slow corner, placement estimates
   :header-rows: 1

   * - Clock
     - Sinks
     - Buffers
     - Latency
     - Skew
   * - ``clk``
     - 11,502
     - 284, and 20 for the SRAMs
     - 268 to 301 ps
     - 33 ps
   * - ``cfg_clk``
     - 500
     - 43
     - 224 to 233 ps
     - 9 ps

Once the tree is built, the flow sets ``clock_tree_built`` and reads the
constraints again, so that the port budgets count from the mean arrival at
the registers.

Timing repair
=============

Setup and hold are repaired at the slow and the fast corner together, after
the tree, on the global routes and once more on the extracted routes. The
layout steps leave ``scan_en`` free rather than holding it at 0, so the shift
paths from each flop's QN to the next flop's SI are timed beside the
functional paths and get their hold buffers. Sign-off then times each mode
with its own case analysis.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup margin
     - Hold margin
   * - After the tree, on global routes
     - 25 ps
     - 20 ps
   * - On extracted routes
     - 10 ps
     - 10 ps

The setup margin after the tree covers what routing and extraction take from
the placement estimate. The hold margin covers the gap between the router's
extraction and sign-off's. Hold repair may use the ``HB1xp67`` to
``HB4xp67`` delay cells, which placement bars with the other ``xp`` cells.
In the final layout, hold repair added about 4,100 buffers after the tree,
most of them on the scan paths.

Every port gets a ``BUFx2_ASAP7_75t_R`` of its own, because sign-off wants a
buffer between each port and the logic. ``test_mode`` stands under case
analysis in the layout steps, so it gets its buffer by hand. Later repairs keep
these buffers.

The router's own repair also buffers nets against crosstalk. No limit of ours
asks for that, so it is turned off in every step.

The speed grade's event arbiter
-------------------------------

The 1 GHz speed grade is built to take the critical-first event order later as a
metal-only ECO on its spare cells, and that patch runs in series with the base's
winner logic. So the flow, not the sign-off constraints, holds slack on the
arbiter's cone. Every layout step after placement gives the clock pins of the
cone's registers a setup uncertainty of 135 ps in place of the SDC's 35 ps
(``CONE_REGISTERS`` and ``CONE_SETUP_UNCERTAINTY`` in ``flow/speed_grade.mk``,
applied by ``flow/layout_sdc.tcl``). The cone is the patch's endpoints and the
base fanout of the nets it taps: each bank FIFO's count, read and write pointers,
``pointer``, ``ev_data``, ``ev_valid`` and ``event_credit``, 117 registers. Repair
therefore leaves those paths 100 ps faster than the clock asks. The 100 ps is the
shortfall of release 1.3's spare trial after its calibration, and the trial on
this base's final layout confirms it (run record *Critical-first ECO of the speed
grade*).

After global placement, the registers that the critical test reads (read
pointer, count and the critical bit of both slots of every bank, 80 flops) are
pulled to within 10 um of the arbiter's pointer register
(``flow/cone_gather.tcl``), because a bank whose FIFO had been placed 50 um away
set the patch's worst path. Detailed placement then legalizes them.

Sign-off reads only ``constraints/func_1ghz.sdc``, so these settings tighten
nothing that it checks, and the speed grade's slack on other paths is the true
one. The ECO stage times the true constraints too.

Routing
=======

Signals and clocks are routed on M2 to M7 and clocks on M4 to M7. M8 and M9
carry only the supply straps. The global router takes a quarter of each
layer's tracks off its capacity, so that detailed routing has room.

.. list-table:: Routing of the final layout
   :header-rows: 1

   * - Step
     - Result
   * - Global route
     - 728,206 um, no edge over its real capacity (550 over the reduced one)
   * - Detailed route
     - 589,751 um and 719,309 vias, no violation, 19 s on four threads
   * - Repair on extracted routes
     - nothing to repair: setup +62 ps, hold +12 ps

ASAP7's technology LEF has no antenna rules, so the antenna check finds
nothing and no diodes are placed. After the last repair every row is filled
with decap cells where they fit and plain fillers elsewhere (105,712 cells).
The router's check runs again after the fill, and the flow stops if any site
of a row is left empty.

The GDS is streamed from the final DEF by KLayout with the platform's layer
map, and each standard cell stays an instance of the kit's cell layout. The
SRAMs have no layout in the kit, so they stay empty cells, which sign-off
reads as black boxes with their LEF pins.

Supply bumps and drop
=====================

The SoC feeds the block from its bumps, which land on our M9 straps. Sign-off
models a bump as feed points on the straps of its net under the pad, and it
draws each SRAM's current at one point near the SRAM's centre. The SRAMs draw
most of the power (about 120 of 137 mW at the workload), each
``fakeram_256x64`` about 10 mA. M9 is thin (0.4 ohm a square), so a 1.2 um
strap has 0.33 ohm/um, and 3% of 0.7 V is only 21 mV.

The bumps form a checkerboard of VDD and VSS at a pitch of 20 um with pads of
10 um, rows centred on the die and reaching past its edges. A pad covers the
straps within 5 um of its centre, so only about half of the M9 straps have a
bump of their net at all. An SRAM whose nearest straps of a net have none
must get its current sideways, and with M8 straps of 0.1 um every 5.94 um
that cost up to 23% of drop (run route3). The M8 straps of 0.24 um every
1.62 um carry nine times as much sideways, and bring the worst drop under 3%
whatever the SRAM's place.

The columns of bumps must still cross the SRAMs. ``flow/power_sources.py``
tries every x origin of the columns in steps of one site over one pitch and
counts the feed points that land on the straps inside each SRAM. It keeps the
middle of the longest run of origins at which every SRAM has the most points
of each net. On the current layout that is 15.066 um from the die's west edge,
and every origin from 10.4 to 19.8 um gives each SRAM at least three points of
each net. The SoC must place the block so that a column of its bumps lies at
that offset, modulo 20 um (see the integration notes). The script then turns
the plan into feed points, three along each strap under a pad, and
``make check-power-sources`` holds the points in the sign-off configuration
to the final DEF. The points must be written again whenever the outline
changes.

.. list-table:: Worst static drop of the six-entry layout (sign-off's ir check)
   :header-rows: 1

   * - Grid and bumps
     - VDD
     - VSS
     - Run
   * - M8 0.1 um every 5.94 um, bump rows and columns centred on the die
     - 23.0%
     - 3.9%
     - ``ir1``
   * - as above, columns at 15.066 um
     - 14.5%
     - 4.1%
     - ``ir2``
   * - M8 0.24 um every 1.62 um, columns at 15.066 um
     - 2.5%
     - 2.1%
     - ``ir3``

Compact derivative
==================

The compact derivative (levels ``frangipani_pmu_compact`` and
``frangipani_pmu_compact_eco``) keeps the base's netlist, pins, SRAMs, scan and
clocks in a slot of at most 35,000 um2, about 2.5:1 with the long side south.
The floorplan is derived again from the data flow by
``flow/compact_floorplan.py``, which takes the die area as its input.

Synthesis keeps RTL names only on flops and SRAMs, so the generator takes each
unit's area from synthesis's area report by module (``tools/synth_units.tcl``,
the same synthesis with every module kept as a group of the flat netlist's
cells). It stops unless the report's cells equal the flat netlist's and the
units add up to the netlist's area. Flops count at their scan twin's size, and
every unit grows by 15% for the port buffers, the clock tree and repair.

Each region is sized from what it holds, at its stated density:

* The strip holds the port front ends, the crossbar, the configuration unit,
  the event queue, the histogram logic and the top's glue, at 45%. Its density
  is lower than the channels' because the crossbar's record bundles fan out
  through it from the south pins to all 16 banks. The strip's height follows
  from its cells, the die's height from the strip and the SRAM columns, and the
  width from the die area.
* Each bank channel holds the engines of the four banks whose SRAMs face it, at
  up to 70%. The channels share what the SRAMs and edge channels leave, in
  proportion to what they hold.
* The event queue takes events from all 16 banks, so the placer pulls it up into
  the middle of the banks, the third channel from the west. That channel also
  holds the room kept for the ECO (below), which makes it 1.8 um wider.
* The histogram SRAMs need no channel of their own, and their logic is in the
  strip. One column stands back to back with the second bank pair, its pins
  toward the back of the first pair, and the other at the east end, back to back
  with the last pair, its pins toward the die's edge. The pin channel in front of
  each holds only the hold buffers of its inputs (5 a pin) and is at least
  4.32 um wide.

The bump landing is a constraint of the floorplan. A ``fakeram7_256x32`` is
8.36 um wide, less than the 10 um between pad columns, so whether it has a fed
M9 strap of each net depends on where it stands modulo 20 um. A strap feeds the
SRAM only through its via stacks into the SRAM's M4 supply pins, and pdngen
drops them where a strap hangs over the SRAM's edge. So one net of a histogram
SRAM has a single strap wholly over it, and the pad column over that strap must
cover the whole offset range: the strap's centre must lie within 14.818 to
15.368 um modulo 20 um. On the M9 pitch of 2.7 um by net that happens only at
75.06, 174.96 and 274.86 um from the die's west edge, so a histogram column can
stand near the east end but not near the west end, which is why the west column
sits after the first bank pair. The generator widens each histogram column's pin
channel in whole sites and keeps the middle of the longest run of positions at
which both its SRAMs have three or more feed points of each net, on straps
wholly over them, at every bump offset from 10.368 to 19.818 um. The run allows
0.81 um either way. The floorplan stage checks the feed points on its own DEF
with ``flow/power_sources.py --range``, counting only straps with via stacks
into the SRAM, and stops on a gap; ``make compact-check-feed-points`` runs the
check again and on a copy with the first histogram SRAM moved 2.16 um east, which
must fail.

The ECO revision adds its cells beside the event arbiter, so the floorplan keeps
room there for about 300 cells of 0.15 um2, a box across the middle channel at
the height of the gap between its SRAM tiers. Global placement takes any
blockage as full, so the box is blocked in upright stripes that leave 48% of its
width open (the room's density of 30% over the placement density of 0.62), and
``flow/place.tcl`` removes them after global placement. The base's cells then
fill the box to about 28% against about 55% around it. The ECO stage legalizes
its new cells in a region over the box and stops if one ends outside it.

.. include:: compact_floorplan_table.rst

The SRAM columns, stacking gaps, keep-outs, pin order and pitch, grid, scan and
clock settings are the base's. ``flow/check_floorplan.py`` holds the derivative
to its own targets (die cap, aspect within 6% of 2.5:1, the plan's columns and
orientations, pins, keep-outs, chains and layers) and reports the utilization,
and the released levels to theirs.

Derivative with 32-bit counter memories
=======================================

The derivative with 32-bit counter memories (levels ``frangipani_pmu_sram32``
and ``frangipani_pmu_sram32_eco``) keeps the released part's outline, pins,
bump landing, constraints, scan and clocks, and builds each bank's counter
memory from two ``fakeram7_256x32`` (bits 31:0 in the low half, 63:32 in the
high half). ``flow/sram32_floorplan.py`` places the 36 macros by name.

Two narrow macros are exactly as wide as one wide macro, but a narrow macro has
its 75 signal pins on one long edge, so of two halves side by side only one can
face a channel. We put the two halves of a bank on both sides of a channel of
their own instead, pins facing it: channel k holds the engines of banks k
(lower tier) and k + 8 (upper tier), the low halves to the west (``MY``) and
the high halves to the east (``R0``). No wire then has to cross a macro to
reach a pin, and the read-modify-write loop and the loop from one half into the
other stay inside the channel. The histogram columns stand at both ends with
their pins toward the die's edges, in pin channels of at least 4.32 um that
hold the hold buffers of their inputs, as on the compact derivative. Every
other column then stands back to back with a neighbour, in nine groups of two,
and eight bank channels of about 19.4 um share the width. The other
arrangement we laid out, each high half behind its low half with its pins
toward the low half's back across a 2.16 um pin gap, keeps the released four
channels of about 35 um and carries the high half's wires over the low half on
M6. It routed to the same slack and is recorded in the run record *Derivative
with 32-bit counter memories*.

A narrow macro has room for only one M9 strap of each net wholly over its
supply pins, and at some bump offsets no pad covers it. At most 16 narrow
columns would fit on this die with every macro fed directly, against 18. The
grid therefore joins the two macros of each back-to-back group with M8 straps
of 0.24 um across the whole group, above every second M4 supply pin of their
net (``flow/tier_straps.tcl``, at the floorplan stage). Each strap takes in the
M8 pads of the via stacks that pdngen puts into the macros under their own M9
straps, and gets a cut to every M9 strap of its net that crosses the group, so
a macro draws its current through M8 from any fed strap over its group. A group
is about 17 um wide, and the generator puts each group at the site nearest an
even split at which each net has a fed strap over the group at every bump
offset from 10.368 to 19.818 um, with the group moved up to 0.27 um either way.
The floorplan stage then counts the feed points on the straps that reach each
macro directly or through the M8 over its group (``flow/power_sources.py
--range --through-m8``) and stops on a gap. ``make sram32-check-feed-points``
runs the check again and on a copy without the M8 over the tiers, which must
fail.

Both halves of a bank take their clock from one buffer placed between their
clock pins (``SRAM_CLOCK_BY_WRAPPER`` in ``flow/cts.tcl``), so the loop between
the halves starts and ends on one leaf net, and ``own-check-bank-clocks``
checks it on the final netlist.

The ECO revision adds its cells beside the event arbiter, so the floorplan keeps
a room across the middle bank channel at the middle of the lower tier, next to
the event queue's output registers. The event queue's FIFOs spread over several
narrow channels, so the FIFO state that the critical test reads is gathered
near the arbiter after global placement (``flow/cone_gather.tcl``), and the
patch's end registers get 150 ps of extra setup margin in the flow's
constraints only, as on the speed grade.

.. include:: sram32_floorplan_table.rst

``flow/check_floorplan.py`` holds the derivative to the plan's place and
orientation of every macro, the halves of each bank facing each other across a
channel of at least 16 um, the tiers against the north edge, the end columns
with their pins outward, and to the pin order and sides, keep-outs, chains and
layers. ``own-check-utilization`` holds it to 45 to 60% at placement (52.5%),
and ``own-check-release-pins`` to release 1.0's pin places.

.. image:: layout_sram32_placed.png

Layout picture
==============

``doc/layout.png`` shows the routed block with its placed cells and SRAMs
coloured by unit (``make picture``, ``flow/unit_picture.py``). Synthesis keeps
the RTL's names only on flops and SRAMs, so a gate named by number takes the
unit of most of its neighbours on small nets and is drawn lighter. Repair and
clock buffers stay grey. The ports sit along the south pins, the crossbar just
north of them, the bank engines below and between their SRAM columns, the event
queue in the middle channel, and the configuration logic at the east end next
to the histogram SRAMs. ``doc/layout_clock.png`` shows the same layout with
only the clock wires drawn: the trees fan out from the ``clk`` pin on the west
edge into the strip and up the channels.

.. image:: layout.png
