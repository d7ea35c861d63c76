=========================
Frangipani-PMU
=========================

Frangipani-PMU counts interference between the masters of the SoC. Queue points in the
interconnect and memory controller tag each waiting request with its master, and when a
request waits behind another master's request they send an attribution record. The block
takes eight such record streams, adds the stall cycles of each record to a counter entry
chosen by the victim, blocker and queue class, counts finished episodes, and bins episode
durations into a histogram per victim. When an armed stall count carries out of bit 31 the
block sends an overflow event to the bandwidth regulator. Software preloads, reads and clears
the counters over a 64-bit configuration link.

This document is the specification and the plan. It gives the behaviour at the ports to the
cycle, the internal organisation that sets that behaviour, and the floorplan and clocking.
The tables of ports, packets and registers are in the interface description
(*Frangipani-PMU interface*), which is written to verify from.

.. contents::
   :local:
   :depth: 1

Overview
========

Records flow through four kinds of unit:

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Count
     - Job
   * - Port front end
     - ``pmu_port``
     - 8
     - hash and bank decode, input register, 8-deep port FIFO, drop counters
   * - Update crossbar
     - ``pmu_crossbar``
     - 1
     - one round-robin arbiter (``pmu_rr_arbiter``) and 8:1 switch per bank, switch and transport registers
   * - Bank engine
     - ``pmu_bank``
     - 16
     - coalescing buffer, SRAM schedule, read-modify-write, event slot, reset sweep
   * - Event queue
     - ``pmu_event_queue``
     - 1
     - a 2-deep event FIFO per bank, round-robin arbiter, output register
   * - Histogram unit
     - ``pmu_histogram``
     - 1
     - two end lanes, log2 binning, four partial-count SRAMs
   * - Configuration unit
     - ``pmu_config``
     - 1
     - link on ``cfg_clk``, two asynchronous FIFOs (``pmu_async_fifo``), access controller, status counters
   * - Wrappers
     - ``pmu_counter_ram``, ``pmu_histogram_ram``, ``pmu_clock_gate``, ``pmu_sync``, ``pmu_reset_sync``
     -
     - SRAM macros, clock gates, synchronizers

The block is implemented flat in ASAP7 as one level, ``frangipani_pmu``, with 16
``fakeram_256x64`` and 4 ``fakeram7_256x32`` macros.

A derivative SoC whose memory set holds only ``fakeram7_256x32`` takes the same RTL with a
second wrapper of ``pmu_counter_ram`` (``rtl/pmu_counter_ram_split.sv``), which its file list
selects. Each bank's counter memory is then two ``fakeram7_256x32`` side by side, and the block
has 36 macros of one kind. The derivative's levels are ``frangipani_pmu_sram32`` (the base
revision's function) and ``frangipani_pmu_sram32_eco`` (critical-first events).

.. list-table:: Counter memory of the derivative
   :header-rows: 1

   * - Macro
     - Instance in the wrapper
     - Counter entry bits
   * - ``fakeram7_256x32``
     - ``u_ram_low``
     - 31:0 (stall count)
   * - ``fakeram7_256x32``
     - ``u_ram_high``
     - 63:32 (episode count, arm, critical, zero)

Both macros take the same address, chip enable, write enable and clock, and both are disabled
while ``scan_en`` is high. The wrapper reads and writes all 64 bits in one cycle with the same
one-cycle read, so the bank engine, every timing rule of this document and the port trace are
the same as for the single 256x64 macro.

Conventions
-----------

All cycles are cycles of ``clk`` unless stated. "Cycle n" is the clock period that ends with
rising edge n+1. A register that loads "at the end of cycle n" shows its new value in cycle
n+1. Decisions in a cycle use register values at the start of that cycle, unless a rule says
that it sees a value computed in the same cycle.

Record and key
==============

