#!/usr/bin/env python3
"""Cycle-accurate model of Frangipani-PMU at its ports (clk domain, link by transaction)."""

import collections
import dataclasses
import math
import random
import sys

# sizes
NUM_PORTS = 8
NUM_BANKS = 16
BANK_DEPTH = 256
PORT_FIFO_DEPTH = 8
EVENT_FIFO_DEPTH = 2
COALESCE_ENTRIES = 6
SWEEP_CYCLES = 256
HIST_RAMS = 4
HIST_WAIT_CYCLES = 8
STATUS_REGISTERS = 19

# reset synchronizer
RESET_SYNC_FLOPS = 2
RESET_DELAY_FLOPS = 8

# field limits
MASK32 = (1 << 32) - 1
MASK24 = (1 << 24) - 1
MASK58 = (1 << 58) - 1
SUM_LIMIT = 1 << 16
ENDS_LIMIT = 15
ARM_BIT = 56
CRITICAL_BIT = 57

# opcodes and response status
OP_COUNTER_READ = 1
OP_COUNTER_WRITE = 2
OP_COUNTER_CLEAR = 3
OP_HIST_READ = 4
OP_HIST_CLEAR = 5
OP_STATUS_READ = 6
OP_STATUS_CLEAR = 7
RSP_OK = 0
RSP_BUSY = 1
RSP_ERROR = 2

# status register indexes
STATUS_DROPPED = 0
STATUS_BLOCKED = 8
STATUS_PROTOCOL_ERRORS = 16
STATUS_HIST_DROPS = 17
STATUS_FLAGS = 18

# Configuration bus between the controller and a bank or the histogram unit, in clk cycles.
# The access is pending at the bank BUS_DELAY cycles after the controller starts it, and the
# response is pushed RETURN_DELAY cycles after the bank or histogram finishes.
BUS_DELAY = 2
RETURN_DELAY = 2

# A counter read finishes in the cycle after its SRAM cycle (rd_out). The access stops
# holding the bank's ready flag after its SRAM cycle, not after rd_out.
READ_HOLDS_READY_FOR_RD_OUT = False

# The event queue pops a bank's FIFO at the end of cycle q and the bank's credit counter
# rises at the end of cycle q + CREDIT_RETURN_DELAY.
CREDIT_RETURN_DELAY = 1

# Revisions of the event queue's arbiter. While any FIFO entry holds the critical bit (event
# data bit 12), the ECO revision sends a critical event. It picks among the banks that hold one
# in round-robin order of critical_pointer and pops that bank's oldest critical event, which may
# be the second entry behind a normal head. Normal events go as in the base revision.
REVISIONS = ("base", "eco")
EVENT_CRITICAL_BIT = 12


@dataclasses.dataclass
class LinkTiming:
    """Estimates for the configuration link, in clk cycles.

    The link crosses into cfg_clk, so none of these is exact. latency runs from a request's
    last beat on cfg_in to the controller, and offset shifts every beat without changing
    the link's throughput. The cases are built so that no expected value moves when offset
    changes by 30 cycles either way."""

    latency: int = 12
    offset: int = 0
    beat_period: float = 2.5 / 1.176
    response_latency: int = 8
    close_delay: int = 5
    reopen_delay: int = 3
    request_capacity: int = 4
    response_capacity: int = 4
    jitter: int = 0
    seed: int = 0


# key map

def key_bank(key):
    victim = key & 0xF
    blocker = (key >> 4) & 0xF
    class_id = (key >> 8) & 0xF
    rotated = ((victim & 0x3) << 2) | (victim >> 2)
    return blocker ^ rotated ^ class_id


def key_index(key):
    return ((key & 0xF) << 4) | ((key >> 8) & 0xF)


def index_key(bank, index):
    victim = index >> 4
    class_id = index & 0xF
    rotated = ((victim & 0x3) << 2) | (victim >> 2)
    blocker = bank ^ rotated ^ class_id
    return (class_id << 8) | (blocker << 4) | victim


def make_key(victim, blocker, class_id):
    return (class_id << 8) | (blocker << 4) | victim


def make_record(key, stall, end=False, duration=0):
    return (duration << 24) | (int(bool(end)) << 23) | (stall << 12) | key


