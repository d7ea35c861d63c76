Closing the speed grade
=======================

These runs took the speed grade from the released RTL to the layout of release 1.1. Each was
``make speed-grade-gds`` at 4 threads (about 3 minutes) and, where noted, a sign-off run.

sg-0: the released RTL at 1 GHz
-------------------------------

With the released RTL synthesized and repaired for 1,000 ps, and the flow of commit
``904da04`` without its SRAM hold step, the flow's own timing came to +14.5 ps at the clock
tree stage and +41.7 ps final. ``signoff --only slack,electrical,clocks`` passed slack and
electrical. Route4's -117 ps at 1,000 ps was a layout repaired for 1,176 ps. Hold repair still
put buffers behind the write-data multiplexer on 745 of 1,024 ``wd_in`` pins, so the forward
kept its hold buffers (SG-5).

sg-1: hold on the short legs
----------------------------

``flow/sram_hold.tcl`` adds delay cells on the multiplexer's ``pending_data``, ``drain_valid``
and ``sweep_active`` legs before hold repair. Before repair, only the ``pending_data`` paths
missed hold at FF (-17.7 ps worst), ``drain_valid`` had +6.0 ps and every other register +21 ps
or more. With 920 delay cells, 1,019 of 1,024 ``wd_in`` pins had no buffer behind the
multiplexer, and the flow's final setup was +35.5 ps.

sg-2: the speed grade's RTL and grid
------------------------------------

The restructured RTL (commit ``91bfcf4``) and the grid of *Power grid of the speed grade* gave
+55.6 ps setup with sign-off's SPEF and passed every sign-off check but mutants (25 of 30) and
the record. The own clock tree check failed:

.. code-block:: text

   CHECK clock_tree_slow FAIL clk register 91 ps from the mean arrival, over 50.0 (clk 11522 registers,
     insertion 293 ps (limit 500), skew 113 ps, 91 ps from mean at g_bank[5].u_bank.u_ram.u_ram/clk (limit 50.0) ...)

Bank 5's SRAM clock buffer hangs on the net into the nearest leaf buffer, and that leaf sat a
level higher in the tree than most, so the SRAM was clocked at 189 ps against a mean near 280
ps. At 850 MHz the same rule had left every SRAM within 32 ps.

sg-4: SRAM clocks at the mean arrival
-------------------------------------

``flow/sram_clocks.tcl`` adds clock buffers in front of each SRAM that lies more than 25 ps
ahead of the flops' mean arrival. Only bank 5 needed them (four ``BUFx12``). The own check then
passed with 30 ps of skew, and the full sign-off with ``--record`` ended ``SIGNOFF OPEN`` on
mutants alone (``speed_grade_signoff.txt``):

.. list-table::
   :header-rows: 1

   * - Run
     - Setup, SS
     - Hold, FF
     - SRAM clock from the mean
     - Cells placed
   * - sg-2
     - +55.6 ps
     - +3.5 ps
     - 91 ps
     - 65,059
   * - sg-4
     - +64.1 ps
     - +4.5 ps
     - 22 ps
     - 65,148

Release 1.1 rebuilt sg-4's DEF file exactly. Not tried: late SRAM clocks are left as they
come (bank 8 at +22 ps), and the hold of +4.5 ps on ``scan_in[1]`` was not widened.