A record is 40 bits.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 3:0
     - victim
     - master whose request waited
   * - 7:4
     - blocker
     - master whose request was ahead
   * - 11:8
     - class
     - queue class of the queue point
   * - 22:12
     - stall
     - cycles of this wait, 0 to 2047
   * - 23
     - end
     - last record of the episode
   * - 39:24
     - duration
     - episode length in cycles, read only when end is set

The key is bits 11:0 of the record. It names exactly one of the 4096 counter entries, which
live in 16 banks of 256:

* bank = blocker XOR {victim[1:0], victim[3:2]} XOR class
* index = {victim, class} (index[7:4] is the victim)

The map from key to (bank, index) is a bijection, so the banks hold no tags. Rotating the
victim before the XOR puts a pair of masters (v, b) and its mirror (b, v) into different
banks. With a plain XOR of the three fields, four masters that block each other in one class
use only banks 1, 2 and 3 and the block keeps 3 records a cycle. With the rotation their 12
keys use 12 banks.

Counter entry
=============

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31:0
     - stall count
   * - 55:32
     - episode count
   * - 56
     - arm
   * - 57
     - critical
   * - 63:58
     - zero

A record adds its stall to the stall count and, with end set, one to the episode count. The
bank applies records in groups (see `Bank engine`_), so one update adds a stall sum S of up
to 65,535 and an end count E of up to 15. If the 33-bit sum of the stall count and S is
2^32 or more, the stall count wraps (keeps the low 32 bits). If it wraps while arm is set, the
update raises an overflow event and clears arm. Software re-arms an entry only by writing it.
The episode count wraps silently at 2^24. Critical is written only by software and travels
with the event.

Because a group applies several records at once, an entry raises at most one event per
update, and the stall count after the update is exactly the sum of the preload and all
stalls, modulo 2^32.

In the derivative with 32-bit counter memories (see Overview), bits 31:0 of the entry are held
in the bank's low macro and bits 63:32 in its high macro. The carry out of the stall count, with
the arm bit, decides the write of both halves and the arm bit written into the high half.

Port front end
==============

Each port has an input register, an 8-deep FIFO and two drop counters.

* Cycle n: ``recP_valid`` is high on the pins with record D.
* End of cycle n: the input register loads valid, D and the one-hot bank of D. The hash and
  bank decode sit in front of this register.
* Cycle n+1: the input register holds the record. If the post-reset sweep is running
  (`Reset sweep`_), the record is discarded and counted in the port's drop counter. Else, if
  the FIFO holds 8 records at the start of the cycle, the record is dropped and counted in
  the same counter. Else it is written into the FIFO at the end of the cycle. A pop in the
  same cycle does not make room for it.
* Cycle n+2: a record written in cycle n+1 into an empty FIFO is the FIFO head and requests
  its bank's arbiter.

The FIFO holds records in arrival order and offers only its head. The histogram takes end
records from the input registers (`Histogram unit`_), so a record dropped at a full FIFO is
still binned. A discarded record during the sweep is not binned.

Each port keeps two 32-bit drop counters, which saturate at 2^32 - 1:

* ``dropped``: records discarded during the sweep or dropped at a full FIFO,
* ``blocked``: records removed from the FIFO head because their bank is blocked (see
  `Losses`_).

Update crossbar
===============

Each bank b has one round-robin arbiter over the eight ports, with a 3-bit pointer that
resets to 0.

In cycle m, port p requests bank b when its FIFO is not empty and its head's bank is b. If
the bank's ``ready`` flag is set in cycle m, the arbiter grants the first requesting port in
the order pointer, pointer+1, ..., pointer+7 (modulo 8). At the end of cycle m the granted
port pops its head, the bank's switch register loads the record, and the pointer becomes the
granted port + 1 (modulo 8). A bank with no request or with ``ready`` clear grants nothing and
keeps its pointer.

If the bank's ``blocked`` flag is set in cycle m, every port whose head is for that bank
pops the head at the end of cycle m, and its ``blocked`` counter counts it at the end of cycle
m+1. Nothing is granted.

The switch register sits in the middle of the record pins' span, next to the arbiters. In
cycle m+1 it drives the long wires north, and at the end of m+1 the bank's transport register
loads the record. The record carries the index, stall and end (20 bits) to the bank.

