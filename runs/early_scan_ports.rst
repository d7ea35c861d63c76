Scan ports in the functional mode
=================================

The first early sign-off on the placed design failed one check:

.. code-block:: text

   FAIL  constrained  17 of 19 items passed, 289 s
           fail input_delay/func: 16 inputs have no set_input_delay: scan_in[0], scan_in[10], ...
           fail output_delay/func: 16 outputs have no set_output_delay: scan_out[0], scan_out[10], ...

The constraints timed the scan ports in shift mode only. Once the chains are
stitched after global placement, ``scan_in`` drives the first flop of each
chain and ``scan_out`` is driven by the last one in every mode, so the
functional mode needs a budget on them too. Before stitching the ports drive
nothing, which is why an earlier run on the synthesized netlist passed.

The fix gives every scan port a fifth of its clock's period in both modes
(235 ps on ``clk`` and 500 ps on ``cfg_clk`` in func, 2 ns in shift), and two
``[[timing.port]]`` entries state the functional budget.

.. list-table::
   :header-rows: 1

   * - Check
     - Before
     - After
   * - constrained
     - 17 of 19
     - see the run table
   * - sdc, exceptions, lock, placement
     - pass
     - pass
