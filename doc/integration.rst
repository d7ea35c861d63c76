=================
Integration notes
=================

Hand-off views
==============

The block goes to the top as a hard macro. ``make handoff`` writes its views from the
final layout into ``handoff/`` of the build folder and then checks them (``make
check-handoff``). ``make eco-handoff`` writes the same views of the ECO revision's layout
into ``eco/handoff/``. Both revisions have the same pins, outline and grid.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Corner
     - Mode
   * - ``frangipani_pmu.gds``
     - Routed layout with fill. The SRAMs are empty cells, because the kit has no layout
       for them.
     -
     -
   * - ``frangipani_pmu.v``
     - Routed netlist without fill, decap and tap cells, and without supply pins
     -
     -
   * - ``frangipani_pmu.lef``
     - Abstract with the signal pins on the west (M4) and south (M5) edges, VDD and VSS on
       the M9 straps, and M1 to M9 blocked over the whole block
     -
     -
   * - ``frangipani_pmu_slow.lib``
     - Timing model of the block as one cell (ps, fF)
     - slow (SS)
     - func
   * - ``frangipani_pmu_fast.lib``
     - Timing model of the block as one cell (ps, fF)
     - fast (FF)
     - func
   * - ``frangipani_pmu_slow.spef``
     - Parasitics of the routed nets
     - slow
     -
   * - ``frangipani_pmu_fast.spef``
     - Parasitics of the routed nets
     - fast
     -
   * - ``frangipani_pmu.pins``
     - Signal pins in order around the outline, from the south-west corner
       counterclockwise, with direction, edge, layer and centre (um)
     -
     -
   * - ``func.sdc``, ``shift.sdc``
     - Constraints of each mode, generated from the project's constraints with the
       clock references resolved (ps, fF)
     -
     - func, shift

Each timing view is written in a session with only its own corner loaded, because with
both loaded the fast view takes some of the slow corner's values, such as its minimum
period. The views are timed in functional mode, with ``scan_en`` and ``test_mode`` at 0,
from a copy of the SDC without ``set_driving_cell``. The top drives our inputs with its
own cells, so a driver inside the model would be counted twice. Shift mode has no timing
view, and the top times it flat from the netlist, the SPEF and ``shift.sdc``.

The views carry the block's clock tree as clock tree paths. Time the top with propagated
clocks, because with an ideal clock the timer takes the tree's insertion delay off every
clock-to-output arc. The SDC's derates are in the setup, hold, pulse width and period
figures of the views, but not in the clock-to-output arcs or the tree, which the top's own
derates cover. The views leave out the constraints' exceptions that name an end point,
which are the bounds on the crossings between ``clk`` and ``cfg_clk`` and the hold waivers
between them, so they may be tighter than the block. Time the crossings flat from the
netlist and SPEF where that matters.

The kit has one set of extraction rules (``rcx_patterns.rules``) for every corner, so both
SPEF files hold the same extraction. They are named by corner for ``read_spef -corner``.

Our own constraints count the port budgets from the mean clock arrival at the registers,
which the sign-off command's SDC procedures find on the layout (``at_mean_arrival``). The
hand-off SDCs do without them. ``flow/handoff_sdc.tcl`` loads the routed layout with its SPEF
at both corners, takes the register nearest the mean arrival of each clock from
``at_mean_arrival``, and writes each mode's file with that register's clock pin as
``-reference_pin``. Each file stands alone and sources nothing. It is written for one revision, because the reference register of ``clk``
differs between the two:

.. list-table::
   :header-rows: 1

   * - Clock
     - Reference pin, base revision
     - Reference pin, ECO revision
   * - ``clk``
     - ``g_bank[7].u_bank.entry_sum[3][11]$_DFFE_PP_/CLK``
     - ``g_bank[7].u_bank.entry_ends[4][2]$_DFFE_PP_/CLK``
   * - ``cfg_clk``
     - ``u_config.u_request_fifo.g_word[2].word_data[74]$_DFF_P_/CLK``
     - ``u_config.u_request_fifo.g_word[2].word_data[74]$_DFF_P_/CLK``

Both modes get the same pins. The mean arrival is 256 ps (``clk``) and 220 ps
(``cfg_clk``) at the slow corner and 155 and 140 ps at the fast one, in both revisions.
The timing views are written from the generated ``func.sdc``.