The arbiters sit in the middle of the record pins' span, not under each bank, so that the
request and grant wires from any port to any arbiter stay near 110 um each way. This loop,
from a FIFO head through the request, the arbiter and the grant back to the FIFO's pop and
the switch register's select, must finish in one cycle.

Bank engine
===========

Each bank holds ``COALESCE_ENTRIES`` (N, allowed 4 to 12) coalescing entries, a single-port
256x64 SRAM, a drain register and an event slot. N is 6. We planned 8 and then took the value
that brings the cell count after synthesis nearest to 50,000. The run record *Choosing
COALESCE_ENTRIES* gives the counts.
Note that the ready rule below keeps a free entry for each record in flight, so with 4 or 5
entries a bank cannot take a record every cycle even for one key, and the suite of tests
needs 6 or more.

Entry state:

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Meaning
   * - valid
     - 1
     - the entry holds an update that is not yet written
   * - open
     - 1
     - arrivals for its index merge into it
   * - blocked
     - 1
     - its update would raise an event, and the event slot was full when it was tried
   * - index
     - 8
     - the entry's index in the bank
   * - sum
     - 16
     - stall sum S
   * - ends
     - 4
     - end count E

The bank also keeps the age order of its valid entries.

Merge
-----

In a cycle in which the transport register holds a record with index I, stall s and end e:

* If an open entry has index I, and sum + s < 65,536, and not (ends = 15 and e = 1), the
  entry's sum and ends add s and e.
* If an open entry has index I but the record would overflow its sum or end count, that entry
  is closed (open cleared) and a new entry is allocated with sum s and ends e.
* If no open entry has index I, a new entry is allocated with sum s and ends e.

A new entry takes the lowest-numbered free entry, is valid and open, not blocked, and is the
youngest. The result is in the entries at the end of the cycle, so the next arrival sees it.
At most one open entry has a given index. The compare, select, 16-bit add and entry update
finish in one cycle.

Note that with records alone an open entry is drained within about 2N cycles of its
allocation, and with N = 6 it gathers at most 7 records. Counter accesses to the bank, each
holding the drains for a cycle or more, can keep it open longer, up to 13 records with
accesses 4 cycles apart and 15 with accesses 3 cycles apart. That is still too few to overflow
its sum (33 records of maximum stall) or its end count (16 ends). The close rule keeps the
buffer correct for every N and is tested in the reference model's unit tests.

The bank keeps a free entry for every arrival it may receive. At the end of cycle m-1 it
computes ``ready`` for cycle m:

  ready(m) = F >= T + X + R + 1,

where F is the number of free entries, T and X are the valid bits of the transport and switch
registers, and R is ``ready`` itself, all as in cycle m-1. ``ready`` is also clear while a
configuration access is pending at the bank or the sweep runs. Under light load ``ready``
stays set.

Drain and the SRAM schedule
---------------------------

The SRAM is free in cycle m unless a drain or a configuration access uses it: a drain picked in
cycle m-1 owns cycle m for its write, even when the write is refused.

Drain. In a cycle m in which the SRAM is free and no configuration access takes it, the bank
picks the oldest eligible entry. An entry is eligible when it is valid and either not blocked
or the event slot is empty. While a configuration access for index I is pending, only entries
with index I are eligible. The pick:

* Cycle m: SRAM read of the entry's index. At the end of the cycle the entry is closed and
  the drain register names it.
* Cycle m+1: the update is computed from ``rd_out`` and the entry's sum and ends, which include
  a record merged in cycle m. If the update raises an event and the event slot cannot take it,
  nothing is written and the entry is marked blocked. Otherwise the SRAM writes the new value
  at the entry's index at the end of the cycle, the entry is freed, and an event loads the
  event slot.

The event slot can take an event in cycle m+1 when it is empty or sends its event in that
cycle. A bank therefore completes one update every two cycles. The path from ``rd_out``
through the 32-bit and 24-bit adds to ``wd_in`` is the second one-cycle loop of the bank.

