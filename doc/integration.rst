=================
Integration notes
=================

Hand-off views
==============

The block goes to the top as a hard macro. ``make handoff`` writes its views from the
final layout into ``handoff/`` of the build folder, and fails if any file is missing or
empty.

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
