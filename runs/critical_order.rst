Critical events ahead of their bank's normal events
====================================================

The released ECO revision put a bank into the critical group when either entry of its event
FIFO was critical, and then popped the bank's head. A normal head therefore left through the
critical round robin, ahead of other banks' critical events and of normal events that the
normal round robin serves first. The two inputs of *Frangipani-PMU specification*, section
ECO revision, show it: the cases ``critical_order`` and ``critical_example`` fail on the
released ECO RTL with 2 and 3 event mismatches, for example::

    BENCH FAIL ev cycle 441: expected 00001421, seen 00000a80
    BENCH FAIL ev cycle 442: expected 00001194, seen 00000084

The ECO RTL now moves a critical event written behind a lone normal event to the head of the
2-deep FIFO by its pointers alone, and picks among banks with a critical head. The bench
passes 16 of 16 items on it (``signoff run ... --only bench``, RTL). Run names below are
those of the runs table. The layouts and sign-off runs used the files of commit ``3d2e392``,
and sge-2 those of ``5682c0c``.

The patch at 850 MHz
--------------------

Each step was judged on the routed ECO layout of the three 850 MHz levels, by the flow's own
timing after the ECO stage and, where noted, by sign-off's slack check alone
(``signoff run ... --only slack``). Cells are those the stage added.

.. list-table::
   :header-rows: 1

   * - Patch
     - Cells (base, compact, sram32)
     - Worst setup, flow (sign-off)
     - Cause read in the path
   * - Pointers flipped by the swap, a pop seen through the new winner
     - 282
     - -51.2 ps (base)
     - each winner output gained a load on the ``ev_data`` path
   * - Swap as a select, the write pointer from the base's next read pointer
     - 302
     - +50.5 ps (base)
     - over 300 cells
   * - Read pointer and ready flag from base nets of true polarity
     - 282, 283, 285
     - +50.4, +4.7 ps; sram32 -49 ps
     - sram32's read pointer copy sat three inverters down a repair chain
   * - The same with 350 ps budgets on those inputs
     - 333, 334, 336
     - +40.2, -1.4 ps
     - far over 300 cells
   * - Read pointer from its flop, ready in both polarities
     - 300, 297, 399
     - base +50.4, compact -52.5 ps
     - repair buffered against pre-route estimates (4 and 101 buffers) and sram32's cone margin
   * - Repair by sizing only, no cone margin, base neighbours weighted
     - 296, 297, 298
     - compact -43.7 (-24.1), sram32 (-5.9) ps
     - a negative winner root took two inverters and the patch gate into its path
   * - Winner in both polarities (released with this change)
     - 290, 291, 292
     - +50.5 (+58.4), +7.1 (+15.5), +54.6 (+61.3) ps
     -

The speed grade's spares
------------------------

The metal-only patch is synthesized with the spares' functions alone and mapped onto the
nearest free spare of each function.

.. list-table::
   :header-rows: 1

   * - Spares and mapping
     - Spares taken up
     - Worst setup, flow (sign-off)
   * - Released arbiter cluster
     - 312, with 18 gates on no spare (AO22 11, AND4 7)
     - not routed
   * - Wider spares allowed (AO22 on AO32 or AO222, AND4 on AND5)
     - 4 AND4 on no spare
     - not routed
   * - AND4 barred and the patch synthesized again
     - 333
     - -503 ps: NAND2, NOR2 and OR2 gates from the strip 81 to 97 um away
   * - Only the arbiter and queue clusters counted
     - none: synthesis had no NAND2 or NOR2 left
     - not routed
   * - Arbiter cluster of twice the patch's needs (run sgb-2a, scratch folder)
     - 325
     - +34.1 ps
   * - The same with eight OAI21 spares (run sgb-2)
     - 300 gates and flops, and 4 tie cells
     - -26.0 ps (+2.8 ps); sign-off's ``equiv`` found bank 10's ``count[1]`` and FIFO
       pointers differing, and 4 pins over the slew limit
   * - Taps over 262,144 random states, each push from its strongest driver (run sge-2)
     - 290 gates and flops, and 4 tie cells
     - +3.9 ps

The speed grade base was therefore built again with the larger cluster and signed off anew
(sgb-2). Its other settings are release 1.7's. At 16,384 random states one net that the taps
took for bank 10's inverted winner differed from it in 5 of 262,144 states, and its loads went
to the patch's ``winner_n[10]``. The push of bank 0 came from an INVx1 that also drove a spare
33 um away, 337 ps of slew against 320. The 850 MHz stage keeps 1,024 states: its three
layouts were proved equal to the ECO RTL by the project's own proof and by sign-off.

Results
-------

Every run below ended ``SIGNOFF PASS``, the ones before eco-2 and cpe-2 on the same layouts
failing ``record`` alone (290 and 291 cells against the recorded 189 and 190). The
project's own equivalence proofs (``make eco-equivalence`` and its level variants) of the
four ECO layouts ended EQUIVALENT, and the own checks passed, ``spare_use`` reading
``cells 294 of 300`` and ``flops 4 of 6`` on the speed grade.

.. list-table::
   :header-rows: 1

   * - Level, run
     - Setup, hold
     - ECO cells added (limit 300), flops (limit 6)
   * - ``frangipani_pmu_eco``, eco-2
     - +58.5 ps, +15.4 ps
     - 290, 4
   * - ``frangipani_pmu_1ghz``, sgb-2
     - +42.3 ps, +16.1 ps
     - base revision
   * - ``frangipani_pmu_1ghz_eco``, sge-2
     - +8.2 ps, +16.1 ps
     - 294 spares (286 gates, 4 flops, 4 tie cells), 4
   * - ``frangipani_pmu_compact_eco``, cpe-2
     - +15.5 ps, +10.1 ps
     - 291, 4
   * - ``frangipani_pmu_sram32_eco``, s32e-2
     - +61.3 ps, +17.6 ps
     - 295, 4

What failed or was left unchecked
---------------------------------

- The speed grade ECO's own equivalence proof (``make speed-grade-eco-equivalence``) ended
  INCONCLUSIVE on the layout with bank 10's wrong winner tap, without naming the bank, and
  EQUIVALENT on the final one.
- The ECO levels' bench leaves out ``mix4`` and ``hist_drops_carry`` to take the two new
  cases within sign-off's twelve runs.
- The 850 MHz stage still finds its taps over 1,024 random states, which let a near match
  through at 1 GHz. Its three layouts rest on the proofs above for that.
- The new layouts had sign-off's default DRC draw only.
- No release was run: the new layout sums (``critical_order_layouts.sha256``) come from these
  runs' build folder and have not been rebuilt from a clean clone.