def hist_bin(duration):
    if duration < 2:
        return 0
    return min(15, duration.bit_length() - 1)


def make_entry(stall=0, episodes=0, arm=False, critical=False):
    return (stall & MASK32) | ((episodes & MASK24) << 32) | (int(arm) << ARM_BIT) | (int(critical) << CRITICAL_BIT)


def apply_update(word, stall_sum, ends):
    """Read-modify-write of one counter entry. Returns (new word, event raised)."""
    stall = word & MASK32
    episodes = (word >> 32) & MASK24
    arm = (word >> ARM_BIT) & 1
    critical = (word >> CRITICAL_BIT) & 1
    total = stall + stall_sum
    event = total > MASK32 and arm == 1
    if event:
        arm = 0
    new = (total & MASK32) | (((episodes + ends) & MASK24) << 32) | (arm << ARM_BIT) | (critical << CRITICAL_BIT)
    return new, event


def event_data(key, word):
    critical = (word >> CRITICAL_BIT) & 1
    episodes = (word >> 32) & MASK24
    return key | (critical << 12) | ((episodes & 0x7FFFF) << 13)


def is_critical(event):
    return bool(event >> EVENT_CRITICAL_BIT & 1)


def saturate_increment(value):
    return min(value + 1, MASK32)


def first_from(requests, pointer):
    """Round-robin choice: the first true entry in the order pointer, pointer + 1, ... (modulo length)."""
    for offset in range(len(requests)):
        number = (pointer + offset) % len(requests)
        if requests[number]:
            return number
    return None


# requests and responses

def request_header(opcode, tag, address):
    return ((opcode & 0xF) << 60) | ((tag & 0xF) << 56) | (address & 0xFFF)


def response_beat(status, tag, data=0):
    return ((status & 0x3) << 62) | ((tag & 0xF) << 58) | (data & MASK58)


class Access:
    """A configuration access in flight at a bank or at the histogram unit."""

    def __init__(self, opcode, address, value, arrive):
        self.opcode = opcode
        self.address = address
        self.value = value
        self.arrive = arrive
        self.done_cycle = None
        self.status = RSP_OK
        self.data = 0
        self.ready_hold_until = None


