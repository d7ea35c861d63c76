Buffers at the ports
====================

The first sign-off of a clean route (route-2, eight entries) passed slack and
clocks in both modes but failed one electrical item:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed
           fail port_buffers: 276 ports meet logic with no buffer or pad between:
                cfg_in_valid, cfg_rst_n, rec0_data[0], rec0_data[10], rec0_data[11] and 271 more

Synthesis had buffered about half of the ports, and the router's repairs
leave a port without a buffer where the constraints give its outside. The
cure is ``buffer_ports`` on inputs and outputs right at the start of the
clock tree step, with ``BUFx2_ASAP7_75t_R``, and a setting that keeps these
buffers through all later repairs. ``buffer_ports`` leaves out the clocks and
ports under case analysis: ``test_mode`` gets its buffer by
``insert_buffer``.

In route-3 that added 391 input and 115 output buffers. The final setup slack
at the slow corner stayed at +62 ps (router's extraction).
