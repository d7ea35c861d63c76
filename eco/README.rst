============
ECO revision
============

The ECO revision serves critical events first at the event queue (see *Frangipani-PMU
specification*, section "ECO revision"). Bit 12 of the event data is the critical bit. While
any bank's 2-deep FIFO holds a critical event, the queue sends only critical events. It picks
the first bank that holds one in round-robin order from a second 4-bit pointer,
``critical_pointer``, which resets to 0, sends that bank's oldest critical event and moves only
``critical_pointer``. Otherwise the queue picks as the base revision does and moves
``pointer``. A critical event written behind a lone normal event takes the head of the FIFO,
because the FIFO's read pointer moves to its slot. No data moves, and the arbiter picks among
the banks whose head is critical. The change stays in ``pmu_event_queue``, in the arbiter and in the pointer update of
each bank's FIFO. It adds the four flops of ``critical_pointer`` and keeps every register of
the base under its own name, so the registers still match those of the routed design.

The base RTL in ``rtl/`` is never edited. ``make eco-rtl`` copies ``rtl/`` to
``$(BUILD_DIR)/eco/rtl``, fresh each time, and applies every patch in ``eco/`` there
without fuzz. A hunk that fails, lands at an offset or was already applied stops the
target, because the ECO is only valid on top of the base that was routed.

``eco/design.json`` is ``design.json`` with its file list pointing into ``build/eco/rtl``,
so it assumes the default ``BUILD_DIR=build`` and needs ``make eco-rtl`` to have run first.
Its other entries are copied from ``design.json``.

Layout
======

The ECO is a scripted stage on the base's routed database, so the base itself is rebuilt
by ``make`` unchanged. The base arbiter stays as it is. ``pmu_event_critical_patch.sv`` adds
a second round-robin over the banks whose FIFO head is critical, from ``critical_pointer``,
whose winner replaces the base winner while there is one and holds ``pointer`` then. It also
takes over the next state of each bank FIFO's two pointers, which differs from the base's only
when a critical event is pushed behind a normal head. The patch is synthesized alone for speed
against the budgets in ``pmu_event_critical_patch.sdc``, which come from the base's routed
arrival times. A shared arbiter, as the RTL patch writes it, put the new logic in front of the
base arbiter and missed ``ev_data`` by 137 ps.

``flow/eco_patch.py`` finds the patch's inputs in the routed base netlist by random
simulation: the 16 winner nets, ``take``, the reset, each FIFO's push and its ready flag in
both polarities. The pushed critical bit is the data input of the slots' bit 12, which reset
clears. Every winner net keeps its polarity, because the patch gives each bank's winner in
both, and only the cells behind the outputs in use go in. A ready flag that the base carries
only far down a buffer chain is made from the count flops instead. Before it writes anything,
the script checks the patched netlist against the whole ECO RTL's synthesized netlist at
every register over 1,024 random states. ``flow/functional_eco.tcl`` then adds the cells,
clocks the four new flops from the leaf that clocks ``pointer`` and puts them after
``pointer[3]`` in its scan chain, places them with every base cell locked, sizes them
against the true constraints without adding buffers, reroutes the nets it touched and fills
again.

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``make eco-layout``, ``make eco-gds``
     - ``$(BUILD_DIR)/eco/layout/6_final.{odb,def,v}`` from the base's ``6_final.odb``, the
       routed ECO layout, and ``7_grid.{odb,def,v,gds}`` with the M8 straps of the grid
       repair added to it
   * - ``make eco-equivalence``
     - the routed ECO netlist proved equal to the ECO RTL in functional mode
   * - ``make eco-signoff``
     - the sign-off command on ``signoff/frangipani_pmu_eco.toml``, whose ``[frozen]`` table
       holds the base's ports, pins, outline, placement and clock tree, and whose goals hold
       the cells added and moved to 300 and the flops added to six