class Bank:
    def __init__(self, number, entries):
        self.number = number
        self.size = entries
        self.sram = [0] * BANK_DEPTH
        self.reset()

    def reset(self):
        n = self.size
        self.valid = [False] * n
        self.open = [False] * n
        self.blocked = [False] * n
        self.index = [0] * n
        self.sum = [0] * n
        self.ends = [0] * n
        self.age = []
        self.switch = None
        self.transport = None
        self.ready = False
        self.blocked_flag = False
        self.drain = None
        self.slot = None
        self.credit = EVENT_FIFO_DEPTH
        self.access = None
        self.pointer = 0
        self.merges = [0] * n
        self.max_merges = 0
        self.overflow_closes = 0

    def sweep(self):
        self.sram = [0] * BANK_DEPTH

    def free_entries(self):
        return self.size - len(self.age)

    def merge(self, index, stall, end):
        """Merge one arrival into the coalescing entries. Returns the entry that took it."""
        hit = None
        for number in range(self.size):
            if self.valid[number] and self.open[number] and self.index[number] == index:
                hit = number
                break
        if hit is not None and self.sum[hit] + stall < SUM_LIMIT and not (self.ends[hit] == ENDS_LIMIT and end):
            self.sum[hit] += stall
            self.ends[hit] += int(end)
            self.merges[hit] += 1
            self.max_merges = max(self.max_merges, self.merges[hit])
            return hit
        if hit is not None:
            self.open[hit] = False
            self.overflow_closes += 1
        number = self.valid.index(False)
        self.valid[number] = True
        self.open[number] = True
        self.blocked[number] = False
        self.index[number] = index
        self.sum[number] = stall
        self.ends[number] = int(end)
        self.merges[number] = 1
        self.max_merges = max(self.max_merges, 1)
        self.age.append(number)
        return number

    def pending_access(self, cycle):
        access = self.access
        if access is None or access.arrive > cycle or access.done_cycle is not None:
            return None
        return access

    def holds_ready(self, cycle):
        access = self.access
        if access is None or access.arrive > cycle:
            return False
        if access.done_cycle is None:
            return True
        return access.ready_hold_until is not None and cycle <= access.ready_hold_until

    def step(self, cycle, sweep, sweep_next):
        """One clk cycle. Returns the event sent to the event queue, or None."""
        free = self.free_entries()
        all_blocked = free == 0 and all(self.blocked)
        transport = self.transport
        slot_full = self.slot is not None
        sending = slot_full and self.credit > 0
        access = self.pending_access(cycle)

        # drain write, applied to the entries after the merge
        sram_busy = sweep
        drained = None
        write = None
        new_event = None
        if self.drain is not None:
            sram_busy = True
            drained = self.drain
            index = self.index[drained]
            word, event = apply_update(self.sram[index], self.sum[drained], self.ends[drained])
            if not (event and slot_full and not sending):
                write = (index, word)
                if event:
                    new_event = event_data(index_key(self.number, index), word)

        # configuration access
        access_takes = False
        if access is not None:
            index = access.address
            matching = [n for n in range(self.size) if self.valid[n] and self.index[n] == index]
            if slot_full and any(self.blocked[n] for n in matching):
                access.status = RSP_BUSY
                access.done_cycle = cycle
            elif (not sram_busy and self.switch is None and transport is None and not self.ready
                  and not matching):
                access_takes = True

        # drain pick, oldest eligible entry
        pick = None
        if not sram_busy and not access_takes:
            for number in self.age:
                if self.blocked[number] and slot_full:
                    continue
                if access is not None and self.index[number] != access.address:
                    continue
                pick = number
                break

        # merge
        if transport is not None:
            index, stall, end = transport
            self.merge(index, stall, end)

        # end of cycle: drain result
        if drained is not None:
            if write is None:
                self.blocked[drained] = True
            else:
                self.sram[write[0]] = write[1]
                self.valid[drained] = False
                self.open[drained] = False
                self.blocked[drained] = False
                self.age.remove(drained)

        # end of cycle: access SRAM cycle
        if access_takes:
            index = access.address
            if access.opcode == OP_COUNTER_READ:
                access.data = self.sram[index] & MASK58
                access.done_cycle = cycle + 1
                if READ_HOLDS_READY_FOR_RD_OUT:
                    access.ready_hold_until = cycle + 1
            else:
                self.sram[index] = access.value & MASK58
                access.done_cycle = cycle

        # end of cycle: pick closes its entry
        if pick is not None:
            self.open[pick] = False
        self.drain = pick

        # event slot
        sent = None
        if sending:
            sent = self.slot
            self.credit -= 1
            self.slot = None
        if new_event is not None:
            self.slot = new_event

        # flags for the next cycle
        needed = int(transport is not None) + int(self.switch is not None) + int(self.ready) + 1
        self.ready = free >= needed and not self.holds_ready(cycle + 1) and not sweep_next
        self.blocked_flag = all_blocked and slot_full
        self.transport = self.switch
        self.switch = None
        return sent

    def settle(self, cycle):
        """Clear a finished access once the controller has seen it."""
        access = self.access
        if access is not None and access.done_cycle is not None and access.done_cycle <= cycle:
            if access.ready_hold_until is None or access.ready_hold_until <= cycle:
                self.access = None