A blocked entry keeps its sum and ends, and is eligible again once the event slot is empty.
Other entries keep draining while the event path is full. So a slow regulator delays events
without stopping the counting of entries that raise no event.

Event slot
----------

The event slot holds one event. It has a credit counter for the bank's 2-deep FIFO in the
event queue, which starts at 2. In a cycle in which the slot is full and the credit is not
zero, the slot sends its event, which is written into the FIFO at the end of the cycle, and
the credit falls by one. The event queue returns a credit in the cycle after it pops the bank's
FIFO, as a register of the pop, and the bank counts it at the end of that cycle. A pop at the
end of cycle m therefore lets the slot send again from cycle m+2.

Event data (32 bits): bits 11:0 the key, bit 12 the critical bit, bits 31:13 the low 19 bits
of the episode count after the update.

Losses
------

The bank's ``blocked`` flag for cycle m is set when at the start of cycle m-1 every entry is
valid and blocked and the event slot is full. In that case the bank cannot accept any record
until the regulator takes an event. The crossbar then removes the records for this bank from
the port FIFO heads and counts them (see `Update crossbar`_), so that records for other banks
keep moving. Records are dropped for a bank only once every entry of the bank is blocked.

Configuration access at the bank
--------------------------------

A counter access (read or write) for index I reaches the bank over the configuration bus and
is pending there until it completes. While it is pending:

* ``ready`` is clear, so the crossbar grants no new record to the bank.
* If a valid entry with index I is blocked and the event slot is full, the access ends with
  the status BUSY and nothing is read or written. This keeps the configuration link from
  waiting on the regulator.
* Only entries with index I are eligible for drains.
* The access takes the SRAM in the first cycle in which the SRAM is free, the switch and
  transport registers of the bank are empty, ``ready`` is clear, and no valid entry has index
  I. A read returns ``rd_out`` of the next cycle. A write stores the written value with bits
  63:58 cleared.

So an access is ordered after every record that the crossbar granted to the bank before the
access arrived, and before every record granted after it ends. A read returns the sum of the
preload and all such earlier records, and a write is not disturbed by pending coalesced sums.

Under the sustained workload a counter access holds the bank's arrivals for a few cycles. The
port that feeds the bank falls behind by that many records and, at full load, never catches
up, so once its FIFO is full each access costs the records that arrive while the bank is held.
The interface description states the figure measured by the sustained workload.

Reset sweep
-----------

After the ``clk`` reset ends, each bank writes zero to its 256 entries, one a cycle (address
k in sweep cycle k), and the histogram unit does the same to its four SRAMs. Sweep cycles are
the 256 cycles after the reset ends. During the sweep ``ready`` is clear, the ports discard
records, and the configuration controller starts no access.

Event queue
===========

The event queue sits next to the event pins. It holds a 2-deep FIFO for each bank, a 4-bit
round-robin pointer that resets to 0, and the output register that drives ``ev_valid`` and
``ev_data``.

In cycle m the output register can load when it is empty or ``ev_valid`` and ``ev_ready`` are
both high (the regulator takes the event at the end of cycle m). If it can load and some FIFO
is not empty, the queue picks the first bank in the order pointer, pointer+1, ..., pointer+15
(modulo 16) with a non-empty FIFO, loads its head into the output register at the end of the
cycle, pops it, and sets the pointer to that bank + 1 (modulo 16).

The base revision serves banks in round-robin order. The critical bit of each event is carried
into the FIFO, so a revision that serves critical events first changes only the event queue.
The arbiter's pointer flops sit together, next to the output register.

Latency
-------

Without contention a record takes nine edges from the pins to ``ev_valid``:

.. list-table::
   :header-rows: 1

   * - Edge
     - Register
   * - 1
     - port input register
   * - 2
     - port FIFO
   * - 3
     - switch register
   * - 4
     - transport register at the bank
   * - 5
     - coalescing entry
   * - 6
     - SRAM read (drain pick)
   * - 7
     - SRAM write and event slot
   * - 8
     - event FIFO at the event queue
   * - 9
     - output register (``ev_valid``)