The pin file is written from the routed DEF by ``flow/pin_file.py``. It is the file that
the pin order check holds to *Frangipani-PMU interface*, section Ports.

``make check-handoff`` holds the views of a revision to the port list of the RTL top and to
each other. The netlist, the LEF, each Liberty view, the DEF and the pin file must have the
same ports with the same directions and widths, the LEF's size must equal the die, and both
clocks must be clock pins in each Liberty view. The SDCs must say that they are generated and
source nothing. Each mode's SDC is then timed at the slow corner in one session beside the
project's constraints, and the setup and hold slack overall, from the inputs and to the
outputs must be the same. Spoiled copies of the views (a LEF without a pin, a Liberty view
without its clocks, an SDC that sources a file, and a ``func.sdc`` whose ``clk`` budgets
count from the clock pin) must fail in the same target.

Interface timing
================

The tables give, for each interface, the worst setup and hold requirement at its inputs and
the range of clock-to-output delay at its outputs, as the hand-off Liberty views give them in
functional mode. The figures are taken at 20 ps of slew on the data and clock pins and 3.1 fF
on each output. They count from the clock's mean arrival at the registers (the mean of the
view's early and late clock tree delay), which is where the budgets of the constraints count
from. Setup counts back from that edge and the rest forward. An interface fits its budget
when the setup and the latest output fit in the period less the budget, the hold is at most
0 and the earliest output at least 0, because the budgets' minimum delays are 0. Room is the
smallest of these margins, in ps. ``make interface-timing`` writes the tables again from both
revisions' views.

.. Generated by flow/interface_timing.py (make interface-timing) from here to its end line.

Base revision, slow corner
--------------------------

Mean clock tree delay: 250 ps on ``clk``, 218 ps on ``cfg_clk``.

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - Budget
     - Setup
     - Hold
     - Clock to output
     - Room
   * - Records
     - ``clk``
     - 530
     - 471
     - -103
     -
     - 103
   * - Configuration link in
     - ``cfg_clk``
     - 1000
     - 227
     - -101
     - 220 to 243
     - 101
   * - Configuration link out
     - ``cfg_clk``
     - 1000
     - 551
     - -136
     - 136 to 259
     - 136
   * - Events
     - ``clk``
     - 590
     - 452
     - -121
     - 218 to 351
     - 121
   * - Scan, chains 0 to 14
     - ``clk``
     - 235.2
     - 461
     - -80
     - 286 to 516
     - 80
   * - Scan, chain 15
     - ``cfg_clk``
     - 500
     - 385
     - -269
     - 537 to 582
     - 269

Base revision, fast corner
--------------------------

Mean clock tree delay: 161 ps on ``clk``, 141 ps on ``cfg_clk``.

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - Budget
     - Setup
     - Hold
     - Clock to output
     - Room
   * - Records
     - ``clk``
     - 530
     - 236
     - -56
     -
     - 56
   * - Configuration link in
     - ``cfg_clk``
     - 1000
     - 108
     - -46
     - 103 to 114
     - 46
   * - Configuration link out
     - ``cfg_clk``
     - 1000
     - 273
     - -58
     - 68 to 118
     - 58
   * - Events
     - ``clk``
     - 590
     - 254
     - -63
     - 108 to 166
     - 63
   * - Scan, chains 0 to 14
     - ``clk``
     - 235.2
     - 232
     - -52
     - 134 to 249
     - 52
   * - Scan, chain 15
     - ``cfg_clk``
     - 500
     - 206
     - -147
     - 247 to 263
     - 147

ECO revision, slow corner
-------------------------

Mean clock tree delay: 250 ps on ``clk``, 218 ps on ``cfg_clk``.

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - Budget
     - Setup
     - Hold
     - Clock to output
     - Room
   * - Records
     - ``clk``
     - 530
     - 471
     - -103
     -
     - 103
   * - Configuration link in
     - ``cfg_clk``
     - 1000
     - 227
     - -101
     - 220 to 243
     - 101
   * - Configuration link out
     - ``cfg_clk``
     - 1000
     - 551
     - -136
     - 136 to 259
     - 136
   * - Events
     - ``clk``
     - 590
     - 466
     - -121
     - 222 to 351
     - 120
   * - Scan, chains 0 to 14
     - ``clk``
     - 235.2
     - 461
     - -80
     - 286 to 516
     - 80
   * - Scan, chain 15
     - ``cfg_clk``
     - 500
     - 385
     - -269
     - 537 to 582
     - 269

