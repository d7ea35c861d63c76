Gaps between the SRAMs
======================

The first layout run through detailed routing (route-1) kept the floorplan
as placed: the two SRAMs of each column touching, and the backs of
neighbouring column pairs touching. Global routing had no overflow and the
detailed router closed all but 36 violations, which it could not open in 12
rounds:

.. code-block:: text

   violation type: Metal Spacing
           srcs: inst:g_bank\[1\].u_bank.u_ram.u_ram inst:g_bank\[2\].u_bank.u_ram.u_ram
           bbox = (70.5040, 48.5280) - (70.5240, 90.5280) on Layer M4
   violation type: Short
           srcs: net:_013363_ net:VSS
           bbox = (190.5600, 90.5760) - (190.5850, 90.6000) on Layer M4
   [WARNING DRT-9910] 36 violations are left after 12 rounds; this layout does not close.

28 of them lie between two SRAMs, on their M4 obstructions, and 8 between a
wire and an SRAM where the lower SRAM of a column meets the upper one. The
LEF obstructs M1 to M4 over the whole SRAM with one shape 16.72 um wide, and
the technology wants 0.072 um between a shape that wide and any other metal.
Two SRAMs that touch break that along their common edge, and a wire into the
clock pin at the top of the lower SRAM (41.66 um up) has nowhere to go but
next to the upper one. One such wire touched the upper SRAM's VSS strap, and
extraction then stopped on the short (RCX-0577).

The fix leaves 0.192 um (four M4 tracks) between the SRAMs of a column and
0.216 um (four sites) between the backs of neighbouring pairs. The
floorplan generator takes both gaps from the settings, and the floorplan
check now expects the stacking gap and a gap of at least that size behind
each pair.

.. list-table::
   :header-rows: 1

   * - Run
     - Router violations
     - Extraction
   * - route-1, SRAMs touching
     - 36
     - stopped on one short
   * - route-2, gaps
     - 0, closed after 28 s
     - clean