A record on the pins in cycle n whose update raises an event gives ``ev_valid`` in cycle n+9
when nothing else is in its way. A busy SRAM can add one cycle before the pick. The limit is
10 cycles.

ECO revision
------------

The ECO revision serves critical events first. An event is critical when bit 12 of its data is
set, as it was when the event was written into the FIFO, and normal otherwise. The revision
adds a second 4-bit pointer, ``critical_pointer``, which resets to 0 with the ``clk`` reset.

While any critical event is queued, in either entry of any bank's FIFO, the queue sends only
critical events. When the output register can load, the queue picks the first bank in the
order critical_pointer, critical_pointer+1, ..., critical_pointer+15 (modulo 16) that holds a
critical event. It loads that bank's oldest critical event, even when a normal event of the
bank was queued before it, and sets critical_pointer to the bank + 1 (modulo 16).
The round-robin pointer does not change. While no critical event is queued, the queue picks as
the base revision does, and critical_pointer does not change. The critical events of a bank
leave in the order in which the bank wrote them, and so do its normal events.

The FIFO puts a critical event ahead of a normal one as the event is written. When a critical
event is written into a FIFO whose only event is normal, the FIFO's read pointer moves to the
new event's slot, so the critical event becomes the head and no data moves. The write pointer
then points at the same slot, and the next write lands there once the critical event has left.
If the normal event leaves in the same cycle, the write pointer points at the slot that it
frees instead. A bank holds a critical event exactly when its head is critical, so the critical
group, from which the arbiter picks, is the banks whose FIFO head is critical, and every pick
pops a head as in the base revision. A write into a FIFO always finds at most one event,
because the bank holds a credit for each free place.

For example, take both pointers at 0 and events waiting in banks 1 (normal), 4 (critical) and
9 (a normal event, and a critical event written after it). The base revision sends them in the
order 1, 4, 9, 9, with the normal event of bank 9 first. The ECO revision sends 4, 9
(critical), 1, 9 (normal):

.. list-table::
   :header-rows: 1

   * - Pick
     - Critical group
     - Bank picked
     - Event sent
     - ``critical_pointer`` after
     - Pointer after
   * - 1
     - 4, 9
     - 4
     - critical
     - 5
     - 0
   * - 2
     - 9
     - 9
     - critical, written after the normal event of bank 9
     - 10
     - 0
   * - 3
     - none
     - 1
     - normal
     - 10
     - 2
   * - 4
     - none
     - 9
     - normal
     - 10
     - 10

Between two picks of a bank in the critical group, every other bank of the group is picked at
most once. A critical event that enters an empty FIFO, or a FIFO whose only event is normal,
becomes the head and leaves at its bank's next pick. At most one event from each other bank in
the group, 15 in all, is picked after its write and before it. A critical event that enters
behind a critical head leaves at its bank's second pick. Ahead of it go that head and at most
two events from each other bank in the group, 31 events when all 16 banks are critical. The
counts are of picks, so they hold whatever ``ev_ready`` does. Each cycle with ``ev_valid`` high
and ``ev_ready`` low adds a cycle to the wait and no event. The event that is already in the
output register when the critical event is written goes out ahead of it and is not counted.

With ``ev_ready`` high the queue picks an event every cycle. A critical event written into the
FIFO at the end of cycle w is then loaded into the output register by the end of cycle w+16 as
a head. Behind a critical head it is loaded by the end of cycle w+31, because the head is
already queued in cycle w, so the pick in that cycle takes a critical event from another bank
and at most 30 events are picked after the write.

Normal events have strict priority below critical ones. A normal event leaves only in a cycle
in which no critical event is queued, so a steady stream of critical events can hold it back
without limit. Once two normal events fill its bank's FIFO, the bank's event slot cannot send,
its updates that raise events block, and counter requests to those entries answer ``BUSY``
(see `Configuration access at the bank`_). Once every entry of the bank is blocked, records for
the bank count in ``blocked[P]`` (see `Losses`_).

