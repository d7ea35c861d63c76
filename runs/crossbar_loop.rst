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

Routed figures
--------------

The same loops on the routed layouts, at the slow corner with sign-off's own
SPEF, the func SDC and propagated clocks (``make loops`` and ``make
eco-loops``). The arrival now holds the launch clock's latency, about 280 ps,
so only the slack compares with the table above.

.. list-table::
   :header-rows: 1

   * - Loop
     - Run
     - Worst endpoint
     - Arrival
     - Slack
   * - Port head to port pop
     - route-4
     - ``g_port[7].u_port.head_request[2]``
     - 1184.5 ps
     - +202.9 ps
   * - Bank ready to port pop
     - route-4
     - ``g_port[7].u_port.head_request[2]``
     - 1181.9 ps
     - +181.7 ps
   * - Port head to switch register
     - route-4
     - ``u_crossbar.switch_index[117]``
     - 1095.4 ps
     - +250.1 ps
   * - Port head to port pop
     - eco-route4
     - ``g_port[7].u_port.head_request[2]``
     - 1184.5 ps
     - +202.9 ps
   * - Bank ready to port pop
     - eco-route4
     - ``g_port[7].u_port.head_request[2]``
     - 1181.9 ps
     - +181.7 ps
   * - Port head to switch register
     - eco-route4
     - ``u_crossbar.switch_index[117]``
     - 1095.6 ps
     - +250.0 ps

All three loops gained from the second full run to route-4, by 84 to 94 ps
on the pops and 51 ps on the switch register, and the ECO left them as they
were. The placed figures were of place-2's 8-entry netlist before any
repair, so the gain mixes the later netlist, the repairs and the real clock
tree. The worst pop now ends on the
head register's refill select instead of the occupancy, and its path still
holds no long wire (19.5 ps of wire delay against 888 ps in cells). On
route-4's own stages the pops dipped to +64.3 and +78.5 ps at the clock tree
with placement estimates and came back to +180.3 and +165.1 ps after the
repair on global routes.
