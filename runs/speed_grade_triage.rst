Triage of route4 at 1 GHz
=========================

Before any change for the speed grade, we timed the released base layout
(route4, release 1.0) with the speed grade's constraints and analysed its drop
at the speed grade's power. The design choices of the speed grade start from
these figures.

Timing
------

``make speed-grade-triage`` reads route4's ``6_final.def`` with the SS
parasitics of its full sign-off (``build/signoff/frangipani_pmu``) and
``constraints/func_1ghz.sdc`` (``clk`` at 1,000 ps, record and event budgets
of 451 and 502 ps, scan ports at 200 ps), and lists every setup endpoint under
+200 ps (``flow/endpoint_paths.tcl``). ``flow/endpoint_groups.py`` sorts them
by loop or interface. The full list, with each endpoint's slack, depth, cell
delay and wire delay, is ``runs/speed_grade_triage_endpoints.txt``. The same
run on route4's clock tree stage (``4_cts.def``, placement parasitics) is
``runs/speed_grade_triage_4_cts.txt``.

6,435 endpoints are under +200 ps routed. Cell delay is 92 to 99% of every
failing path (wires add 4 to 16 ps), so the loops are bound by logic depth:

.. list-table::
   :header-rows: 1

   * - Loop or interface
     - Endpoints
     - Worst, routed
     - Worst, clock tree stage
     - Depth of the worst
   * - Bank counter update into the SRAM (read-modify-write forward)
     - 869
     - -117.2 ps
     - -162.3 ps
     - 29 cells
   * - Configuration counters (increment)
     - 576
     - -107.7 ps
     - -126.7 ps
     - 31
   * - Histogram read, increment and write
     - 86
     - -103.2 ps
     - -121.0 ps
     - 26
   * - Bank SRAM read data into flops
     - 496
     - -87.9 ps
     - -78.8 ps
     - 24
   * - Bank merge and allocation
     - 2,392
     - -83.3 ps
     - -71.1 ps
     - 27
   * - Configuration access and response
     - 181
     - -47.5 ps
     - -111.8 ps
     - 18
   * - Bank drain pick and event slot
     - 238
     - -34.7 ps
     - -112.7 ps
     - 34
   * - Event queue
     - 33
     - -2.9 ps
     - -37.4 ps
     - 19
   * - Crossbar request and grant loops
     - 531
     - -0.8 ps
     - -116.9 ps
     - 16
   * - ``ev_ready`` into the event FIFOs
     - 69
     - +4.6 ps
     - -29.5 ps
     - 11
   * - Record inputs
     - 140
     - +41.3 ps
     - +61.5 ps
     - 8
   * - Core reset release
     - 756
     - +55.0 ps
     - -52.3 ps
     - 13

The histogram loop (SG-1) and the crossbar loops were missing from the plan's
list. The crossbar loops come out 116 ps better routed than at the clock tree
stage, because route4's later repair rounds worked on them, so the speed grade
is judged on its own clock tree stage as well as routed.

Drop
----

``signoff run signoff/frangipani_pmu_1ghz.toml -D build=build --only
power,ir`` analysed route4's layout with the speed grade's SRAM power (4.71 and
2.35 mW a macro) and the workload at 1.0 ns: 160.3 mW in all, of which the
SRAMs take 141.3 mW. ``flow/bump_range.py`` then ran the other four bump
origins from that run's solver scripts:

.. list-table::
   :header-rows: 1

   * - Origin
     - VDD
     - VSS
     - Worst instance (VDD, VSS)
   * - 10.368 um
     - 2.51%
     - 2.29%
     - ``g_bank[9]``, ``g_bank[15]``
   * - 12.690 um
     - 2.28%
     - 2.29%
     - ``g_bank[10]``, ``g_bank[15]``
   * - 15.066 um (sign-off)
     - 2.94%
     - 2.50%
     - ``g_bank[12]``, ``g_bank[11]``
   * - 17.442 um
     - 2.97%
     - 2.55%
     - ``g_bank[12]``, ``g_bank[11]``
   * - 19.818 um
     - 2.44%
     - 2.07%
     - ``g_bank[8]``, ``g_bank[13]``

.. code-block:: text

   pass drop/VDD: 2.9417 % (at most 3), 20.6 mV at g_bank[12].u_bank.u_ram.u_ram (144.332, 108.768)
   pass drop/VDD: 2.9737 % (at most 3), 20.8 mV at g_bank[12].u_bank.u_ram.u_ram (144.332, 108.768)   (origin 17.442 um)

Every origin passes, but by 0.03% at 17.442 um, before any cell is added for
timing (SG-2). Bank 12's VDD straps get no bump at any origin near the worst,
and its current comes sideways over M8.

What follows
------------

* The RTL of the speed grade restructures the loops above that fail routed:
  the bank's forward, merge and read paths, the configuration counters and
  response, and the histogram's increment.
* The speed grade is judged at its own clock tree stage, where route4 had
  the crossbar loops and the drain pick at -113 to -117 ps.
* The grid of the speed grade is reworked for margin on the drop, with the
  bump landing unchanged.