The priority starts when a critical event is written into the FIFO. A critical update that
waits in its bank's event slot for a credit, or in an entry blocked behind a full event slot,
gets no priority until it enters the FIFO. If normal events of its bank are queued ahead of it,
it waits for them, and they leave only when no critical event is queued. Under a steady stream
of critical events from other banks its wait therefore has no bound. A later write to an
entry's critical bit does not change events already in the FIFO.

FIFO depth, credits, the output register, the ``ev_valid`` and ``ev_ready`` handshake and the
reset are those of the base revision, so the latency above holds for the ECO revision too. The
change is the arbiter, the pointer update of each bank's FIFO and the four flops of
``critical_pointer``. It adds no other flop.

Histogram unit
==============

Each end record bins its duration by log2 into one of 16 bins of its victim: bin =
min(15, floor(log2(duration))), with duration 0 and 1 in bin 0. The 256 bins (16 victims by
16 bins) are kept as 32-bit counts in four partial SRAMs. A bin's count is the sum of its four
partials, modulo 2^32.

Lanes. In cycle c the unit looks at the eight port input registers. End records in registers
that are valid, outside the sweep, are candidates in port order.

* Two or more candidates: the lowest-numbered port goes to lane 0, the next to lane 1. Each
  cycle with three or more candidates counts one protocol error, and the third and later ends
  of that cycle are not binned.
* One candidate: it goes to lane ``phase[1]``.

The unit keeps a free-running 2-bit ``phase`` counter that resets to 0 and counts every cycle
after the reset. At the end of cycle c the lane registers load the victim and bin.

SRAM schedule. SRAM s = 2L + P belongs to lane L and cycle parity P. In cycle c+1 the lane
register of lane L reads SRAM (L, phase[0]) at address {victim, bin}, and in cycle c+2 that
SRAM writes the read value plus one. Each SRAM reads only in cycles of its parity and writes in
the next, so two ends a cycle never conflict and need no forwarding. A lone end alternates
lanes every two cycles, so each SRAM has free read cycles whenever fewer than two ends arrive.

Configuration access. A histogram read or clear of address A needs the read cycle of each of
the four SRAMs once. In each cycle the unit serves every SRAM still needed whose read cycle it
is, when that SRAM's lane register is empty, or when the access has waited 8 cycles or more.
An end that the access displaces is not binned and counts one histogram drop. A read reads A
and adds ``rd_out`` of the next cycle to its sum. A clear writes zero at A in the SRAM's next
cycle. The access ends when all four SRAMs are served and the last read has been added, and
it answers at most 12 cycles after it reaches the unit.

Configuration unit
==================

The link runs on ``cfg_clk``. Requests and responses are 64-bit beats with valid/ready
handshakes; a beat moves at a rising edge of ``cfg_clk`` where valid and ready are both high.
``cfg_in_ready``, ``cfg_out_valid`` and ``cfg_out_data`` come from flops.

The link side assembles a request from its header beat and, for a counter write, one data beat,
and pushes it into a 4-deep asynchronous request FIFO. The access controller on ``clk`` takes
one request at a time. It starts the next request only when the response FIFO (4-deep,
asynchronous) has room for its response, so the controller never holds a response. Every
request gets exactly one response, in request order. The packet formats, opcodes and status
registers are in the interface description.

Counter requests go to bank = hash(key) at index {victim, class} over a registered bus that
reaches all banks. The bank answers over a registered return bus. Histogram requests go to the
histogram unit. Status requests are served by the controller.