ECO revision, fast corner
-------------------------

Mean clock tree delay: 161 ps on ``clk``, 141 ps on ``cfg_clk``.

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - Budget
     - Setup
     - Hold
     - Clock to output
     - Room
   * - Records
     - ``clk``
     - 530
     - 236
     - -56
     -
     - 56
   * - Configuration link in
     - ``cfg_clk``
     - 1000
     - 108
     - -46
     - 103 to 114
     - 46
   * - Configuration link out
     - ``cfg_clk``
     - 1000
     - 273
     - -58
     - 68 to 118
     - 58
   * - Events
     - ``clk``
     - 590
     - 256
     - -63
     - 108 to 166
     - 63
   * - Scan, chains 0 to 14
     - ``clk``
     - 235.2
     - 232
     - -52
     - 134 to 249
     - 52
   * - Scan, chain 15
     - ``cfg_clk``
     - 500
     - 206
     - -147
     - 247 to 263
     - 147

.. End of the part generated by flow/interface_timing.py.

Placement and supply
====================

The block is 322.272 by 131.76 um. Its wide interfaces all leave on the south
edge, in the bit order of the QoS cluster that abuts it there, and the clocks,
resets and scan pins are on the west edge (*Frangipani-PMU interface*,
section Ports). Signals use M1 to M7 only, so the top may route over the
block on M8 and M9 only where it leaves our straps alone.

The grid ends in vertical M9 straps of 1.2 um, VDD and VSS in pairs every
5.4 um, which the SoC's bumps feed directly. Below them, horizontal M8 straps
of 0.24 um tie the M9 straps together: one on every sixth rail in the strip
south of the SRAMs and in each channel between SRAM columns, and over each SRAM
above every second M4 pin of its net, about 25,500 um of each net (floorplan
document, section Power grid). The M8 straps were added to release 1.0's
routed layouts in release 1.2, so both revisions have the same cells, clock
trees, pins and wires up to V7 as release 1.0.

The block's drop figures rest on the top's supply landing on the M9 straps
through bumps at a pitch of 20 um with 10 um pads, in a checkerboard of VDD
and VSS with rows centred on the block. This is a condition of integration.
One column of bumps may stand anywhere from 10.368 to 19.818 um east of the
block's west edge, modulo 20 um. We analysed the drop at 10.368, 12.690,
15.066, 17.442 and 19.818 um on both revisions (run record *Grid repair of the
850 MHz revisions*). The worst figures are 1.46% on VDD and 1.31% on VSS at
the workload, both at 17.442 um, which leaves the top 1.54% of a 3% budget. At
the sign-off offset of 15.066 um the drop is 1.46% on VDD and 1.26% on VSS
(run ``repair-1``). Offsets between the analysed ones were not solved. Any other
pitch, pad size, row position or an offset outside the range needs the feed
points written again (``flow/power_sources.py --origin``) and the drop
analysed again (``make bump-range``).

Clocks, resets and test
=======================

.. list-table::
   :header-rows: 1

   * - Port
     - Use
   * - ``clk``
     - main clock, 1.176 ns (850 MHz) at SS
   * - ``cfg_clk``
     - configuration link clock, 2.5 ns, asynchronous to ``clk``. The ``clk``
       period must be at least a quarter of the ``cfg_clk`` period.
   * - ``rst_n``, ``cfg_rst_n``
     - asynchronous assertion, released inside the block through its own
       synchronizers, so the top may release them at any time. Each is held low
       for at least 16 cycles of its own clock, and ``cfg_rst_n`` also for at
       least 9 ``clk`` cycles (*Frangipani-PMU specification*, section Resets).
   * - ``test_mode``
     - 1 in scan test only: the reset pins then reach the flops directly
   * - ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - 16 chains of 496 to 767 flops, chain 15 on ``cfg_clk``; each flop's
       output is inverted, so a chain inverts once per flop. Shift at 10 ns.

