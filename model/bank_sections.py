"""Bank engine sections for a case of model/gen_cases.py: blocked entries, losses, drain order and merges."""

import random

import pmu_model as pm

SECTION_SEED = 131

# cycles allowed per request on the link, for placing the phases after a burst of requests
WRITE_CYCLES = 7
READ_CYCLES = 8


def armed_word(rng, critical=True):
    return pm.make_entry(pm.MASK32 - rng.randrange(100), rng.randrange(1 << 24), arm=True,
                         critical=critical and rng.random() < 0.4)


def port_of(bank):
    return bank % pm.NUM_PORTS


def pulse(case, cycles):
    """ev_ready high in the given cycles only, low around them."""
    high = sorted(set(cycles))
    for cycle in high:
        if cycle - 1 not in high:
            case.level("evready", cycle, 1)
        if cycle + 1 not in high:
            case.level("evready", cycle + 1, 0)


def expect_status(case, requests, status, text):
    def check(result):
        for request in requests:
            beat = result.responses[case.response_number(request)]
            assert beat >> 62 == status, "%s: response %d is %016x" % (text, case.response_number(request), beat)
    case.checks.append(check)


# Blocked rounds
#
# All banks at once. Each bank fills its event path, blocks its six entries in the order 0 to 5
# and loses records while every entry is blocked. Then six rounds of 16 one-cycle pulses of
# ev_ready each take one event from every bank, so every bank drains its oldest entry and a new
# armed record blocks in its place. Round r drains entry r while the five others wait, which
# shows the age order of every ordered pair of entries.

FILL_INDEX = 0xA0
BLOCK_INDEX = 0xA3
ROUND_INDEX = 0xA9
PLAIN_INDEX = 0xAF
LOSS_INDEX = 0xB0
LEAD_INDEX = 0x9F
PULSE_SPACING = 8