class Histogram:
    def __init__(self):
        self.sram = [[0] * BANK_DEPTH for _ in range(HIST_RAMS)]
        self.reset()

    def reset(self):
        self.lanes = [None, None]
        self.writes_now = []
        self.writes_next = []
        self.phase = 0
        self.access = None
        self.max_wait = 0

    def sweep(self):
        self.sram = [[0] * BANK_DEPTH for _ in range(HIST_RAMS)]

    def step(self, cycle, candidates):
        """One clk cycle. candidates are the end records (victim, duration) in port order.
        Returns (protocol error, displaced ends)."""
        parity = self.phase & 1
        displaced = [False, False]
        dropped = 0

        # configuration access
        access = self.access
        if access is not None and access.arrive <= cycle and access.done_cycle is None:
            waited = cycle - access.arrive
            for ram in sorted(access.needed):
                if ram & 1 != parity:
                    continue
                lane = ram >> 1
                if self.lanes[lane] is not None and waited < HIST_WAIT_CYCLES:
                    continue
                if self.lanes[lane] is not None:
                    displaced[lane] = True
                    dropped += 1
                access.needed.discard(ram)
                if access.opcode == OP_HIST_READ:
                    access.data = (access.data + self.sram[ram][access.address]) & MASK32
                else:
                    self.writes_next.append((ram, access.address, 0))
            if not access.needed:
                access.done_cycle = cycle + 1
                self.max_wait = max(self.max_wait, cycle + 1 - access.arrive)

        # lane reads
        for lane in range(2):
            address = self.lanes[lane]
            if address is None or displaced[lane]:
                continue
            ram = 2 * lane + parity
            self.writes_next.append((ram, address, (self.sram[ram][address] + 1) & MASK32))

        # lane assignment
        error = len(candidates) >= 3
        lanes = [None, None]
        if len(candidates) >= 2:
            lanes[0] = candidates[0]
            lanes[1] = candidates[1]
        elif len(candidates) == 1:
            lanes[self.phase >> 1] = candidates[0]

        # end of cycle
        for ram, address, value in self.writes_now:
            self.sram[ram][address] = value
        self.writes_now = self.writes_next
        self.writes_next = []
        self.lanes = [None if c is None else (c[0] << 4) | hist_bin(c[1]) for c in lanes]
        self.phase = (self.phase + 1) & 3
        return error, dropped


class ResetSync:
    """Two-flop synchronizer with asynchronous assertion and a delay line of plain flops."""

    def __init__(self, delay):
        self.sync = [0] * RESET_SYNC_FLOPS
        self.delay = [0] * delay

    def active(self, pin):
        if not pin:
            self.sync = [0] * len(self.sync)
        return not self.delay[-1]

    def clock(self, pin):
        self.delay = [self.sync[-1]] + self.delay[:-1]
        self.sync = [int(pin)] + self.sync[:-1]


class Request:
    def __init__(self, opcode, tag, address, data=0):
        self.opcode = opcode
        self.tag = tag
        self.address = address
        self.data = data
        self.arrive = None
        self.accepted = None
        self.started = None
        self.access = None
        self.lost = False


class Stimulus:
    """Port activity per clk cycle, as in the case files."""

    def __init__(self):
        self.records = {}
        self.levels = {"evready": [], "rst": [], "cfgrst": [], "outready": []}
        self.beats = []
        self.end = None

    def record(self, cycle, port, data):
        row = self.records.setdefault(cycle, [None] * NUM_PORTS)
        if row[port] is not None:
            raise ValueError("two records on port %d in cycle %d" % (port, cycle))
        row[port] = data

    def level(self, name, cycle, value):
        self.levels[name].append((cycle, int(value)))

    def beat(self, cycle, value):
        self.beats.append((cycle, value))

    def request(self, cycle, opcode, tag, address, data=None):
        self.beat(cycle, request_header(opcode, tag, address))
        if opcode == OP_COUNTER_WRITE:
            self.beat(cycle, data & ((1 << 64) - 1))

    def finish(self, cycle):
        self.end = cycle

    def level_at(self, name, default):
        """Per-cycle values of one level input."""
        values = [default] * (self.end + 1)
        for cycle, value in sorted(self.levels[name], key=lambda item: item[0]):
            for c in range(cycle, self.end + 1):
                values[c] = value
        return values

    def lines(self):
        items = []
        for name, changes in self.levels.items():
            for cycle, value in changes:
                items.append((cycle, 0, "%d %s %d" % (cycle, name, value)))
        for cycle, row in self.records.items():
            mask = sum(1 << p for p in range(NUM_PORTS) if row[p] is not None)
            fields = " ".join("%010x" % (row[p] or 0) for p in range(NUM_PORTS))
            items.append((cycle, 1, "%d rec %02x %s" % (cycle, mask, fields)))
        for order, (cycle, value) in enumerate(self.beats):
            items.append((cycle, 2 + order * 1e-9, "%d cfg %016x" % (cycle, value)))
        items.append((self.end, 3, "%d end" % self.end))
        items.sort(key=lambda item: (item[0], item[1]))
        return [text for _, _, text in items]

    @classmethod
    def parse(cls, text):
        stimulus = cls()
        for line in text.splitlines():
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            fields = line.split()
            cycle = int(fields[0])
            kind = fields[1]
            if kind == "rec":
                mask = int(fields[2], 16)
                for port in range(NUM_PORTS):
                    if mask >> port & 1:
                        stimulus.record(cycle, port, int(fields[3 + port], 16))
            elif kind in stimulus.levels:
                stimulus.level(kind, cycle, int(fields[2]))
            elif kind == "cfg":
                stimulus.beat(cycle, int(fields[2], 16))
            elif kind == "end":
                stimulus.end = cycle
            else:
                raise ValueError("unknown line: " + line)
        return stimulus


