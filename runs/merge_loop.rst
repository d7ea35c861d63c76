Bank merge and read-modify-write loops
======================================

Each bank closes two loops in one cycle. The arrival merge compares the
record in the transport register with every open entry, selects the hit
entry's sum and ends, adds the record's stall and end, and writes the entry
back, so that the next arrival sees the result. The read-modify-write forward
takes ``rd_out`` of the counter SRAM in the cycle after the drain's read,
adds the drained entry's sum and ends, and drives the result into ``wd_in``
for the write at the end of the same cycle.

The merge has a single 16-bit adder per bank, not one per entry. At most one
open entry holds a given index, so the hit vector is one-hot and the
selection is a flat AND-OR of six sums instead of a priority chain. The lowest
free entry loads the record's fields whenever a record is present, so the
late overflow decision only reaches the valid, open and age bits and never
the 16-bit data enables. The read-modify-write starts from flops as far as
possible. The drain register holds the one-hot entry and the index picked in
the previous cycle, so the sum select and the SRAM address come straight from
flops, and only ``rd_out`` arrives late. The price is one update every two
cycles per bank, which the free-entry rule of ``ready`` absorbs.

Synthesis built both adders as ripple chains of ``FAx1`` carry cells. The
worst merge path on route-4 runs through the index compare (an inverter,
AO32, AO221 and OR5), a buffer, the select (OA222 and AOI21), a carry chain of
eight ``FAx1`` and two ``MAJx2`` cells with two inverters, a NAND, OR and XOR
tail for the top sum bits and the entry's load multiplexer, 25 cells in all.
The worst read-modify-write path has 29 cells. It starts at the drained
entry's sum and runs through the select on ``drain_entry`` (OA222, OA211),
the ripple add of the low 16 bits, the AND chain that carries into the upper
16 bits, two AO32 write data multiplexers and a hold buffer.

Routed figures
--------------

Timed with ``flow/loop_paths.tcl`` (``make loops`` and ``make eco-loops``) at
SS with sign-off's own SPEF, the func SDC and propagated clocks. Arrival is
from the launch edge and holds the launch clock's latency (about 280 ps to
the flops and 305 ps to the SRAM). Cell delay includes the clock-to-output
arc. Wire delay is the RC delay from driver to load alone, as the load
slows the driving cell and lands in its delay. Depth counts the cells after
the launching flop or SRAM, buffers included.

.. list-table::
   :header-rows: 1

   * - Loop
     - Run
     - Start
     - End
     - Cell
     - Wire
     - Depth
     - Slack
   * - Merge, record into entry
     - route-4
     - ``g_bank[9].u_bank.transport_index[3]``
     - ``g_bank[9].u_bank.entry_sum[2][10]``
     - 1004.3 ps
     - 7.9 ps
     - 22
     - +103.9 ps
   * - Merge, entry into entry
     - route-4
     - ``g_bank[10].u_bank.entry_index[3][3]``
     - ``g_bank[10].u_bank.entry_sum[3][15]``
     - 985.3 ps
     - 5.4 ps
     - 25
     - +105.3 ps
   * - Read data to write data
     - route-4
     - ``g_bank[1].u_bank.u_ram.u_ram/rd_out[0]``
     - ``g_bank[1].u_bank.u_ram.u_ram/wd_in[22]``
     - 1020.3 ps
     - 7.1 ps
     - 24
     - +63.6 ps
   * - Drained entry to write data
     - route-4
     - ``g_bank[10].u_bank.entry_sum[5][0]``
     - ``g_bank[10].u_bank.u_ram.u_ram/wd_in[23]``
     - 1016.6 ps
     - 4.1 ps
     - 29
     - +58.8 ps
   * - Merge, record into entry
     - eco-route4
     - ``g_bank[9].u_bank.transport_index[3]``
     - ``g_bank[9].u_bank.entry_sum[2][10]``
     - 1004.3 ps
     - 7.9 ps
     - 22
     - +103.9 ps
   * - Merge, entry into entry
     - eco-route4
     - ``g_bank[10].u_bank.entry_index[3][3]``
     - ``g_bank[10].u_bank.entry_sum[3][15]``
     - 985.3 ps
     - 5.4 ps
     - 25
     - +105.3 ps
   * - Read data to write data
     - eco-route4
     - ``g_bank[1].u_bank.u_ram.u_ram/rd_out[0]``
     - ``g_bank[1].u_bank.u_ram.u_ram/wd_in[22]``
     - 1020.3 ps
     - 7.1 ps
     - 24
     - +63.6 ps
   * - Drained entry to write data
     - eco-route4
     - ``g_bank[10].u_bank.entry_sum[5][0]``
     - ``g_bank[10].u_bank.u_ram.u_ram/wd_in[23]``
     - 1016.6 ps
     - 4.1 ps
     - 29
     - +58.8 ps

The ECO touched only the event queue, and the bank loops are the same to the
tenth of a picosecond. The drained-entry path is the block's worst setup
path, and sign-off reports the same +58.8 ps. The merge keeps more than 100 ps
on both revisions.

Both SRAM write paths end in a hold buffer right before ``wd_in``:

.. code-block:: text

   1208.7 v _059131_/Y (AO32x1_ASAP7_75t_L)
   1332.0 v hold7312/Y (HB3xp67_ASAP7_75t_R)      123.1 ps
   1332.4 v g_bank[1].u_bank.u_ram.u_ram/wd_in[22] (fakeram_256x64)
     63.6   slack (MET)

The hold repair put it there for the SRAM's hold on ``wd_in`` at FF, which is
still the block's worst hold endpoint (``g_bank[5].u_bank.u_ram.u_ram/wd_in[16]``
from ``pending_data[16]``, +15.6 ps). Those buffers cost the forward 94 to
123 ps of setup.

From placement to route-4
-------------------------

The same loops on route-4's own stage databases, slowest path of each, at SS:

.. list-table::
   :header-rows: 1

   * - Stage of route-4
     - Parasitics and clocks
     - Merge, record
     - Merge, entry
     - Read to write data
     - Drained entry to write data
   * - placement (``3_place``)
     - placement estimate, ideal
     - +139.5 ps
     - +122.0 ps
     - +90.7 ps
     - +97.9 ps
   * - clock tree (``4_cts``)
     - placement estimate, propagated
     - +121.6 ps
     - +110.0 ps
     - +13.7 ps
     - +25.8 ps
   * - global route (``5_1_grt``)
     - global route estimate, propagated
     - +80.6 ps
     - +81.9 ps
     - +48.5 ps
     - +40.2 ps
   * - final (``6_final``)
     - sign-off SPEF, propagated
     - +103.9 ps
     - +105.3 ps
     - +63.6 ps
     - +58.8 ps

The clock tree step cost the SRAM loops most, because its hold repair put
179 ps of hold buffers (an HB4 and an HB1) on the forward's write data in
bank 14 and left it at +13.7 ps. The setup repair after global route took
that bank to +48.5 ps, though it still carries 183 ps of hold buffers, and on
route-4 the worst forward is in bank 1 with a single HB3 of 123 ps. The merge
lost 40 to 60 ps from placement to global route and won 23 ps back on the
extracted wires. At every stage the cells carry nearly all of each path (950
to 1060 ps against 4 to 28 ps of wire), so these loops are bound by logic
depth and not by distance.

place-1 could not be rebuilt. Its RTL is in no commit: the history holds the
RTL once (the commit that adds every unit), and that is place-2's revision
with 55,078 cells, not place-1's 54,450. The table of runs records for place-1
only the block's worst path, at placement with ideal clocks: +53.8 ps, from a
histogram SRAM's read through the increment back to its write data. On
route-4 the histogram forward has +140.4 ps at placement and +138.7 ps routed,
so that loop is no longer near the worst. The route-4 figures are of the
6-entry RTL, and place-1 and place-2 had 8 entries.

Unchecked: the global route stage exists only as the router's database, so
the router timed it with the same script, libraries and SDC, where the other
stages were timed in OpenROAD from their DEF. The SRAM timing rests on their
typical-only views with a doubled derate.

At 1 GHz
--------

The speed grade closes the same loops in 1,000 ps. Its bank splits the stall
count into a 16-bit prefix adder for the low half and an increment of the
high half from the read data alone, which the low half's carry selects last,
and the merge's adders are prefix adders. The SRAM write-data hold is met by
delay cells on the multiplexer's short legs (``flow/sram_hold.tcl``), so the
forward's shared endpoint carries no hold buffer. ``make speed-grade-loops``
timed the speed grade's layout (run ``sg-4``, the layout of release 1.1) with
``constraints/func_1ghz.sdc``, the final stage with its sign-off SPEF:

.. list-table::
   :header-rows: 1

   * - Stage
     - Merge, record into entry
     - Merge, entry into entry
     - SRAM read data to write data
     - Drained entry to write data
   * - placement
     - +59.9 ps (18 cells)
     - +64.7 ps (18)
     - +68.7 ps (15)
     - +28.8 ps (17)
   * - clock tree
     - +44.2 ps
     - +56.3 ps
     - +97.6 ps
     - +58.1 ps
   * - global route (timed by the router)
     - +44.3 ps
     - +54.8 ps
     - +94.5 ps
     - +41.9 ps
   * - final, sign-off SPEF
     - +69.1 ps (16 cells)
     - +75.6 ps (18)
     - +102.4 ps (14)
     - +64.1 ps (18)

Beside release 1.0 at 1,176 ps (final: merge +103.9 and +105.3 ps, forward
+63.6 and +58.8 ps), the speed grade keeps 64 to 76 ps on the merge and the
drained-entry forward with 176 ps less period, and the SRAM's own read to
write path went from +63.6 to +102.4 ps, as it lost both the ripple carry and
the hold buffers. Of the 1,024 ``wd_in`` pins, 1,015 have no buffer between
the multiplexer and the pin; 2 carry a hold buffer that the clock tree step's
repair added (banks 8 and 11) and 7 a setup buffer (banks 0 and 8). The worst
hold into the SRAMs at FF is +19.2 ps, on a histogram SRAM's address
(``runs/speed_grade_paths.txt``). Into a bank SRAM's ``wd_in`` it is +20.5 ps,
from ``g_bank[15].u_bank.pending_data[20]`` through its delay cells, timed with
the FF SPEF of the same sign-off in OpenROAD.