Both FIFOs use Gray-coded pointers that cross through two-flop ``pmu_sync`` synchronizers.
These and the reset synchronizers are the only crossings between ``clk`` and ``cfg_clk``.

Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Drives
   * - ``clk``
     - ``clk``
     - 1.176 ns (850 MHz)
     - everything but the link side
   * - ``cfg_clk``
     - ``cfg_clk``
     - 2.5 ns (400 MHz), asynchronous to ``clk``
     - the link side of the configuration unit
   * - scan shift
     - ``clk``, ``cfg_clk``
     - 10 ns (100 MHz)
     - every flop in mode ``shift``

The modes are ``func`` (``scan_en`` = ``test_mode`` = 0) and ``shift`` (both 1). Setup
uncertainty is 35 ps and hold uncertainty 8 ps in both.

Resets
------

``rst_n`` resets the ``clk`` domain and ``cfg_rst_n`` the link side. Both are asserted
asynchronously at the pins and reach the logic through ``pmu_reset_sync``: a two-flop
synchronizer with asynchronous assertion, followed by a delay line of plain flops. All other
flops have a synchronous reset from these outputs, because ASAP7 scan flops have no
asynchronous reset. The delay lines make the configuration link close before the logic behind
it resets.

.. list-table::
   :header-rows: 1

   * - Reset
     - Source
     - Clock
     - Delay after synchronizer
     - Resets
   * - core
     - ``rst_n``
     - ``clk``
     - 8 edges
     - ports, crossbar, banks, event queue, histogram, status counters
   * - link, ``clk`` side
     - ``rst_n`` and ``cfg_rst_n``
     - ``clk``
     - 8 edges
     - ``clk`` side of both FIFOs and the access controller
   * - link close
     - ``rst_n`` and ``cfg_rst_n``
     - ``cfg_clk``
     - none
     - clears ``cfg_in_ready`` and ``cfg_out_valid``
   * - link, ``cfg_clk`` side
     - ``rst_n`` and ``cfg_rst_n``
     - ``cfg_clk``
     - 2 edges after link close
     - ``cfg_clk`` side of both FIFOs, request assembly

Each reset must be held low for at least 16 cycles of its own clock, with both clocks
running. The link adds two limits that tie the clocks together:

* ``cfg_rst_n`` must also be low for at least 9 ``clk`` cycles. The link's ``clk`` side resets
  only at the ninth ``clk`` edge after the fall. Once the ``cfg_clk`` side is out of its own
  reset, it reopens ``cfg_in_ready`` as soon as its synchronizer reads the ``clk`` side's reset
  as released, and its response FIFO reads the ``clk`` side's write pointer. The ``clk`` side
  must therefore have reset before ``cfg_rst_n`` rises. With ``clk`` at 10 ns and ``cfg_clk`` at
  2.5 ns, a ``cfg_rst_n`` of 17 ``cfg_clk`` cycles ends too early: ``cfg_in_ready`` rises before
  the ``clk`` side has reset, and an old response is offered.
* The ``clk`` period must be at least a quarter of the ``cfg_clk`` period. The port can take a
  beat up to the second ``cfg_clk`` edge after a reset falls, and the link's ``clk`` side,
  reset at the ninth ``clk`` edge after the fall, must not be in reset before that edge.

At the rated clocks 16 ``cfg_clk`` cycles are 34 ``clk`` cycles at 850 MHz and 40 at 1 GHz, so
the first rule covers the second, and the ``clk`` period is 0.47 or 0.40 of the ``cfg_clk``
period.

When ``rst_n`` is first sampled high by the synchronizer at the end of cycle 0, the
core reset is active up to cycle 9, the sweep runs in cycles 10 to 265, and normal operation
starts in cycle 266. Records on the pins in cycles 10 to 264 are discarded and counted in
``dropped``; records from cycle 265 on are processed.

A reset of one domain alone:

* ``rst_n`` alone clears every counter entry, histogram count, status counter and queued
  record and event, and resets the link on both sides. Requests and responses in flight on the
  link are lost, and the ``link_reset`` status bit is set.
* ``cfg_rst_n`` alone resets only the link, on both sides: requests and responses in flight
  are lost and ``link_reset`` is set. Counters, records and events are kept, and an access that
  the controller had started at a bank or the histogram completes there, but its response is
  discarded.