The clock trees are inside the block and balanced to the mean arrival at the
registers behind the ports, which lies 256 ps (``clk``) and 220 ps
(``cfg_clk``) after the pins at the slow corner (route4, the hand-off SDCs).
The timing views carry these trees, so the top times the block with
propagated clocks.

Port budgets follow the specification: 530 ps of input delay on the record
ports, 590 ps on the event port and 1.0 ns on the configuration link, each
port driven by a ``BUFx4`` and loaded with 3.1 fF. The top must keep its
side within these figures.

The 1 GHz speed grade
=====================

The speed grade (level ``frangipani_pmu_1ghz``) has the base revision's
function, ports, pin file, SRAMs and die, so it drops into the same place as
the 850 MHz part. Both speed grades of the block come from one RTL: since
release 1.3 the 1 GHz part is synthesized from the same ``rtl/`` as the
850 MHz revisions and proved equal to it. ``make speed-grade-handoff`` writes
its views into ``build/speed_grade/handoff`` with the same names as above, and
``check-handoff`` holds them to each other in the same way. Its views differ
from the 850 MHz ones in timing only.

The 1 GHz layout carries 1,233 spare cells (2.0% of its cells) for a
metal-only ECO: 29 small clusters over the logic strip and the channels, 10
among the event FIFOs and one of 522 gates and 16 scan flops beside the event
arbiter, the last two in SLVT. Spare gates have their inputs tied low and their
outputs open, and the 45 spare flops sit on leaves of the functional ``clk``
tree and in the scan chains, so they shift with the rest.
``runs/spare_cells.txt`` lists them by function and region. They add no port,
timing arc or view of their own.

The speed grade's ECO revision (level ``frangipani_pmu_1ghz_eco``) serves
critical events first, as the 850 MHz ECO revision does, and is a metal-only
change of the speed grade's layout: 207 spare gates and 4 spare flops take the
patch, and no cell moves. Its pins, die, SRAMs, clock tree and grid are the
speed grade's, and ``make speed-grade-eco-handoff`` writes its views into
``build/speed_grade/eco/handoff``. Its interface timing differs from the
speed grade's only on the event port, in the tables at the end.

``clk`` runs at 1,000 ps. The record and event budgets keep their share of the
period: 451 ps of input delay on the record ports and 502 ps on the event port,
where the 850 MHz part has 530 and 590 ps of 1,176 ps. The neighbour runs at
1 GHz too, so its own side of each path shrinks with its period. These budgets
are a condition of integration on the neighbour. The second table of each
corner below gives the block's room if the neighbour kept the 850 MHz split
(530 and 590 ps) at 1 GHz, so the SoC team can see what the block would leave
there. The configuration link (1.0 ns each way on ``cfg_clk``) and the scan
ports (a fifth of the period, 200 ps on ``clk``) are unchanged in kind.