class ConfigLink:
    """Link, request and response FIFOs and access controller, modelled per request."""

    def __init__(self, beats, timing):
        self.timing = timing
        self.random = random.Random(timing.seed)
        self.beats = sorted(beats, key=lambda beat: beat[0])
        self.next_beat = 0
        self.last_accept = -1e9
        self.hold_until = 0.0
        self.partial = None
        self.queue = collections.deque()
        self.current = None
        self.current_access = None
        self.free_from = 0
        self.responses = collections.deque()
        self.last_delivery = -1e9
        self.delivered = []
        self.delivered_cycles = []
        self.is_open = False
        self.open_from = None
        self.close_at = None
        self.pins_were_high = False
        self.lost = []
        self.served = []

    def link_pins(self, cycle, pins_high, clk_side_reset):
        """Close on a falling reset pin, reopen once the clk side is out of reset."""
        if not pins_high and self.pins_were_high:
            self.close_at = cycle + self.timing.close_delay
        self.pins_were_high = pins_high
        if self.close_at is not None:
            if cycle >= self.close_at:
                self.close(cycle)
                self.close_at = None
            return
        if pins_high and not clk_side_reset:
            if self.open_from is None:
                self.open_from = cycle + self.timing.reopen_delay
            if cycle >= self.open_from:
                self.is_open = True
        elif self.is_open:
            self.close(cycle)

    def close(self, cycle):
        self.is_open = False
        self.open_from = None
        for request in list(self.queue):
            self.lose(request)
        self.queue.clear()
        if self.partial is not None:
            self.lose(self.partial)
            self.partial = None
        for request, _, _ in self.responses:
            self.lose(request)
        self.responses.clear()
        if self.current is not None:
            self.lose(self.current)
            self.current = None
            self.current_access = None
        self.free_from = cycle

    def lose(self, request):
        request.lost = True
        self.lost.append(request)

    def accept_beats(self, cycle):
        timing = self.timing
        while self.is_open and self.next_beat < len(self.beats):
            beat_cycle, value = self.beats[self.next_beat]
            completes = self.partial is not None or value >> 60 != OP_COUNTER_WRITE
            if completes and len(self.queue) >= timing.request_capacity:
                self.hold_until = cycle + 1.0
                break
            when = max(float(beat_cycle + timing.offset), self.last_accept + timing.beat_period,
                       self.hold_until, float(self.open_from))
            if when >= cycle + 1:
                break
            self.last_accept = when
            self.next_beat += 1
            if self.partial is not None:
                request = self.partial
                request.data = value
                self.partial = None
            else:
                request = Request(value >> 60, (value >> 56) & 0xF, value & 0xFFF)
                if request.opcode == OP_COUNTER_WRITE:
                    self.partial = request
                    continue
            jitter = self.random.randint(0, timing.jitter) if timing.jitter else 0
            request.accepted = when
            request.arrive = int(math.ceil(when + timing.latency)) + jitter
            self.queue.append(request)

    def can_start(self, cycle):
        if self.current is not None or not self.queue or cycle < self.free_from:
            return False
        if len(self.responses) >= self.timing.response_capacity:
            return False
        return self.queue[0].arrive <= cycle

    def push_response(self, cycle, request, status, data):
        self.responses.append((request, cycle, response_beat(status, request.tag, data)))
        self.served.append(request)

    def deliver(self, cycle, out_ready):
        while out_ready and self.is_open and self.responses:
            request, pushed, beat = self.responses[0]
            when = max(float(pushed + self.timing.response_latency), self.last_delivery + self.timing.beat_period)
            if when >= cycle + 1:
                break
            self.last_delivery = when
            self.responses.popleft()
            self.delivered.append(beat)
            self.delivered_cycles.append(when)


