DRC draws on both revisions
===========================

Sign-off runs the kit's DRC deck on 93 of the die's 462 windows and draws
another set for each ``--seed``. Each revision's full sign-off made one draw
(route4, eco-route4), and one further draw each had run before (seed 7 on the
base, seed 11 on the ECO revision). We ran three more on each revision's
routed layout, the same GDS that the full sign-offs read (``make drc-draws``,
``signoff run ... --only drc --seed N``, each with its own ``--out``):

.. list-table::
   :header-rows: 1

   * - Revision
     - Draw
     - Verdict
     - Markers beyond the stock rules
     - Stock markers
   * - base
     - route4 (default)
     - pass
     - 0
     - 110,203
   * - base
     - seed 7
     - pass
     - 0
     - 104,620
   * - base
     - seed 13
     - pass
     - 0
     - 109,191
   * - base
     - seed 17
     - pass
     - 0
     - 106,641
   * - base
     - seed 19
     - pass
     - 0
     - 103,377
   * - ECO
     - eco-route4 (default)
     - pass
     - 0
     - 110,237
   * - ECO
     - seed 11
     - pass
     - 0
     - 103,132
   * - ECO
     - seed 13
     - pass
     - 0
     - 109,550
   * - ECO
     - seed 17
     - pass
     - 0
     - 107,286
   * - ECO
     - seed 19
     - pass
     - 0
     - 103,510

No draw found a marker of a rule that stock blocks keep. The stock markers
fall in the same 17 to 18 rules in every draw, led by the via rules
V7.M8.AUX.2, V2.M3.AUX.2 and V5.M6.AUX.2 and by M8.W.2; sign-off does not
judge them. ``runs/drc_windows.txt`` lists every draw's markers by rule.

The reports do not name the windows they drew, so ``flow/drc_windows.py``
(``make drc-windows``) finds each window from the clipped GDS that the run
leaves beside its report, as the cell of a 33 by 14 grid (9.77 by 9.41 um)
that holds most of its shapes, and checks that it finds as many distinct
windows as the report counts. Together the five draws of each revision
covered:

.. list-table::
   :header-rows: 1

   * - Revision
     - Windows drawn at least once
     - Never drawn
   * - base
     - 212 of 462
     - 250
   * - ECO
     - 216 of 462
     - 246

In these draws the windows over the logic came up far more often than the
others. Most windows that no draw
reached lie over the SRAM columns and at the west and east ends of the die,
where the block holds the SRAMs' black boxes, the supply grid and little
logic, but some lie in the logic too. Those windows are unchecked. Their map
and list, by column and row from the south-west corner, are in
``runs/drc_windows.txt``. A full run of the deck on the whole GDS was not
made.