The speed grade's grid puts its M8 straps on rails of their own net, one every
row, with the strip and the channels filled after routing by the same
metal-only stage as the 850 MHz part, under the same M9 straps and the same
bump landing. Its drop at 1 GHz power is 1.24% on VDD at the sign-off origin,
the worst of the five analysed origins from 10.368 to 19.818 um (run
``sgb-1``, release 1.4's base). ``make
speed-grade-interface-timing`` writes the tables below from its views.

.. Generated by flow/interface_timing.py --speed-grade (make speed-grade-interface-timing) from here to its end line.

Speed grade, slow corner
------------------------

Mean clock tree delay: 273 ps on ``clk``, 210 ps on ``cfg_clk``.

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - Budget
     - Setup
     - Hold
     - Clock to output
     - Room
   * - Records
     - ``clk``
     - 451
     - 347
     - -66
     -
     - 66
   * - Configuration link in
     - ``cfg_clk``
     - 1000
     - 210
     - -96
     - 176 to 199
     - 96
   * - Configuration link out
     - ``cfg_clk``
     - 1000
     - 521
     - -96
     - 138 to 281
     - 96
   * - Events
     - ``clk``
     - 502
     - 282
     - -96
     - 208 to 310
     - 96
   * - Scan, chains 0 to 14
     - ``clk``
     - 200
     - 468
     - -35
     - 220 to 490
     - 35
   * - Scan, chain 15
     - ``cfg_clk``
     - 500
     - 317
     - -218
     - 400 to 422
     - 218

At the 850 MHz budgets, with ``clk`` at 1,000 ps, Room counts setup and the latest output only, because the hold side does not change with the split:

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - Budget
     - Setup
     - Hold
     - Clock to output
     - Room
   * - Records
     - ``clk``
     - 530
     - 347
     - -66
     -
     - 123
   * - Events
     - ``clk``
     - 590
     - 282
     - -96
     - 208 to 310
     - 100

Speed grade, fast corner
------------------------

Mean clock tree delay: 176 ps on ``clk``, 137 ps on ``cfg_clk``.

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - Budget
     - Setup
     - Hold
     - Clock to output
     - Room
   * - Records
     - ``clk``
     - 451
     - 185
     - -36
     -
     - 36
   * - Configuration link in
     - ``cfg_clk``
     - 1000
     - 103
     - -49
     - 79 to 89
     - 49
   * - Configuration link out
     - ``cfg_clk``
     - 1000
     - 257
     - -48
     - 66 to 126
     - 48
   * - Events
     - ``clk``
     - 502
     - 184
     - -46
     - 106 to 163
     - 46
   * - Scan, chains 0 to 14
     - ``clk``
     - 200
     - 225
     - -28
     - 106 to 246
     - 28
   * - Scan, chain 15
     - ``cfg_clk``
     - 500
     - 162
     - -109
     - 203 to 219
     - 109

At the 850 MHz budgets, with ``clk`` at 1,000 ps, Room counts setup and the latest output only, because the hold side does not change with the split:

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - Budget
     - Setup
     - Hold
     - Clock to output
     - Room
   * - Records
     - ``clk``
     - 530
     - 185
     - -36
     -
     - 285
   * - Events
     - ``clk``
     - 590
     - 184
     - -46
     - 106 to 163
     - 226

.. End of the part generated by flow/interface_timing.py --speed-grade.

.. Generated by flow/interface_timing.py --speed-grade-eco (make speed-grade-eco-interface-timing) from here to its end line.

Speed grade ECO revision, slow corner
-------------------------------------

Mean clock tree delay: 273 ps on ``clk``, 210 ps on ``cfg_clk``.

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - Budget
     - Setup
     - Hold
     - Clock to output
     - Room
   * - Records
     - ``clk``
     - 451
     - 347
     - -66
     -
     - 66
   * - Configuration link in
     - ``cfg_clk``
     - 1000
     - 210
     - -96
     - 176 to 199
     - 96
   * - Configuration link out
     - ``cfg_clk``
     - 1000
     - 521
     - -96
     - 138 to 281
     - 96
   * - Events
     - ``clk``
     - 502
     - 385
     - -96
     - 209 to 312
     - 96
   * - Scan, chains 0 to 14
     - ``clk``
     - 200
     - 471
     - -35
     - 220 to 490
     - 35
   * - Scan, chain 15
     - ``cfg_clk``
     - 500
     - 317
     - -218
     - 400 to 422
     - 218

At the 850 MHz budgets, with ``clk`` at 1,000 ps, Room counts setup and the latest output only, because the hold side does not change with the split:

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - Budget
     - Setup
     - Hold
     - Clock to output
     - Room
   * - Records
     - ``clk``
     - 530
     - 347
     - -66
     -
     - 123
   * - Events
     - ``clk``
     - 590
     - 385
     - -96
     - 209 to 312
     - 25

Speed grade ECO revision, fast corner
-------------------------------------

Mean clock tree delay: 176 ps on ``clk``, 137 ps on ``cfg_clk``.

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - Budget
     - Setup
     - Hold
     - Clock to output
     - Room
   * - Records
     - ``clk``
     - 451
     - 185
     - -36
     -
     - 36
   * - Configuration link in
     - ``cfg_clk``
     - 1000
     - 103
     - -49
     - 79 to 89
     - 49
   * - Configuration link out
     - ``cfg_clk``
     - 1000
     - 257
     - -48
     - 66 to 126
     - 48
   * - Events
     - ``clk``
     - 502
     - 235
     - -46
     - 106 to 164
     - 46
   * - Scan, chains 0 to 14
     - ``clk``
     - 200
     - 227
     - -28
     - 106 to 246
     - 28
   * - Scan, chain 15
     - ``cfg_clk``
     - 500
     - 162
     - -109
     - 203 to 219
     - 109

At the 850 MHz budgets, with ``clk`` at 1,000 ps, Room counts setup and the latest output only, because the hold side does not change with the split:

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - Budget
     - Setup
     - Hold
     - Clock to output
     - Room
   * - Records
     - ``clk``
     - 530
     - 185
     - -36
     -
     - 285
   * - Events
     - ``clk``
     - 590
     - 235
     - -46
     - 106 to 164
     - 175

.. End of the part generated by flow/interface_timing.py --speed-grade-eco.

The compact derivative
======================

The compact derivative (levels ``frangipani_pmu_compact`` and
``frangipani_pmu_compact_eco``) has the base revision's function, netlist, ports,
pin order, pin pitch, SRAMs, scan and clocks, and its interface budgets and loads,
in a smaller die for the derivative SoC's slot. Its ECO revision serves critical
events first, as the 850 MHz ECO revision does. ``make compact-handoff`` and
``make compact-eco-handoff`` write their views into ``build/compact/handoff`` and
``build/compact/eco/handoff`` with the same names as above, and ``check-handoff``
holds them to each other in the same way.

Placement and supply
--------------------

The derivative is 293.922 by 119.07 um (34,997 um2, under the slot's cap of
35,000 um2), 2.47:1 with the long side south and the same 2.16 um from die to
core. The 494 south pins keep their order and 0.576 um pitch on M5, centred on
the edge from 4.944 um, and the 38 west pins sit on M4 from 6.768 um, within the
strip below the SRAMs. ``flow/pin_file.py`` writes the pin file
(``frangipani_pmu.pins`` in the hand-off folders), which is the reference for the
top's pin positions.

The grid is the base's: M9 straps of 1.2 um in pairs every 5.4 um and M8 straps of
0.24 um on every sixth rail and over the SRAMs, drawn for this outline. The
condition of integration on the bump landing is the base's: bumps at a pitch of
20 um with 10 um pads, in a checkerboard of VDD and VSS with rows centred on the
block, with one column anywhere from 10.368 to 19.818 um east of the west edge,
modulo 20 um. The floorplan places the two histogram SRAM columns so that every
SRAM has a fed strap of each net at every offset of that range, but by a margin of
only 0.108 um, so the range is exact for this die and no wider.

Interface timing
----------------

The derivative's tables below come from its own views (``make
compact-interface-timing``).