In both cases ``cfg_in_ready`` and ``cfg_out_valid`` fall at a ``cfg_clk`` edge, before the
logic behind them is reset, and rise again only after it is out of reset. No port accepts a
transfer while the logic behind it is in reset. During the sweep the link accepts requests,
and the controller serves them after the sweep.

Scan and clock gating
---------------------

Scan is full scan with 16 chains: chains 0 to 14 on ``clk`` and chain 15 on ``cfg_clk``. The
flops of ``pmu_reset_sync`` that have an asynchronous reset are not scanned. ``scan_en``
selects shift and enables every clock gate. ``test_mode`` makes each reset synchronizer pass
its pin straight through, so resets are controllable from the pins in test. During
``scan_en`` the SRAMs' chip enables are held off, so shift leaves the memories unchanged
and a functional reset always starts a clean sweep.

Clock gates (``pmu_clock_gate``, an ICG cell with a test enable) gate wide storage whose write
enable is early in the cycle: port FIFO storage, event FIFO storage, the asynchronous FIFOs'
storage and the status counters. The merge loop's entry registers are not gated, because the
gate's enable setup would shorten the loop.

Floorplan
=========

The outline follows from the synthesized area at 52% utilization with an aspect ratio of 2.5:1
and the long side south. The first estimate is about 6,900 um2 of standard cells (50,000 cells,
11,000 of them scan flops) and 12,640 um2 of macros, which gives a core of about 306 by
123 um.

The macros stand in two tiers flush with the north edge. Each bank column holds two
``fakeram_256x64`` (16.72 by 42 um) stacked, bank b below bank b+8, so a column is 84 um
tall. Columns are mirrored in pairs (``MY`` and ``R0``) so that their pins, which are all on
the macro's left edge, face a logic channel of about 30 um that holds the four bank engines
of that pair. Four such groups hold the 16 banks. A fifth group of two columns of
``fakeram7_256x32`` at the east end holds the histogram SRAMs. The strip below the macros,
about 38 um tall, holds the port front ends under their pins, the crossbar and its arbiters in
the middle of the record pins' span, the event queue and configuration unit at the east end
next to their pins, and the histogram logic.

Records enter in the south and meet the crossbar in the middle of the record pins' span. The
switched records then cross the strip through the transport registers and travel north up their
bank's channel. Events come back down the channels to the event queue at the east end. The
channels also leave room for the hold buffers that the SRAM inputs need. The area around the
event queue keeps spare room for later changes to the event arbiter.

Pin order
---------

Every wide interface sits on the south edge in the neighbour's bit order, from west to east:
``rec0_valid``, ``rec0_data[0]`` to ``rec0_data[39]``, and so on to ``rec7_data[39]``, then
``cfg_in_valid``, ``cfg_in_ready``, ``cfg_in_data[0..63]``, ``cfg_out_valid``,
``cfg_out_ready``, ``cfg_out_data[0..63]``, ``ev_valid``, ``ev_ready``, ``ev_data[0..31]``.
Clocks, resets and scan pins are on the west edge.

Power
=====

Rails are on M1 and M2. The grid straps are on M8 and M9, with via stacks down to the rails
and to the macros' M4 pins, so signals keep M1 to M7. Static IR drop must stay under 3% on each
rail at the workload's power, with 4 mW for each 256x64 macro and 2 mW for each 256x32.

RTL freeze
==========

The RTL is frozen at commit 90c9911. From then on an RTL change needs a reason from a report,
a review or a failing test, named in its commit message.

Verification
============

A cycle-accurate Python model (``model/pmu_model.py``) implements this document. It generates
the stimulus and the expected port traces of each test into ``tests/cases/``. The
self-checking SystemVerilog testbench reads them, drives the ports and compares. Event
transfers are compared cycle for cycle where the test has no configuration traffic or reset
during records, and in order elsewhere, because the crossing of the configuration link moves
by a cycle with the clocks' phase. Configuration responses are compared beat for beat in order.
