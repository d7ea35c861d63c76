Crossbar request and grant loop at placement
============================================

The design review asked for the placed timing of the crossbar loop at the slow
corner. It runs from a port FIFO's head register through the hash-free request
lines to the bank's round-robin arbiter in the middle of the record pins' span,
and back to the FIFO's pop and occupancy logic in the same cycle. The bank's
ready and blocked flags come into the same arbiters from the channels.

We timed the placed database of the second full run (ideal clocks, slow corner,
placement parasitics, setup uncertainty 35 ps):

.. list-table::
   :header-rows: 1

   * - Loop
     - Worst endpoint
     - Arrival
     - Slack
   * - Port head to port pop
     - ``g_port[2].u_port.occupancy[7]``
     - 954 ps
     - +118.6 ps
   * - Bank ready to port pop
     - ``g_port[2].u_port.occupancy[7]``
     - 985 ps
     - +87.5 ps
   * - Port head to switch register
     - ``u_crossbar.switch_index[3]``
     - 876 ps
     - +199.2 ps

The worst head-to-pop path starts at ``g_port[2].u_port.head_request[4]``,
passes three OA211 and three OR stages of the arbiter and grant logic, and ends
in an AO32 of the occupancy update. It holds no long wire, which is what moving
the hash in front of the port register and the arbiters into the middle of the
pins was for. The clock tree and its skew are not in these figures yet, and
neither is extraction.
