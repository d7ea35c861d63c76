============
ECO revision
============

The ECO revision serves critical events first at the event queue (see *Frangipani-PMU
specification*, section "Event queue"). Bit 12 of the event data is the critical bit. A bank
is in the critical group when any valid entry of its 2-deep FIFO has the bit set, be it the
head or the second entry. When the output register can load and some bank is in the critical
group, the queue picks the first such bank in round-robin order from a second 4-bit pointer,
``critical_pointer``, which resets to 0. It pops that bank's head, which may be a normal
event queued ahead of the critical one, and only ``critical_pointer`` moves. Otherwise the
queue picks as the base revision does and moves ``pointer``. The change is confined to the
arbiter in ``pmu_event_queue``. It adds the four flops of ``critical_pointer`` and keeps
every register of the base under its own name, so the registers still match those of the
routed design.

The base RTL in ``rtl/`` is never edited. ``make eco-rtl`` copies ``rtl/`` to
``$(BUILD_DIR)/eco/rtl``, fresh each time, and applies every patch in ``eco/`` there
without fuzz. A hunk that fails, lands at an offset or was already applied stops the
target, because the ECO is only valid on top of the base that was routed.

``eco/design.json`` is ``design.json`` with its file list pointing into ``build/eco/rtl``,
so it assumes the default ``BUILD_DIR=build`` and needs ``make eco-rtl`` to have run first.
Its other entries are copied from ``design.json``.
