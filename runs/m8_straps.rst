Wider M8 straps, bump columns and four-cut stacks
=================================================

The full sign-off of route3 failed the drop and one DRC rule. We rebuilt the
same RTL and flow with the scan fix (run ``drc1``, ``ir1``), then changed one
thing at a time.

Drop
----

Sign-off draws each SRAM's current at one point near its centre. The bump
columns, 20 um apart with 10 um pads, cover only about half of the M9 straps,
so an SRAM whose nearest straps of a net have no bump takes its current
sideways over M8. With M8 straps of 0.1 um every 5.94 um that path was far
too weak:

.. code-block:: text

   ir1  fail drop/VDD: 22.96 % (at most 3), 161 mV at u_histogram.g_ram[3].u_ram.u_ram (315.544, 108.768)
   ir1  fail drop/VSS: 3.9207 % (at most 3), 27.4 mV at u_histogram.g_ram[2].u_ram.u_ram (273.964, 108.384)

The histogram SRAMs are 8.4 um wide, and the columns, centred on the die,
missed the east pair. ``flow/power_sources.py`` now chooses the columns' x
origin so that every SRAM has feed points of both nets on the straps that
cross it (15.066 um, with 10.4 to 19.8 um all giving at least three points).
That moved the worst drop to a bank SRAM whose two nearest VDD straps still
had no bump:

.. code-block:: text

   ir2  fail drop/VDD: 14.455 % (at most 3), 101 mV at g_bank[12].u_bank.u_ram.u_ram (144.332, 108.768)
   ir2  fail drop/VSS: 4.0816 % (at most 3), 28.6 mV at g_bank[11].u_bank.u_ram.u_ram (127.376, 108.384)

No origin gives every SRAM a bump on one of its two nearest straps of each
net, so the fix had to be in the grid. M8 straps of 0.24 um every three rails
(1.62 um), each still centred on a rail of its own net, leave 0.12 um to the
other net's stack pads and conduct nine times as much sideways:

.. code-block:: text

   ir3  pass drop/VDD: 2.507 % (at most 3), 17.5 mV at g_bank[12].u_bank.u_ram.u_ram (144.332, 108.768)
   ir3  pass drop/VSS: 2.1293 % (at most 3), 14.9 mV at g_bank[11].u_bank.u_ram.u_ram (127.376, 108.384)
   ir3  PASS grid, PASS routing (0 shorts, 0 opens)

DRC
---

The 11,376 markers of M5.W.3 all sat on the via stacks of the grid, about 156
in each window of the deck, not near the pins. Each marker was an M5 pad 0.48
um wide, which is 20 times the 24 nm minimum width, and the rule forbids even
multiples up to 0.48 um. Five columns of cuts at a pitch of 0.114 um make that
pad; four make it 0.366 um, which is no multiple at all:

.. code-block:: text

   drc1  fail rule/M5.W.3: 11376 of 'M5 horizontal width may not be an even integer multiple of its minimum width'
   drc2  pass (no rule beyond those that stock blocks break; 93 of 462 windows drawn)

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Worst drop
     - M5.W.3 markers
   * - ``ir1``, ``drc1``
     - route3's grid and bumps
     - 23.0%
     - 11,376
   * - ``ir2``
     - bump columns at 15.066 um
     - 14.5%
     - not run
   * - ``drc2``
     - four columns of cuts
     - not run
     - 0
   * - ``ir3``
     - both, and M8 0.24 um every 1.62 um
     - 2.5%
     - see the full run

The drop figures rest on the SRAMs' power from their Liberty and the locked
4 mW and 2 mW a macro, so they are estimates. ``drc2`` ran on the layout with
the thin M8 straps; the wider straps are judged by the next full sign-off.

Correction
----------

The M8 straps of this grid do not lie on rails of their own net. pdngen
measures the offset to a strap's centre and the first row has VSS at its foot,
so every strap came 0.12 um from a rail of the other net and pdngen dropped the
pieces that met that net's stacks. Route4 has 894 um of VDD and 998 um of VSS
on M8, all over the SRAMs (``speed_grade_triage.rst`` and
``speed_grade_grid.rst``), so ``ir3`` and the release 1.0 sign-off measured a
grid fed sideways by M9 and the via stacks alone. The drop figures above stand
for that grid.

Release 1.2 repairs it on the routed layouts of both revisions, as a metal-only
change: 0.24 um straps every 1.62 um on rails of their own net in the strip and
the channels, and over the SRAMs above every second M4 pin of their net, about
25,500 um of each net in all (``grid_repair.rst``).