.. Generated by flow/interface_timing.py --compact (make compact-interface-timing) from here to its end line.

Compact derivative, slow corner
-------------------------------

Mean clock tree delay: 279 ps on ``clk``, 210 ps on ``cfg_clk``.

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - Budget
     - Setup
     - Hold
     - Clock to output
     - Room
   * - Records
     - ``clk``
     - 530
     - 409
     - -93
     -
     - 93
   * - Configuration link in
     - ``cfg_clk``
     - 1000
     - 222
     - -98
     - 249 to 273
     - 98
   * - Configuration link out
     - ``cfg_clk``
     - 1000
     - 486
     - -111
     - 135 to 275
     - 111
   * - Events
     - ``clk``
     - 590
     - 405
     - -92
     - 230 to 357
     - 92
   * - Scan, chains 0 to 14
     - ``clk``
     - 235.2
     - 487
     - -57
     - 214 to 526
     - 57
   * - Scan, chain 15
     - ``cfg_clk``
     - 500
     - 573
     - -450
     - 420 to 439
     - 420

Compact derivative, fast corner
-------------------------------

Mean clock tree delay: 185 ps on ``clk``, 134 ps on ``cfg_clk``.

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - Budget
     - Setup
     - Hold
     - Clock to output
     - Room
   * - Records
     - ``clk``
     - 530
     - 203
     - -41
     -
     - 41
   * - Configuration link in
     - ``cfg_clk``
     - 1000
     - 104
     - -45
     - 116 to 126
     - 45
   * - Configuration link out
     - ``cfg_clk``
     - 1000
     - 248
     - -51
     - 67 to 125
     - 51
   * - Events
     - ``clk``
     - 590
     - 231
     - -47
     - 106 to 175
     - 47
   * - Scan, chains 0 to 14
     - ``clk``
     - 235.2
     - 255
     - -35
     - 100 to 289
     - 35
   * - Scan, chain 15
     - ``cfg_clk``
     - 500
     - 269
     - -205
     - 215 to 231
     - 205

