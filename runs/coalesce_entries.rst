Choosing COALESCE_ENTRIES
=========================

The plan left ``COALESCE_ENTRIES`` open between 4 and 12, to be set after the
first synthesis so that the block comes nearest to 50,000 cells. With the
planned 8, synthesis of the current RTL gave 55,078 standard cells. The
entries are plain flops with their compare, add and age logic, repeated in all
16 banks, so each entry removed saves a little over 3,000 cells. We
synthesized the same RTL with 7 and 6 entries, using the project's synthesis
script at the slow corner, and counted the cells of each netlist with
``flow/cell_report.py``.

.. list-table::
   :header-rows: 1

   * - Entries
     - Standard cells
     - Flops
     - Distance from 50,000
   * - 8
     - 55,078
     - 13,234
     - +5,078
   * - 7
     - 51,861
     - 12,610
     - +1,861
   * - 6
     - 48,541
     - 12,002
     - -1,459

The synthesis log counts the 20 SRAMs with the cells (55,098, 51,881 and
48,561), which does not change the choice. We set ``COALESCE_ENTRIES`` to 6
in the RTL and the reference model. The report of the 6-entry netlist reads:

.. code-block:: text

   standard cells              48541
   logic                       27314
   buffers and inverters        9109
   flops                       12002
   clock gates                   114

The price is burst absorption. A bank now takes a burst of 6 records with
distinct keys without holding a port, where it took 8. Under sustained load
nothing changes. The bench figures with 6 entries are 8,000 records per 1,000
cycles in ``workload``, 9 cycles in ``latency`` and 80 dropped records in
``dump``, the same as with 8. Overload costs more: the random full load of
``burst`` drops 662 records against 540 with 8 entries.

The case generator follows the model's value, so the cases were regenerated,
and they pass the generator's link timing sweep. ``burst`` and ``overflow``
changed, because their entry phases are sized from ``COALESCE_ENTRIES``, and so
did ``reset_link``, whose random traffic dropped a record with 6 entries and
now spreads its banks. All ten bench runs pass on the RTL in Verilator. The
sign-off lock, design, bench, coverage and mutant checks pass with the same
figures as with 8 entries: 28 of 30 mutants caught (20 of 20 in control),
99.7% of lines and 99.2% of branches covered. In the run table, place-1,
place-2, route-1 and route-2 used 8-entry netlists. Every layout from route-3
on, route-4, its ECO and release 1.0 among them, uses the 6-entry netlist of
48,541 cells.
