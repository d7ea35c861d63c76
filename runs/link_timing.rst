Link and reset timing
=====================

The interface description now gives when a link request reaches its target and the reset
lengths and clock ratio under which the link's reset rules hold. The figures come from the
RTL (``pmu_config``, ``pmu_async_fifo``, ``pmu_reset_sync``, ``pmu_sync``, the top's reset
wiring) and were checked in run ``link-timing``: a zero-delay RTL simulation of
``frangipani_pmu`` on a scratch testbench at ``c1f9f7c``. The testbench was not committed, so
this run does not rebuild from the repository, and the figures rest on the reading above.

.. list-table::
   :header-rows: 1

   * - Check
     - Cases
     - Result
   * - Request arrival, ``clk`` 1.176 and 1.0 ns, ``cfg_clk`` 2.5 ns, four request kinds
     - 24 phases per clock
     - controller start at ``clk`` edge 6 or 7 after the ``cfg_clk`` edge of the last beat,
       bank or histogram access at 7 or 8, 192 responses correct
   * - Port as a reset falls, ``rst_n`` and ``cfg_rst_n``
     - 144
     - last beat moves at the first ``cfg_clk`` edge after the fall and gets no response
   * - ``ev_valid`` after ``rst_n`` falls, ``clk`` 0.3, 1.176 and 10 ns
     - 24
     - low from the ninth ``clk`` edge
   * - Reset lengths against the clock ratio, ``clk`` 0.3 to 10 ns
     - 1,800
     - every case with ``cfg_rst_n`` at least 16 ``cfg_clk`` and 9 ``clk`` cycles and a ``clk``
       period of at least 0.625 ns passed

The cases outside those limits failed as the specification's section Resets explains. With
``clk`` at 10 ns and ``cfg_rst_n`` low for 16 or 17 ``cfg_clk`` cycles, ``cfg_in_ready`` rose
again about 25 ns before the ``clk`` side reset, and old responses were offered. At 6 ns and
40 ns, 35 of 60 cases offered old responses. At 0.3 ns the ``clk`` side was in reset while the
port could still take a beat. The 9-cycle bound is sufficient but not tight, since 8 cycles
passed in the samples. The credit timing of the event slot was read, not simulated. The
second ``cfg_clk`` edge as the last for a beat is the physical case of a reset that falls just
before the first edge, which a zero-delay simulation cannot show.
