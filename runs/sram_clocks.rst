SRAM clocks on the register tree
================================

The tree builder puts macros on a tree of their own, which clocks them well
ahead of the flops. We therefore take the 20 SRAM clock pins off the clock
net before the tree is built and put them back afterwards.

In the first try each SRAM pin went straight onto the nearest leaf net of the
register tree. The leaves drive 50 to 66 flops each, and the SRAM pins lie up
to 80 um from the leaf buffers along the columns, so the SRAMs came late
instead of early. All four histogram SRAMs ended on one leaf (slow corner,
placement estimates):

.. code-block:: text

   u_histogram.g_ram[0].u_ram.u_ram/clk net clknet_leaf_155_clk fanout 44 arrival 310.71 356.91
   u_histogram.g_ram[3].u_ram.u_ram/clk net clknet_leaf_155_clk fanout 44 arrival 396.56 452.00

against 282 to 310 ps at the flops, and hold at ``ce_in`` of one histogram
SRAM missed by 46 ps before repair.

The fix gives each SRAM a ``BUFx12`` of its own beside its clock pin, fed
from the net that feeds the nearest leaf buffer. The SRAM then sits at the
level of the leaves.

.. list-table::
   :header-rows: 1

   * - SRAM clock
     - Latest SRAM arrival
     - Hold buffers after the tree
     - Setup after repair
   * - On a leaf net
     - 452 ps
     - 4,712
     - +9.5 ps
   * - Own buffer at leaf level
     - 363 ps
     - 4,665
     - +5.7 ps

Both rows are from the eight-entry netlist at placement, with a setup margin
of 10 ps. Most hold buffers are on the scan paths, which the layout steps
time with ``scan_en`` left free. In the second row the worst setup path ends
at ``we_in`` of bank 12 through two ``HB1xp67`` that hold repair put there,
so we raised the setup margin after the tree to 25 ps, which gave +14.9 ps
with the same tree.
