=========================
Frangipani-PMU interface
=========================

This is what the block shows at its ports and over its configuration link. It is written to
verify from. The organisation behind it is in *Frangipani-PMU specification*. Cycles are
``clk`` cycles unless stated, and "cycle n" is the period that ends with rising edge n+1.

Ports
=====

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - west
     - main clock, 850 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - west
     - reset of the ``clk`` domain and the link, active low
   * - ``cfg_clk``
     - in
     - 1
     -
     - west
     - link clock, 400 MHz, asynchronous to ``clk``
   * - ``cfg_rst_n``
     - in
     - 1
     - async
     - west
     - reset of the link, active low
   * - ``recP_valid`` (P = 0..7)
     - in
     - 1
     - ``clk``
     - south
     - record valid; there is no ready
   * - ``recP_data``
     - in
     - 40
     - ``clk``
     - south
     - record, see `Record`_
   * - ``cfg_in_valid``
     - in
     - 1
     - ``cfg_clk``
     - south
     - request beat valid
   * - ``cfg_in_ready``
     - out
     - 1
     - ``cfg_clk``
     - south
     - request beat taken
   * - ``cfg_in_data``
     - in
     - 64
     - ``cfg_clk``
     - south
     - request beat
   * - ``cfg_out_valid``
     - out
     - 1
     - ``cfg_clk``
     - south
     - response beat valid
   * - ``cfg_out_ready``
     - in
     - 1
     - ``cfg_clk``
     - south
     - response beat taken
   * - ``cfg_out_data``
     - out
     - 64
     - ``cfg_clk``
     - south
     - response beat
   * - ``ev_valid``
     - out
     - 1
     - ``clk``
     - south
     - overflow event valid
   * - ``ev_ready``
     - in
     - 1
     - ``clk``
     - south
     - the regulator takes the event
   * - ``ev_data``
     - out
     - 32
     - ``clk``
     - south
     - overflow event, see `Event`_
   * - ``scan_en``
     - in
     - 1
     -
     - west
     - scan shift, enables every clock gate; 0 in operation
   * - ``test_mode``
     - in
     - 1
     -
     - west
     - resets straight from the pins; 0 in operation
   * - ``scan_in``
     - in
     - 16
     -
     - west
     - scan chain inputs; chain 15 is on ``cfg_clk``
   * - ``scan_out``
     - out
     - 16
     -
     - west
     - scan chain outputs

The south edge carries the bundles from west to east in this order: records 0 to 7, the
configuration input, the configuration output, then the events. Each bundle has valid first,
then ready, then data from bit 0. This is the pin order of the neighbouring QoS cluster.

Budgets at the pins: records 530 ps of input delay on ``clk``; ``ev_valid``, ``ev_data`` and
``ev_ready`` 590 ps each way on ``clk``; the link 1.0 ns each way on ``cfg_clk``.

Record
======

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 3:0
     - victim
   * - 7:4
     - blocker
   * - 11:8
     - class
   * - 22:12
     - stall cycles
   * - 23
     - end of episode
   * - 39:24
     - episode duration, read only with end set

A record is taken in every cycle in which ``recP_valid`` is high. The fabric sends at most two
records with end set in one cycle, over all ports. The key is bits 11:0. Bank =
blocker XOR {victim[1:0], victim[3:2]} XOR class, index = {victim, class}.

Event
=====

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 11:0
     - key of the entry, as in the record
   * - 12
     - critical bit of the entry
   * - 31:13
     - low 19 bits of the entry's episode count after the update

An event moves at a rising edge of ``clk`` where ``ev_valid`` and ``ev_ready`` are both high.
``ev_valid`` and ``ev_data`` hold until then. An entry raises an event when an update makes its
stall count carry out of bit 31 while its arm bit is set, and the update clears arm.

Each bank queues up to two events at the event queue. A bank's next update that raises an event
waits in the bank while its two places are taken. In a cycle in which ``ev_valid`` is low or an
event moves, the queue picks a bank with an event queued and loads one of that bank's events at
the end of the cycle. In the base revision it keeps a 4-bit pointer that ``rst_n`` resets to 0.
It picks the first bank in the order pointer, pointer+1, ..., pointer+15 (modulo 16) with an
event queued, loads that bank's oldest event and sets the pointer to that bank + 1 (modulo 16).
In this revision events of one bank leave in the order in which the bank wrote them.

The ECO revision serves critical events (bit 12 set) ahead of normal ones (bit 12 clear). It
keeps a second 4-bit pointer, ``critical_pointer``, which ``rst_n`` also resets to 0. While any
bank has a critical event queued, the queue picks the first such bank in the order
critical_pointer, critical_pointer+1, ..., critical_pointer+15 (modulo 16). It sends that
bank's oldest critical event, ahead of a normal event that the bank queued before it, and sets
``critical_pointer`` to the bank + 1 (modulo 16), leaving the pointer as it is. Normal events
leave only while no critical event is queued, picked as in the base revision, and
``critical_pointer`` keeps its value. The critical events of a bank leave in the order in which
the bank wrote them, and so do its normal events. Under a steady stream of critical events a
normal event can wait without limit, and so can a critical event that waits in its bank behind
normal events of the same bank. *Frangipani-PMU specification*, section ECO revision, gives the
longest wait of a queued critical event and an example.

