Runs
====

Each row is one run of the flow on the whole design. Slacks before the clock
tree are with ideal clocks and placement parasitics, setup at the slow corner
and hold at the fast one, so the hold figure only shows that hold repair is
still to come. The SRAM timing rests on their typical-only views and is an
estimate.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC count
     - Area
   * - place-1
     - placement
     - +53.8 ps
     - 0
     - -6.3 ps
     - 0.098 (global placement)
     - not routed
     - core 42,356 um2, 52.3% full
   * - place-2
     - placement
     - +7.2 ps
     - 0
     - -6.3 ps
     - 0.099 (global placement)
     - not routed
     - core 42,429 um2, 52.3% full

Records
-------

- ``power_grid.rst``: why M8 is added in a second pass, narrow and on rails.
- ``early_scan_ports.rst``: the scan ports needed a functional budget once the
  chains were stitched.
- ``crossbar_loop.rst``: the crossbar request and grant loop at placement.
- ``coalesce_entries.rst``: six coalescing entries bring the synthesized cell
  count nearest 50,000.

place-1 is the first full synthesis of the RTL (54,450 cells, 13,234
registers), whose worst path ran from a histogram SRAM's read through the
increment back to its write data. place-2 is a later RTL revision (55,078
cells), whose worst path runs in bank 1 from ``drain_entry`` through the adder
to ``slot_data``, ending on a long wire that two INVx1 rebuffers drive with
200 ps slews. Timing repair after the clock tree is expected to size those.
The placed netlists of both runs were proved equal to their RTL with scan held
off, and the early sign-off of place-2 passed lock, taps, exceptions,
constraints and SDC (after the fix in ``early_scan_ports.rst``). ``make
ci-flow`` took 6 minutes on place-2 with 4 threads: synthesis 40 s, floorplan
20 s, global placement 27 s, scan stitching, repair and legalization 6 s, the
early sign-off about 4.5 minutes and the equivalence check about 40 s.