class Result:
    def __init__(self):
        self.events = []
        self.responses = []
        self.lost_requests = []
        self.stats = {}


class PmuModel:
    def __init__(self, entries=COALESCE_ENTRIES, timing=None, revision="base"):
        if revision not in REVISIONS:
            raise ValueError("unknown revision %s" % revision)
        self.revision = revision
        self.entries = entries
        self.timing = timing or LinkTiming()
        self.banks = [Bank(b, entries) for b in range(NUM_BANKS)]
        self.histogram = Histogram()
        self.core_sync = ResetSync(RESET_DELAY_FLOPS)
        self.link_sync = ResetSync(RESET_DELAY_FLOPS)
        self.status = [0] * STATUS_REGISTERS
        self.reset_core()

    def reset_core(self):
        for bank in self.banks:
            bank.reset()
        self.histogram.reset()
        self.inputs = [None] * NUM_PORTS
        self.fifos = [collections.deque() for _ in range(NUM_PORTS)]
        self.event_fifos = [collections.deque() for _ in range(NUM_BANKS)]
        self.event_out = None
        self.event_pointer = 0
        self.critical_pointer = 0
        self.credit_returns = []
        self.status = [0] * STATUS_REGISTERS
        self.sweep_count = None
        self.in_reset = True

    def run(self, stimulus, trace=None):
        result = Result()
        end = stimulus.end
        ev_ready = stimulus.level_at("evready", 1)
        rst = stimulus.level_at("rst", 0)
        cfgrst = stimulus.level_at("cfgrst", 0)
        out_ready = stimulus.level_at("outready", 1)
        link = ConfigLink(stimulus.beats, self.timing)
        self.link = link
        self.stats = collections.Counter()
        self.reset_cycles = []

        for cycle in range(end + 1):
            core_reset = self.core_sync.active(rst[cycle])
            link_reset = self.link_sync.active(rst[cycle] and cfgrst[cycle])
            link.link_pins(cycle, bool(rst[cycle] and cfgrst[cycle]), link_reset)

            if core_reset:
                if not self.in_reset:
                    self.reset_cycles.append(cycle)
                    if self.event_out is not None:
                        self.stats["event_pending_at_reset"] += 1
                self.reset_core()
                if link_reset:
                    self.status[STATUS_FLAGS] = 1
                self.abandon_access(link)
            else:
                if self.in_reset:
                    self.in_reset = False
                    self.sweep_count = 0
                    for bank in self.banks:
                        bank.sweep()
                    self.histogram.sweep()
                if link_reset:
                    self.status[STATUS_FLAGS] = 1
                self.cycle(cycle, ev_ready[cycle], link, link_reset, result)

            link.accept_beats(cycle)
            link.deliver(cycle, out_ready[cycle])

            # input registers load from the pins
            row = stimulus.records.get(cycle)
            if core_reset or row is None:
                self.inputs = [None] * NUM_PORTS
            else:
                self.inputs = list(row)
            self.core_sync.clock(rst[cycle])
            self.link_sync.clock(rst[cycle] and cfgrst[cycle])
            if trace is not None:
                trace(cycle, self)

        result.responses = link.delivered
        result.response_cycles = link.delivered_cycles
        result.lost_requests = link.lost
        result.stats = dict(self.stats)
        result.stats["max_merges"] = max(bank.max_merges for bank in self.banks)
        result.stats["overflow_closes"] = sum(bank.overflow_closes for bank in self.banks)
        result.stats["hist_max_wait"] = self.histogram.max_wait
        result.unserved = len(link.queue) + len(link.responses) + (link.next_beat < len(link.beats))
        result.status = list(self.status)
        result.model = self
        return result

    def abandon_access(self, link):
        if link.current is not None and link.current_access is not None:
            link.lose(link.current)
            link.current = None
            link.current_access = None

    def cycle(self, cycle, ev_ready, link, link_reset, result):
        sweep = self.sweep_count < SWEEP_CYCLES
        sweep_next = self.sweep_count + 1 < SWEEP_CYCLES
        increments = [0] * STATUS_REGISTERS
        clear = None

        # access controller
        if link_reset:
            if link.current is not None and link.current_access is None:
                link.current = None
        else:
            clear = self.controller(cycle, link, sweep)

        # event queue
        if self.event_out is not None and ev_ready:
            result.events.append((cycle, self.event_out))
            self.event_out = None
            can_load = True
        else:
            can_load = self.event_out is None
        popped = []
        if can_load:
            bank_number = self.pick_event()
            if bank_number is not None:
                self.event_out = self.pop_event(bank_number)
                popped.append(bank_number)

        # crossbar on the ready and blocked flags of this cycle
        heads = [fifo[0] if fifo else None for fifo in self.fifos]
        grants = [None] * NUM_BANKS
        pops = [False] * NUM_PORTS
        for bank in self.banks:
            requesters = [p for p in range(NUM_PORTS) if heads[p] is not None and heads[p][0] == bank.number]
            if not requesters:
                continue
            if bank.blocked_flag:
                for port in requesters:
                    pops[port] = True
                    increments[STATUS_BLOCKED + port] += 1
                continue
            if bank.ready:
                for offset in range(NUM_PORTS):
                    port = (bank.pointer + offset) % NUM_PORTS
                    if port in requesters:
                        pops[port] = True
                        grants[bank.number] = heads[port][1:]
                        bank.pointer = (port + 1) % NUM_PORTS
                        break
            else:
                self.stats["held_port_cycles"] += len(requesters)

        # banks
        for bank in self.banks:
            sent = bank.step(cycle, sweep, sweep_next)
            if sent is not None:
                self.event_fifos[bank.number].append(sent)
                assert len(self.event_fifos[bank.number]) <= EVENT_FIFO_DEPTH
            bank.switch = grants[bank.number]
            if bank.access is not None and bank.access.done_cycle is not None:
                self.finish_counter_access(cycle, bank, link)

        # credits return one cycle after the pop
        due = [b for b, at in self.credit_returns if at == cycle]
        self.credit_returns = [(b, at) for b, at in self.credit_returns if at != cycle]
        for bank_number in due:
            self.banks[bank_number].credit += 1
        for bank_number in popped:
            self.credit_returns.append((bank_number, cycle + CREDIT_RETURN_DELAY))

        # port input registers and FIFOs
        candidates = []
        for port in range(NUM_PORTS):
            data = self.inputs[port]
            fifo = self.fifos[port]
            count = len(fifo)
            if pops[port]:
                fifo.popleft()
            if data is None:
                continue
            if sweep:
                increments[STATUS_DROPPED + port] += 1
                continue
            if data >> 23 & 1:
                candidates.append((data & 0xF, data >> 24 & 0xFFFF))
            if count >= PORT_FIFO_DEPTH:
                increments[STATUS_DROPPED + port] += 1
                self.stats["fifo_drops"] += 1
                continue
            key = data & 0xFFF
            fifo.append((key_bank(key), key_index(key), data >> 12 & 0x7FF, data >> 23 & 1))

        # histogram
        if sweep:
            candidates = []
        error, displaced = self.histogram.step(cycle, candidates)
        if error:
            increments[STATUS_PROTOCOL_ERRORS] += 1
        increments[STATUS_HIST_DROPS] += displaced
        access = self.histogram.access
        if access is not None and access.done_cycle is not None and access.done_cycle <= cycle:
            self.finish_hist_access(cycle, link)

        # status counters
        for number, count in enumerate(increments):
            for _ in range(count):
                self.status[number] = saturate_increment(self.status[number])
        if clear is not None:
            self.status[clear] = 0

        for bank in self.banks:
            bank.settle(cycle)
        self.sweep_count += 1

    def pick_event(self):
        """Bank whose event loads the output register, or None. Moves the pointer that served it."""
        if self.revision == "eco":
            critical = [any(is_critical(event) for event in fifo) for fifo in self.event_fifos]
            bank_number = first_from(critical, self.critical_pointer)
            if bank_number is not None:
                self.critical_pointer = (bank_number + 1) % NUM_BANKS
                return bank_number
        bank_number = first_from([bool(fifo) for fifo in self.event_fifos], self.event_pointer)
        if bank_number is not None:
            self.event_pointer = (bank_number + 1) % NUM_BANKS
        return bank_number

    def pop_event(self, bank_number):
        """Take the picked bank's event from its FIFO: the head, or in the ECO revision its oldest
        critical event."""
        fifo = self.event_fifos[bank_number]
        position = 0
        if self.revision == "eco":
            position = next((number for number, event in enumerate(fifo) if is_critical(event)), 0)
        event = fifo[position]
        del fifo[position]
        return event

    def controller(self, cycle, link, sweep):
        """Start the next request. Returns the status register cleared this cycle, if any."""
        if sweep or not link.can_start(cycle):
            return None
        request = link.queue.popleft()
        request.started = cycle
        opcode = request.opcode
        if opcode in (OP_COUNTER_READ, OP_COUNTER_WRITE, OP_COUNTER_CLEAR):
            bank = self.banks[key_bank(request.address)]
            value = request.data if opcode == OP_COUNTER_WRITE else 0
            assert bank.access is None, "two accesses at bank %d" % bank.number
            bank.access = Access(opcode, key_index(request.address), value, cycle + BUS_DELAY)
            request.access = bank.access
            link.current = request
            link.current_access = bank.access
            return None
        if opcode in (OP_HIST_READ, OP_HIST_CLEAR):
            access = Access(opcode, request.address & 0xFF, 0, cycle + BUS_DELAY)
            access.needed = set(range(HIST_RAMS))
            self.histogram.access = access
            request.access = access
            link.current = request
            link.current_access = access
            return None
        if opcode in (OP_STATUS_READ, OP_STATUS_CLEAR):
            index = request.address & 0x1F
            if index >= STATUS_REGISTERS:
                link.push_response(cycle + 1, request, RSP_ERROR, 0)
                link.free_from = cycle + 1
                return None
            if opcode == OP_STATUS_READ:
                link.push_response(cycle + 1, request, RSP_OK, self.status[index])
                link.free_from = cycle + 1
                return None
            link.push_response(cycle + 1, request, RSP_OK, 0)
            link.free_from = cycle + 1
            return index
        link.push_response(cycle + 1, request, RSP_ERROR, 0)
        link.free_from = cycle + 1
        return None

    def finish_counter_access(self, cycle, bank, link):
        access = bank.access
        if getattr(access, "reported", False) or access.done_cycle > cycle:
            return
        access.reported = True
        self.stats["bank_access_cycles"] += access.done_cycle - access.arrive + 1
        if link.current_access is access:
            request = link.current
            data = access.data if access.status == RSP_OK and access.opcode == OP_COUNTER_READ else 0
            pushed = access.done_cycle + RETURN_DELAY
            link.push_response(pushed, request, access.status, data)
            link.free_from = pushed
            link.current = None
            link.current_access = None

    def finish_hist_access(self, cycle, link):
        access = self.histogram.access
        self.histogram.access = None
        if link.current_access is access:
            request = link.current
            data = access.data if access.opcode == OP_HIST_READ else 0
            pushed = access.done_cycle + RETURN_DELAY
            link.push_response(pushed, request, RSP_OK, data)
            link.free_from = pushed
            link.current = None
            link.current_access = None


def main(argv):
    revision = "base"
    if len(argv) == 4 and argv[1] == "--revision" and argv[2] in REVISIONS:
        revision = argv[2]
        argv = argv[:1] + argv[3:]
    if len(argv) != 2:
        print("usage: pmu_model.py [--revision base|eco] CASE.stim", file=sys.stderr)
        return 2
    with open(argv[1]) as handle:
        stimulus = Stimulus.parse(handle.read())
    result = PmuModel(revision=revision).run(stimulus)
    for cycle, data in result.events:
        print("ev %d %08x" % (cycle, data))
    for beat in result.responses:
        print("rsp %016x" % beat)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