Compact ECO revision, slow corner
---------------------------------

Mean clock tree delay: 279 ps on ``clk``, 210 ps on ``cfg_clk``.

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - Budget
     - Setup
     - Hold
     - Clock to output
     - Room
   * - Records
     - ``clk``
     - 530
     - 409
     - -93
     -
     - 93
   * - Configuration link in
     - ``cfg_clk``
     - 1000
     - 222
     - -98
     - 249 to 273
     - 98
   * - Configuration link out
     - ``cfg_clk``
     - 1000
     - 486
     - -111
     - 135 to 275
     - 111
   * - Events
     - ``clk``
     - 590
     - 455
     - -92
     - 230 to 361
     - 92
   * - Scan, chains 0 to 14
     - ``clk``
     - 235.2
     - 487
     - -57
     - 214 to 526
     - 57
   * - Scan, chain 15
     - ``cfg_clk``
     - 500
     - 573
     - -450
     - 420 to 439
     - 420

Compact ECO revision, fast corner
---------------------------------

Mean clock tree delay: 185 ps on ``clk``, 134 ps on ``cfg_clk``.

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - Budget
     - Setup
     - Hold
     - Clock to output
     - Room
   * - Records
     - ``clk``
     - 530
     - 203
     - -41
     -
     - 41
   * - Configuration link in
     - ``cfg_clk``
     - 1000
     - 104
     - -45
     - 116 to 126
     - 45
   * - Configuration link out
     - ``cfg_clk``
     - 1000
     - 248
     - -51
     - 67 to 125
     - 51
   * - Events
     - ``clk``
     - 590
     - 255
     - -47
     - 106 to 177
     - 47
   * - Scan, chains 0 to 14
     - ``clk``
     - 235.2
     - 255
     - -35
     - 100 to 289
     - 35
   * - Scan, chain 15
     - ``cfg_clk``
     - 500
     - 269
     - -205
     - 215 to 231
     - 205

.. End of the part generated by flow/interface_timing.py --compact.

The derivative with 32-bit counter memories
===========================================

The derivative with 32-bit counter memories (levels ``frangipani_pmu_sram32`` and
``frangipani_pmu_sram32_eco``) is for an SoC whose memory set holds only
``fakeram7_256x32``. It drops into the released part's slot: the same die, ports,
pin order, pin places, constraints, interface loads, scan scheme and clock
structure, and the same function and port trace. Its ECO revision serves critical
events first, as the 850 MHz ECO revision does. ``make sram32-handoff`` and ``make
sram32-eco-handoff`` write its views into ``build/sram32/handoff`` and
``build/sram32/eco/handoff`` with the same names as above, and ``check-handoff``
holds them to each other in the same way.

Placement and supply
--------------------

The memory set is 36 ``fakeram7_256x32`` (8.36 by 42 um): each bank's counter
memory is two of them, bits 31:0 in ``u_ram_low`` and bits 63:32 in
``u_ram_high`` of the bank's ``pmu_counter_ram``, and the histogram keeps its
four. The block is 322.272 by 131.76 um as released, and its pin file
(``frangipani_pmu.pins`` in the hand-off folders) equals release 1.0's
(``own-check-release-pins``).

The condition of integration on the bump landing is the released part's: bumps
at a pitch of 20 um with 10 um pads, in a checkerboard of VDD and VSS with rows
centred on the block, with one column anywhere from 10.368 to 19.818 um east of
the west edge, modulo 20 um. A narrow macro has room for only one M9 strap of
each net, so the grid joins the two macros of each back-to-back pair with M8
straps over their supply pins, and each macro draws its current through them
from whichever M9 strap of its pair a pad feeds. We analysed the drop at
10.368, 12.690, 15.066, 17.442 and 19.818 um on both revisions (run record
*Derivative with 32-bit counter memories*): the worst rail reads 2.05, 2.23,
2.20, 2.19 and 2.18%, against the released part's 1.46%, which leaves the top
0.77% of a 3% budget at the worst of these offsets. Offsets between the
analysed ones were not solved.

The SRAMs draw 159.2 of the derivative's 176.1 mW at the workload (an estimate
that rests on the SRAMs' Liberty power: 16 more macros, each with the clock
energy of the wide one), 39.5 mW or 29% more than the released part, and the
top's supply must allow for it.

