=========
Floorplan
=========

The block is a flat rectangle about 2.5 times as wide as it is tall. Its long
side faces south, where the interconnect's QoS cluster abuts it. Every wide
interface enters there, so we put the SRAMs along the north edge, out of the
way of the ports, and give the logic a strip along the south edge and channels
between the SRAM columns.

Outline
=======

``flow/floorplan.py`` derives the outline from the synthesized netlist each
time the flow runs. It counts each flop at the size of its scan twin, because
the scan flops are swapped in after the floorplan and are about a quarter
larger. Taps are estimated from the rows, and the core is sized so that
cells, taps and macros fill 52% of it.

.. list-table:: Outline of the first full synthesis
   :header-rows: 1

   * - Item
     - Value
   * - Standard cells, flops at scan size
     - 9,032 um2
   * - Taps and end caps (estimate)
     - 352 um2
   * - 16 ``fakeram_256x64`` and 4 ``fakeram7_256x32``
     - 12,640 um2
   * - Core
     - 324.8 by 130.4 um (2.49:1)
   * - Margin from die to core
     - 2.16 um on each side

The height is rounded up to whole rows (0.27 um) and the width then follows
from the area, so the ratio comes out a little under 2.5.

SRAM columns
============

Each bank column holds two ``fakeram_256x64``, bank b below bank b + 8, so the
column is 84 um tall. The tops of the upper SRAMs are flush with the north
edge of the core. The SRAMs have all their pins on one side, so the columns
come in mirrored pairs: the western column of a pair is flipped (``MY``) and
the eastern one is not (``R0``), and both face the channel between them. That
channel holds the four bank engines of the pair, for example banks 0, 1, 8 and
9 in the first pair. Four pairs hold the 16 banks. A fifth pair of two columns
of ``fakeram7_256x32`` at the east end holds the histogram SRAMs. The backs of
neighbouring pairs touch.

The five channels share what is left of the width. In the first full
synthesis each channel is 34.8 um wide, and the strip below the SRAMs is
46.4 um tall. The generator stops if a channel falls under 20 um, because the
bank engines would not fit and the rows would be too short for taps.

Rows are cut 1.08 um to the sides and 0.81 um above and below each SRAM. That
margin is the SRAMs' keep-out: it leaves room for the wires that leave the
pins on M4 and for the hold buffers that the SRAM inputs need later.

Pins
====

The 494 pins of the south edge follow the neighbour's bit order from west to
east: ``rec0_valid``, ``rec0_data[0]`` to ``rec0_data[39]``, then records 1 to
7 alike, then ``cfg_in_valid``, ``cfg_in_ready``, ``cfg_in_data[0..63]``,
``cfg_out_valid``, ``cfg_out_ready``, ``cfg_out_data[0..63]``, ``ev_valid``,
``ev_ready`` and ``ev_data[0..31]``. They sit on M5 at a pitch of 0.576 um
(12 tracks), centred on the edge, which spans 284.5 um. Clocks, resets and the
scan pins (38 in all) sit on M4 at the same pitch on the west edge, within the
strip below the SRAMs.

Power grid
==========

Rails run on M1 and M2 along the rows. The straps are on M8 and M9 only, so
signals keep M1 to M7.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width
     - Pitch of a VDD and VSS pair
   * - M9
     - vertical
     - 1.2 um
     - 5.4 um
   * - M8
     - horizontal
     - 0.1 um
     - 5.94 um
   * - M1, M2
     - horizontal rails
     - 0.018 um
     - 0.54 um

The rails reach M9 through via stacks wherever an M9 strap of the same net
crosses them. The SRAMs are joined from M9 down to their M4 straps the same
way. Every via array uses a cut pitch of 0.114 um, which keeps the V6 and V8
cuts of the stacks far enough apart for the DRC deck.

M8 runs parallel to the rails, so an M8 strap of one net lies over some rails
of the other net and would cut them off from M9. We therefore keep each M8
strap narrow and centre it on a rail of its own net: VDD straps lie an even
number of rows above the foot of the core and VSS straps an odd number, which
is why the M8 pitch is 11 rails (5.94 um). M8 thus ties the M9 straps
together across the block without taking any rail from M9. The grid is built
before placement and checked for open supplies at once. Its drop under the
sign-off sources has not been analysed yet.

Interface loads
===============

The neighbour drives each of our inputs from a ``BUFx4_ASAP7_75t_R`` right at
the shared edge, since the abutment leaves no wire between the blocks. Each of
our outputs drives one ``BUFx2`` input of the neighbour (0.51 fF) behind about
15 um of its own wire. At the 0.17 fF/um of the platform's signal estimate
that adds 2.6 fF, so the constraints load every output with 3.1 fF. The same
driver is used for the clock and reset inputs.

Scan
====

After the floorplan every plain flop (``DFFHQNx1`` to ``x3``) is replaced by
the ``SDFHx1`` to ``x3`` of the same threshold voltage. Both have only an
inverted output, so the logic does not change, and the chains invert at each
flop. The eight flops of the reset synchronizers have an asynchronous reset
and no scan twin, so they stay out of the chains. After global placement the
chains are stitched by location: chains 0 to 14 take the ``clk`` flops in
vertical slices of equal count, snaking up and down, and chain 15 takes the
``cfg_clk`` flops. No chain ends on the first stage of a synchronizer. Each
chain's last flop drives the buffer that held its ``scan_out`` pin low.