Configuration link
==================

A beat moves at a rising edge of ``cfg_clk`` where valid and ready are both high. A request
is one header beat, followed by one data beat for ``COUNTER_WRITE``. Every request gets one
response beat, and responses come in request order. ``cfg_out_valid`` and ``cfg_out_data`` hold
until the beat moves.

Request header
--------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63:60
     - opcode
   * - 59:56
     - tag, returned in the response
   * - 55:12
     - ignored
   * - 11:0
     - address: the key for counter requests, {victim, bin} in bits 7:0 for histogram
       requests, the register index in bits 4:0 for status requests. Bits 11:8 of a histogram
       request and bits 11:5 of a status request are ignored.

.. list-table::
   :header-rows: 1

   * - Opcode
     - Name
     - Action
     - Response data
   * - 1
     - ``COUNTER_READ``
     - read the counter entry
     - entry bits 57:0
   * - 2
     - ``COUNTER_WRITE``
     - write the data beat's bits 57:0 to the entry (bits 63:58 are ignored)
     - zero
   * - 3
     - ``COUNTER_CLEAR``
     - write zero to the entry
     - zero
   * - 4
     - ``HIST_READ``
     - read a histogram bin
     - count in bits 31:0
   * - 5
     - ``HIST_CLEAR``
     - clear a histogram bin
     - zero
   * - 6
     - ``STATUS_READ``
     - read a status register
     - value in bits 31:0
   * - 7
     - ``STATUS_CLEAR``
     - clear a status register
     - zero

Any other opcode, and a status index over 18, gives the status ``ERROR`` and does nothing.

Response
--------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63:62
     - status: 0 ``OK``, 1 ``BUSY``, 2 ``ERROR``
   * - 61:58
     - tag of the request
   * - 57:0
     - data, zero where the table above says so and for ``BUSY`` and ``ERROR``

``BUSY`` comes only from counter requests. It means that the entry has an update waiting for
the event path, which is full, and the request did nothing. Software retries it once the
regulator has taken events.

Status registers
----------------

All counters are 32 bits and saturate at 2^32 - 1. ``STATUS_CLEAR`` sets the register to zero;
an increment in the same cycle as the clear is lost. A read returns the value at the start of
the cycle in which the controller reads it.

.. list-table::
   :header-rows: 1

   * - Index
     - Name
     - Counts
   * - 0 to 7
     - ``dropped[P]``
     - records of port P discarded during the reset sweep or dropped at its full FIFO
   * - 8 to 15
     - ``blocked[P]``
     - records of port P removed because their bank had every entry blocked
   * - 16
     - ``protocol_errors``
     - cycles with three or more end records
   * - 17
     - ``hist_drops``
     - end records displaced by a histogram access
   * - 18
     - ``flags``
     - bit 0 ``link_reset``: set by any reset of the link, and 1 after ``rst_n``; bits 31:1 zero

Behaviour at the ports
======================

Counting
--------

Each record adds its stall to the stall count of its entry and, with end set, one to the
episode count, with the wrap, arm and event rules of *Frangipani-PMU specification*, section
Counter entry. Each end record outside the sweep adds one to the histogram bin
min(15, floor(log2(duration))) of its victim, duration 0 counting as bin 0, unless it is the
third or later end of its cycle or a histogram access displaces it.

The derivative with 32-bit counter memories (levels ``frangipani_pmu_sram32`` and
``frangipani_pmu_sram32_eco``) behaves exactly as described here, with the same ports, pin
order and budgets. Inside, each bank keeps bits 31:0 of its counter entries (the stall count)
in one ``fakeram7_256x32`` and bits 63:32 in a second one, both written and read together,
as *Frangipani-PMU specification*, section Overview, states.

Latency
-------

A record on the pins in cycle n whose update raises an event, with nothing else in the block,
gives ``ev_valid`` in cycle n+9. The limit is 10.

Throughput and the port FIFO
----------------------------

The block sustains 8 records a cycle when each bank receives at most one record every other
cycle. A record is dropped when it finds its port FIFO holding 8 records. A port whose head
waits at a bank while its stream keeps sending gains one record in its FIFO for each cycle of
waiting, and loses one in each cycle in which its stream is idle and its head is served. Under a
stream of one record a cycle a FIFO that never waits already holds one record, so such a port
can wait 7 cycles in all before a record drops. For example, a burst of one record of one key on
each of the 8 ports makes the last-served port wait 7 cycles. Followed by idle cycles the
burst drops nothing, and followed by records on every port in every cycle it drops one.

