ECO revision on the routed base
===============================

The ECO (critical-first event arbitration, ``eco/README.rst``) was made as a
scripted stage on route-4's routed database, not by a new layout, so the
SRAM placement, clock tree and grid stay those of the base.

First the patch was written as the RTL patch writes the logic: one shared
selection whose inputs switch to the critical banks. Placed in front of the
base arbiter, it put the new logic on the path into ``ev_data`` and missed by
137 ps after routing. The kept patch leaves the base arbiter alone and adds a
second round-robin over the critical banks from ``critical_pointer``, whose
winner replaces the base one at the 16 winner nets. It is synthesized alone
for speed against budgets taken from the base's routed arrival times. A first
version still followed the heads-only rule of the unamended plan, and the
script's own check refused it (102 mismatches against the synthesized ECO RTL).

.. code-block:: text

   eco_patch.rpt  cells added: 189 (patch 182, inverters 3, flops 4), cells removed: 0, pins moved: 76
   eco_patch.rpt  register inputs and ports equal to the ECO netlist in 1024 random states
   eco_patch.rpt  scan chain: u_event_queue.pointer[3], then critical_pointer[0] to [3], then g_bank[12].u_bank.slot_data[6]/SI
   6_final.log    eco cells added: 189, nets touched: 298
   equivalence    the routed ECO netlist is equal to the ECO RTL (make eco-equivalence)

The first full sign-off of the ECO failed ``parasitics`` on the 11 nets of
the four new flops: they were created as ``critical_pointer[0]`` while the
base's registers are stored with escaped brackets, so netlist and parasitics
named them differently. With escaped names ``frozen`` and ``parasitics``
passed (run ``eco_quick``), and the full sign-off ran again (``eco-route4``,
below).

.. list-table::
   :header-rows: 1

   * - Figure
     - Base (route-4)
     - ECO
   * - Setup slack, SS
     - +58.8 ps
     - +58.8 ps
   * - Hold slack, FF
     - +15.6 ps
     - +15.6 ps
   * - Cells added, moved, removed
     - none
     - 189, 0, 0
   * - Registers
     - 12,002
     - 12,006
   * - Wire length
     - 570,384 um
     - 572,781 um
   * - Synthesized cells (ECO RTL whole, the reference)
     - 48,541
     - 48,904
   * - Power at the workload (TT)
     - 136.6 mW
     - 136.6 mW

The full sign-off of the ECO configuration (``make eco-signoff
SIGNOFF_FLAGS=--record`` at commit ``70424a5``) ended ``SIGNOFF PASS``, with
``frozen`` holding the base's ports, pins, outline, placement and clock tree
(the four new flops excepted as new sinks of ``pointer``'s leaf), the bench's
11 runs matching the ECO reference model's event order, and the goals of at
most 300 cells added or moved (189) and six flops added (4). Its verdict lines
and the own checks on the ECO layout are in ``eco_signoff.txt``. The worst
event-queue path now ends at ``ev_data[22]`` through the new winner, 58 ps
from the limit, against 156 ps in the base. The drop rests on the same
estimated SRAM power as the base's.