Interface timing
----------------

The derivative's tables below come from its own views (``make
sram32-interface-timing``).

.. Generated by flow/interface_timing.py --sram32 (make sram32-interface-timing) from here to its end line.

32-bit memory derivative, slow corner
-------------------------------------

Mean clock tree delay: 284 ps on ``clk``, 205 ps on ``cfg_clk``.

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - Budget
     - Setup
     - Hold
     - Clock to output
     - Room
   * - Records
     - ``clk``
     - 530
     - 426
     - -114
     -
     - 114
   * - Configuration link in
     - ``cfg_clk``
     - 1000
     - 222
     - -97
     - 153 to 178
     - 97
   * - Configuration link out
     - ``cfg_clk``
     - 1000
     - 593
     - -134
     - 143 to 299
     - 134
   * - Events
     - ``clk``
     - 590
     - 317
     - -134
     - 175 to 332
     - 134
   * - Scan, chains 0 to 14
     - ``clk``
     - 235.2
     - 519
     - -75
     - 209 to 449
     - 75
   * - Scan, chain 15
     - ``cfg_clk``
     - 500
     - 252
     - -156
     - 315 to 341
     - 156

32-bit memory derivative, fast corner
-------------------------------------

Mean clock tree delay: 180 ps on ``clk``, 132 ps on ``cfg_clk``.

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - Budget
     - Setup
     - Hold
     - Clock to output
     - Room
   * - Records
     - ``clk``
     - 530
     - 216
     - -56
     -
     - 56
   * - Configuration link in
     - ``cfg_clk``
     - 1000
     - 108
     - -49
     - 70 to 80
     - 49
   * - Configuration link out
     - ``cfg_clk``
     - 1000
     - 292
     - -59
     - 72 to 135
     - 59
   * - Events
     - ``clk``
     - 590
     - 198
     - -63
     - 81 to 158
     - 63
   * - Scan, chains 0 to 14
     - ``clk``
     - 235.2
     - 253
     - -57
     - 97 to 265
     - 57
   * - Scan, chain 15
     - ``cfg_clk``
     - 500
     - 151
     - -99
     - 159 to 176
     - 99

32-bit memory ECO revision, slow corner
---------------------------------------

Mean clock tree delay: 284 ps on ``clk``, 205 ps on ``cfg_clk``.

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - Budget
     - Setup
     - Hold
     - Clock to output
     - Room
   * - Records
     - ``clk``
     - 530
     - 426
     - -114
     -
     - 114
   * - Configuration link in
     - ``cfg_clk``
     - 1000
     - 222
     - -97
     - 153 to 178
     - 97
   * - Configuration link out
     - ``cfg_clk``
     - 1000
     - 593
     - -134
     - 143 to 299
     - 134
   * - Events
     - ``clk``
     - 590
     - 503
     - -137
     - 175 to 334
     - 83
   * - Scan, chains 0 to 14
     - ``clk``
     - 235.2
     - 519
     - -75
     - 208 to 450
     - 75
   * - Scan, chain 15
     - ``cfg_clk``
     - 500
     - 252
     - -156
     - 315 to 341
     - 156

32-bit memory ECO revision, fast corner
---------------------------------------

Mean clock tree delay: 181 ps on ``clk``, 132 ps on ``cfg_clk``.

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - Budget
     - Setup
     - Hold
     - Clock to output
     - Room
   * - Records
     - ``clk``
     - 530
     - 216
     - -56
     -
     - 56
   * - Configuration link in
     - ``cfg_clk``
     - 1000
     - 108
     - -49
     - 70 to 80
     - 49
   * - Configuration link out
     - ``cfg_clk``
     - 1000
     - 292
     - -59
     - 72 to 135
     - 59
   * - Events
     - ``clk``
     - 590
     - 279
     - -63
     - 81 to 159
     - 63
   * - Scan, chains 0 to 14
     - ``clk``
     - 235.2
     - 253
     - -57
     - 97 to 266
     - 57
   * - Scan, chain 15
     - ``cfg_clk``
     - 500
     - 151
     - -99
     - 159 to 176
     - 99

.. End of the part generated by flow/interface_timing.py --sram32.