A bank absorbs a burst of ``COALESCE_ENTRIES`` (6) records with distinct keys without holding
a port, because it keeps a free coalescing entry for every record in flight.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Records of one key on several ports in one cycle
     - served in round-robin order at the bank; all are counted
   * - A record and a counter read or write of the same entry
     - ordered by arrival at the bank: records that the crossbar granted to the bank before
       the access reached it are applied first, later ones after; the read returns their sum
   * - A counter request while the entry waits for the event path
     - ``BUSY``, no action
   * - A counter request while the bank drains other entries
     - waits for the SRAM; records for that bank wait in their ports meanwhile
   * - Two end records in one cycle
     - both binned, on separate SRAMs
   * - A histogram request while ends arrive every cycle
     - served within 12 cycles; each end that it displaces counts in ``hist_drops``
   * - An event while the bank's event path is full
     - the entry's update waits; other entries of the bank keep draining; once every entry of
       the bank waits, records for that bank count in ``blocked[P]``
   * - ``ev_ready`` low
     - ``ev_valid`` and ``ev_data`` hold; events wait in their banks
   * - Events of several banks queued for ``ev_data``
     - base revision: round robin from the pointer, each bank sending its oldest event. ECO
       revision: while a critical event is queued, the banks that hold one send their oldest
       critical event, round robin from ``critical_pointer``. Normal events leave only when
       none is queued, round robin from the pointer
   * - A status clear and an increment in one cycle
     - the register reads zero afterwards

A request reaches its target a fixed number of ``clk`` edges after the ``cfg_clk`` edge that
takes its last beat, give or take one edge with the phase of the two clocks. Number the ``clk``
edges after that ``cfg_clk`` edge 1, 2, 3 and so on. At the rated clocks (``clk`` at 1.176 ns or
1.0 ns, ``cfg_clk`` at 2.5 ns), with the controller idle, the sweep over and room in the response
FIFO, the controller reads or clears a status register in the cycle that ends with edge 6 or 7,
and a counter or histogram access is pending at its bank or the histogram unit from the cycle
that ends with edge 8 or 9. The crossbar still grants in the cycle that ends with edge 7 or 8,
so a ``COUNTER_READ`` returns the preload plus every record of its key granted up to and
including that cycle. Records on the pins between that ``cfg_clk`` edge and the access may
therefore fall on either side of it, and the order between them is free. A request
queued behind others starts only when they have answered.

Costs and waits
---------------

* A counter request at a bank under the sustained workload holds that bank's arrivals for 2
  cycles, so the port that feeds the bank falls 2 records behind. Once that port's FIFO is
  full, each further request costs 2 records. In the ``dump`` run, 64 reads spread over the 16
  banks during the sustained workload drop 80 records in all, 10 on each port.
* A histogram request answers at most 12 cycles after it reaches the histogram unit, and
  displaces at most four ends.
* A counter request waits for the drains of its own entry, at most 2 x ``COALESCE_ENTRIES``
  cycles, plus up to 4 cycles for records in flight to the bank.

Reset
-----

Each reset is held low for at least 16 cycles of its own clock, and ``cfg_rst_n`` also for at
least 9 ``clk`` cycles, with both clocks running and the ``clk`` period at least a quarter of
the ``cfg_clk`` period. *Frangipani-PMU specification*, section Resets, gives the reasons.

``rst_n``. The ``clk`` domain resets at the ninth ``clk`` edge after ``rst_n`` falls: from then
``ev_valid`` is low, records are ignored, and every counter entry, histogram bin, status
register, queued record and queued event is cleared. If the first ``clk`` edge with ``rst_n``
high is edge 1 (the end of cycle 0), then records on the pins in cycles 10 to 264 are discarded
and counted in ``dropped[P]``, and records from cycle 265 on are processed normally. Records
before cycle 10 are ignored and not counted. ``ev_valid`` stays low until an event is raised
after cycle 265. The link is reset as for ``cfg_rst_n`` below, and requests accepted during the
sweep are served after it.

``cfg_rst_n``. Only the link is reset: requests and responses in flight are lost and
``link_reset`` is set. Counters, records and events in the ``clk`` domain are kept.

For either reset, ``cfg_in_ready`` and ``cfg_out_valid`` are cleared at the first ``cfg_clk``
edge after the reset falls, or at the second when the reset falls too close before the first
for its flops to take it. They stay low until the link is out of reset on both sides, and no
beat is taken or offered in that time. The second ``cfg_clk`` edge after the fall is therefore
the last at which a beat can move. A request beat taken at the first or second edge is lost,
and its request gets no response. The first request after the reset ends is served normally,
including one offered in the first cycle in which ``cfg_in_ready`` is high again.