def blocked_rounds(case, start):
    """S1, S2 and S5 in every bank. Returns the first cycle after which the block is idle."""
    rng = random.Random(SECTION_SEED)
    entries = pm.COALESCE_ENTRIES
    banks = range(pm.NUM_BANKS)
    lead = pm.index_key(0, LEAD_INDEX)
    fills = [[pm.index_key(bank, FILL_INDEX + n) for n in range(3)] for bank in banks]
    blocks = [[pm.index_key(bank, BLOCK_INDEX + n) for n in range(entries)] for bank in banks]
    rounds = [[pm.index_key(bank, ROUND_INDEX + n) for n in range(entries)] for bank in banks]
    plain = [pm.index_key(bank, PLAIN_INDEX) for bank in banks]
    losses = [pm.index_key(bank, LOSS_INDEX) for bank in banks]

    # Preloads. No event is critical, so that the ECO revision also serves the pulses of a
    # round to every bank in turn.
    writes = 0
    for key in [lead] + [key for bank in banks for key in fills[bank] + blocks[bank] + rounds[bank]]:
        case.write(start, key, armed_word(rng, critical=False))
        writes += 1
    for key in plain + losses:
        case.write(start, key, pm.make_entry(rng.randrange(1 << 32), rng.randrange(1 << 24)))
        writes += 1

    # Bank 0 sends one event ahead of the others, which waits in the output register, so
    # that three events fill the FIFO and event slot of every bank.
    low = start + WRITE_CYCLES * writes + 200
    case.level("evready", low, 0)
    case.record(low + 20, 0, lead, 2047)

    # fill, then block entries 0 to 5 in order
    # Port P sends to banks P and P + 8, three cycles apart.
    cycle = low + 40
    for keys, spacing in ((fills, 6), (blocks, 6)):
        for number in range(len(keys[0])):
            for bank in banks:
                case.record(cycle + spacing * number + 3 * (bank // pm.NUM_PORTS), port_of(bank),
                            keys[bank][number], 2047)
        cycle += spacing * len(keys[0]) + 10

    # records for the blocked banks, removed at the FIFO heads
    loss_counts = [1 + (bank * 5) % 4 + bank // pm.NUM_PORTS for bank in banks]
    for bank in banks:
        for number in range(loss_counts[bank]):
            case.record(cycle + 20 + 4 * number + 2 * (bank // pm.NUM_PORTS), port_of(bank), losses[bank],
                        100 + number)
    expected_blocked = [loss_counts[port] + loss_counts[port + pm.NUM_PORTS] for port in range(pm.NUM_PORTS)]

    # every entry blocked: six BUSY reads and one OK read per bank
    when = cycle + 100
    busy = []
    ready = []
    for bank in banks:
        for key in blocks[bank]:
            busy.append(case.read(when, key))
        ready.append(case.read(when, plain[bank]))
    status = [case.status_read(when, pm.STATUS_BLOCKED + port) for port in range(pm.NUM_PORTS)]
    cycle = when + READ_CYCLES * (len(busy) + len(ready) + len(status)) + 200

    # six rounds of pulses, one event from every bank each
    middle = entries // 2
    for number in range(entries):
        pulse(case, [cycle + PULSE_SPACING * step for step in range(pm.NUM_BANKS)])
        cycle += PULSE_SPACING * pm.NUM_BANKS + 20
        for bank in banks:
            case.record(cycle + 3 * (bank // pm.NUM_PORTS), port_of(bank), rounds[bank][number], 2047)
        cycle += 30

        # Halfway, entries 0 to 2 hold the round keys and 3 to 5 the first keys. The first keys
        # of entries 0 to 2 have drained and read OK.
        if number == middle - 1:
            when = cycle + 70
            for bank in banks:
                for key in rounds[bank][:middle] + blocks[bank][middle:]:
                    busy.append(case.read(when, key))
                for key in blocks[bank][:middle]:
                    ready.append(case.read(when, key))
            cycle = when + READ_CYCLES * pm.NUM_BANKS * (entries + middle) + 200

    # release
    case.level("evready", cycle, 1)
    when = cycle + 300
    final_status = [case.status_read(when, pm.STATUS_BLOCKED + port) for port in range(pm.NUM_PORTS)]
    for key in losses:
        ready.append(case.read(when, key))
    idle = when + READ_CYCLES * (len(final_status) + len(losses)) + 200

    expect_status(case, busy, pm.RSP_BUSY, "blocked rounds, blocked entry")
    expect_status(case, ready, pm.RSP_OK, "blocked rounds, entry not blocked")

    def check(result):
        for requests in (status, final_status):
            counts = [result.responses[case.response_number(request)] & pm.MASK32 for request in requests]
            assert counts == expected_blocked, "blocked counts %s, expected %s" % (counts, expected_blocked)
    case.checks.append(check)

    case.note("Cycles %d to %d: ev_ready is low, every bank fills its event path and blocks entries 0 to 5"
              % (low, cycle - 1))
    case.note("in order. Records then sent to each bank are counted in blocked[P] (%s), and reads of the"
              % ", ".join(map(str, expected_blocked)))
    case.note("six blocked keys of every bank answer BUSY while a read of a plain key answers OK. Six rounds")
    case.note("of 16 one-cycle pulses of ev_ready then drain one entry of every bank each, the oldest, and a")
    case.note("new armed record blocks in its place, so round r drains entry r ahead of the five others.")
    case.note("After three rounds every blocked key is read again (BUSY) with the drained ones (OK).")
    return idle


# Entry scenes
#
# The banks take turns, so the event path is the bank's own. In a scene, ev_ready goes low,
# four armed records fill the output register, the bank's FIFO and its event slot, and more
# armed records block the lowest entries. Then one port sends a short run of records for a few
# plain indexes while single cycles of ev_ready let blocked entries drain. The runs were chosen
# with the model so that every entry number is open while another index arrives and its own
# index merges, takes a record in the cycle after its pick, and merges two ends between records
# without end for other entries.

# (blocked entries, tokens, cycles of ev_ready high from the first token)
# Tokens are one a cycle: "." idle, "A" to "E" a plain index, "a" index A with end set.
SCENES = (
    (2, "aBAaB.Eaa.BaaBEaa", (0, 2, 10, 20)),
    (3, "CaB.aAEBBC", (2, 3, 6)),
    (3, "aCaCaa", (4, 6, 7)),
    (1, "EaEa", ()),
)
SCENE_INDEX = 0xC0
RUN_INDEX = 0xE0
SCENE_CYCLES = 200


def scene_keys(bank):
    """Armed keys of every scene of a bank, four fills and then the blocks."""
    fresh = iter(range(SCENE_INDEX, RUN_INDEX))
    return [[pm.index_key(bank, next(fresh)) for _ in range(4 + blocked)] for blocked, _, _ in SCENES]


def entry_scenes(case, start):
    """S3, S4 and S6 in every bank. Returns the first cycle after which the block is idle."""
    rng = random.Random(SECTION_SEED + 1)
    banks = range(pm.NUM_BANKS)
    armed = [scene_keys(bank) for bank in banks]
    runs = [[pm.index_key(bank, RUN_INDEX + n) for n in range(5)] for bank in banks]

    writes = 0
    for bank in banks:
        for keys in armed[bank]:
            for key in keys:
                case.write(start, key, armed_word(rng))
                writes += 1
    first = start + WRITE_CYCLES * writes + 200

    cycle = first
    for bank in banks:
        port = port_of(bank)
        for number, (blocked, tokens, pulses) in enumerate(SCENES):
            keys = armed[bank][number]
            case.level("evready", cycle, 0)
            for step, key in enumerate(keys):
                offset = 5 + 6 * step if step < 4 else 39 + 6 * (step - 4)
                case.record(cycle + offset, port, key, 2047)
            run = cycle + 59 + 6 * blocked
            for step, token in enumerate(tokens):
                if token != ".":
                    key = runs[bank]["ABCDE".index(token.upper())]
                    end = token == "a"
                    case.record(run + step, port, key, 100 + step, end, 5 if end else 0)
            pulse(case, [run + offset for offset in pulses])
            case.level("evready", run + len(tokens) + 30, 1)
            cycle += SCENE_CYCLES

    when = cycle + 100
    reads = [case.read(when, key) for bank in banks for key in runs[bank]]
    expect_status(case, reads, pm.RSP_OK, "entry scenes")
    idle = when + READ_CYCLES * len(reads) + 200

    case.note("Cycles %d to %d: the banks take turns, %d cycles a scene, four scenes a bank. Each scene"
              % (first, cycle - 1, SCENE_CYCLES))
    case.note("fills the bank's event path behind ev_ready low, blocks its lowest entries and runs a few")
    case.note("plain indexes on one port between single cycles of ev_ready high, so that each entry 0 to 5")
    case.note("merges its own index after another index arrived, takes a record in the cycle after its")
    case.note("pick, and merges two ends between records without end. Every run key is read at the end.")
    return idle


def bank_sections(case, start):
    """Both sections in turn. Returns the first cycle after which the block is idle."""
    return entry_scenes(case, blocked_rounds(case, start))
