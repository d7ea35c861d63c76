Supply bumps and M7 via pads
============================

The first full sign-off (route-2, eight entries) had the supply bumps on a
40 um checkerboard with 16 um pads, laid out inside the die, and failed the
drop and one DRC rule:

.. code-block:: text

   fail drop/VDD 5.5671 % (at most 3), 39 mV at u_histogram.g_ram[3].u_ram.u_ram (323.104, 111.696)
   fail drop/VSS 13.099 % (at most 3), 91.7 mV at u_histogram.g_ram[3].u_ram.u_ram (323.104, 111.312)
   fail rule/M7.W.2 6181 of 'Max. horizontal width of M7 : 640nm' at (150.66, 19.44) ...

Drop
----

Of the 139 mW at the workload, the SRAMs draw 120 mW. Each SRAM's current
comes up the M9 straps that cross it, and M9 has 0.33 ohm/um at 1.2 um, so a
bump some 20 um off the SRAM along its straps already uses the whole budget.
The worst instance was an upper SRAM in every plan we tried. We reran
sign-off's own solver script from that run with other feed points
(``analyze_power_grid`` on the same database and instance powers):

.. list-table::
   :header-rows: 1

   * - Pitch
     - Pad
     - VDD
     - VSS
   * - 40 um, inside the die
     - 16 um
     - 5.57%
     - 13.10%
   * - 40 um, past the edges
     - 16 um
     - 4.92%
     - not run
   * - 35 um
     - 16 um
     - 9.63%
     - not run
   * - 32 um
     - 16 um
     - 4.09%
     - not run
   * - 30 um
     - 16 um
     - 1.41%
     - 7.37%
   * - 25 um
     - 16 um (VSS 12 um)
     - 1.64%
     - 7.85%
   * - 20 um
     - 10 um
     - 1.68%
     - 1.48%

The figures do not fall with the pitch: they depend on whether a bump of
each net lands on each upper SRAM. At 20 um with 10 um pads every SRAM has
one, which is the plan we kept. The floorplan document derives it.

M7 pads
-------

The via stacks from the rails and the SRAM straps up to M9 had 11 columns of
cuts, and their M7 pads were as wide as the 1.2 um M9 strap. The deck allows
0.64 um of M7 across its direction, and stock blocks never break that rule,
since their grids stop lower. Each stack now keeps to five columns, which
gives M7 pads of 0.488 um.
