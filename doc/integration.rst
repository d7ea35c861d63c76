=================
Integration notes
=================

Hand-off views
==============

The block goes to the top as a hard macro. ``make handoff`` writes its views from the
final layout into ``handoff/`` of the build folder, and fails if any file is missing or
empty. ``make eco-handoff`` writes the same views of the ECO revision's layout into
``eco/handoff/``. Both revisions have the same pins, outline and grid.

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
   * - ``func.sdc``, ``shift.sdc``
     - Constraints of each mode, as sign-off reads them (ps, fF)
     -
     - func, shift
   * - ``frangipani_pmu.sdc``
     - Constraints that both mode files source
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
derates cover.

The kit has one set of extraction rules (``rcx_patterns.rules``) for every corner, so both
SPEF files hold the same extraction. They are named by corner for ``read_spef -corner``.
Note that ``frangipani_pmu.sdc`` sources the sign-off command's SDC helper for
``at_mean_arrival``, which the top needs on the same path.

Placement and supply
====================

The block is 322.272 by 131.76 um. Its wide interfaces all leave on the south
edge, in the bit order of the QoS cluster that abuts it there, and the clocks,
resets and scan pins are on the west edge (*Frangipani-PMU interface*,
section Ports). Signals use M1 to M7 only, so the top may route over the
block on M8 and M9 only where it leaves our straps alone.

The grid ends in vertical M9 straps of 1.2 um, VDD and VSS in pairs every
5.4 um, which the SoC's bumps feed directly. The drop figures assume bumps in
a checkerboard of VDD and VSS at a pitch of 20 um with 10 um pads, with rows
centred on the block and one column of bumps 15.066 um east of the block's
west edge, modulo 20 um. Any offset from 10.4 to 19.8 um still gives every
SRAM feed points of both nets, but only the stated one has been analysed.
Placed so, the block's own static drop is 2.5% on VDD and 2.1% on VSS at the
workload (run ``ir3``), which leaves the top 0.5% of a 3% budget. A different
bump plan needs the feed points written again (``flow/power_sources.py``) and
the drop analysed again.

Clocks, resets and test
=======================

.. list-table::
   :header-rows: 1

   * - Port
     - Use
   * - ``clk``
     - main clock, 1.176 ns (850 MHz) at SS
   * - ``cfg_clk``
     - configuration link clock, 2.5 ns, asynchronous to ``clk``
   * - ``rst_n``, ``cfg_rst_n``
     - asynchronous assertion, released inside the block through its own
       synchronizers, so the top may release them at any time
   * - ``test_mode``
     - 1 in scan test only: the reset pins then reach the flops directly
   * - ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - 16 chains of 496 to 767 flops, chain 15 on ``cfg_clk``; each flop's
       output is inverted, so a chain inverts once per flop. Shift at 10 ns.

The clock trees are inside the block and balanced to the mean arrival at the
registers behind the ports, which lies about 290 ps (``clk``) and 230 ps
(``cfg_clk``) after the pins at the slow corner. The timing views carry these
trees, so the top times the block with propagated clocks.

Port budgets follow the specification: 530 ps of input delay on the record
ports, 590 ps on the event port and 1.0 ns on the configuration link, each
port driven by a ``BUFx4`` and loaded with 3.1 fF. The top must keep its
side within these figures.
