Critical events behind normal events of their own bank
======================================================

The ECO revision puts banks, not events, into the critical group. A critical event that sits
behind normal events of its own bank (in the event FIFO, the event slot or a blocked entry)
therefore leaves after them, and waits without limit while critical events of other banks
hold them back. Run ``eco-order-cost`` measured what serving such events first would cost.
It synthesized scratch copies of the patch module and of the bank, which were not committed.

Serving them first takes three changes. At the queue, a critical event written behind a
normal head moves to the head of the 2-deep FIFO, and the critical group holds the banks whose
head is critical. In every bank, a normal update may take the event slot only while the
bank's FIFO is empty, so a critical update always finds the slot and a FIFO place. Blocked
entries need a retry rule that neither lets a refused normal entry take every drain pick nor
leaves a critical one behind a held-back normal event. The bank cannot tell them apart
without a critical bit per entry (96 flops) or a change of its age order on each refusal.

.. list-table::
   :header-rows: 1

   * - Patch module, same budgets
     - Cells (area goal, speed goal)
   * - Released, critical group by bank
     - 181, 182
   * - Critical event moved ahead when written
     - 311, 313
   * - Critical second entry swapped to the head
     - 298, 335

The released ECO adds 7 cells around its 182-cell patch (four flops, three inverters). The
queue change alone therefore comes to about 305 to 342 cells added, over the ECO's limit of
300 cells added or moved. The bank rules add about 3 to 5 gates a bank, and the retry order
about 6 more, by hand count. A resynthesis of the whole bank gave +46 and +65 cells a bank,
which includes restructuring. The whole change is about 350 to 520 cells. No change was
made, and a reduced hand-made patch and the 1 GHz spares were not tried.
