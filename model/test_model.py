"""Unit tests of the reference model."""

import collections
import os
import re

import pytest

import pmu_model as pm

PACKAGE = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "rtl", "pmu_pkg.sv")


def powered_up():
    stimulus = pm.Stimulus()
    stimulus.level("rst", 0, 0)
    stimulus.level("cfgrst", 0, 0)
    stimulus.level("rst", 20, 1)
    stimulus.level("cfgrst", 20, 1)
    return stimulus


# key map

def test_key_map_is_a_bijection():
    places = {(pm.key_bank(key), pm.key_index(key)) for key in range(4096)}
    assert len(places) == 4096
    for key in range(4096):
        assert pm.index_key(pm.key_bank(key), pm.key_index(key)) == key


def test_bank_and_index_of_one_key():
    key = pm.make_key(victim=0b0110, blocker=0b1010, class_id=0b0011)
    assert pm.key_bank(key) == 0b1010 ^ 0b1001 ^ 0b0011
    assert pm.key_index(key) == 0x63


def test_four_masters_spread_over_twelve_banks():
    keys = [pm.make_key(v, b, 0) for v in range(4) for b in range(4) if v != b]
    assert len({pm.key_bank(key) for key in keys}) == 12
    plain = {(key & 0xF) ^ (key >> 4 & 0xF) for key in keys}
    assert plain == {1, 2, 3}


# histogram bins

@pytest.mark.parametrize("duration, expected", [
    (0, 0), (1, 0), (2, 1), (3, 1), (4, 2), (7, 2), (8, 3),
    (16383, 13), (16384, 14), (32767, 14), (32768, 15), (65535, 15),
])
def test_log2_bins(duration, expected):
    assert pm.hist_bin(duration) == expected


# counter update

def test_carry_at_exactly_two_to_the_32_raises_the_event():
    word, event = pm.apply_update(pm.make_entry(pm.MASK32 - 9, 5, arm=True), 10, 1)
    assert event
    assert word == pm.make_entry(0, 6, arm=False)


def test_no_carry_no_event():
    word, event = pm.apply_update(pm.make_entry(pm.MASK32 - 9, 5, arm=True), 9, 0)
    assert not event
    assert word == pm.make_entry(pm.MASK32, 5, arm=True)


def test_wrap_without_arm_is_silent_and_keeps_critical():
    word, event = pm.apply_update(pm.make_entry(pm.MASK32, pm.MASK24, critical=True), 65535, 15)
    assert not event
    assert word == pm.make_entry(65534, 14, critical=True)


# merge rules

def test_merge_adds_into_the_open_entry():
    bank = pm.Bank(0, pm.COALESCE_ENTRIES)
    first = bank.merge(7, 100, True)
    second = bank.merge(7, 200, False)
    assert first == second == 0
    assert (bank.sum[0], bank.ends[0]) == (300, 1)


def test_merge_up_to_65535_then_close_on_overflow():
    bank = pm.Bank(0, pm.COALESCE_ENTRIES)
    bank.merge(7, 65000, False)
    assert bank.merge(7, 535, False) == 0
    assert bank.sum[0] == 65535
    assert bank.merge(7, 1, False) == 1
    assert not bank.open[0] and bank.open[1]
    assert (bank.sum[1], bank.ends[1]) == (1, 0)
    assert bank.merge(7, 3, False) == 1
    assert bank.sum[0] == 65535 and bank.sum[1] == 4
    assert bank.age == [0, 1]


def test_fifteen_ends_then_close_on_the_sixteenth():
    bank = pm.Bank(0, pm.COALESCE_ENTRIES)
    for _ in range(15):
        bank.merge(3, 1, True)
    assert bank.ends[0] == 15
    assert bank.merge(3, 1, False) == 0
    assert bank.merge(3, 1, True) == 1
    assert bank.ends[0] == 15 and bank.ends[1] == 1
    assert [bank.open[n] for n in (0, 1)] == [False, True]


def test_new_entry_takes_the_lowest_free_one():
    bank = pm.Bank(0, pm.COALESCE_ENTRIES)
    for index in range(4):
        bank.merge(index, 1, False)
    bank.valid[1] = False
    bank.open[1] = False
    bank.age.remove(1)
    assert bank.merge(9, 1, False) == 1
    assert bank.age == [0, 2, 3, 1]


def test_closed_entry_does_not_take_arrivals():
    bank = pm.Bank(0, pm.COALESCE_ENTRIES)
    bank.merge(5, 10, False)
    bank.open[0] = False
    assert bank.merge(5, 10, False) == 1


# timing at the ports

def test_one_record_gives_its_event_nine_cycles_later():
    stimulus = powered_up()
    key = pm.make_key(3, 9, 2)
    stimulus.request(40, pm.OP_COUNTER_WRITE, 1, key, pm.make_entry(pm.MASK32, 0x1234, arm=True, critical=True))
    stimulus.record(600, 5, pm.make_record(key, 1, True, 100))
    stimulus.finish(800)
    result = pm.PmuModel().run(stimulus)
    assert result.events == [(609, key | 1 << 12 | 0x1235 << 13)]


def test_reset_discards_and_counts_records_in_cycles_10_to_264():
    stimulus = powered_up()

    def key_of(cycle):
        return pm.index_key(cycle % 2, cycle % 200)
    for cycle in range(0, 400):
        stimulus.record(cycle, 0, pm.make_record(key_of(cycle), 1))
    stimulus.request(500, pm.OP_STATUS_READ, 2, pm.STATUS_DROPPED)
    stimulus.request(500, pm.OP_COUNTER_READ, 3, key_of(20 + 264))
    stimulus.request(500, pm.OP_COUNTER_READ, 4, key_of(20 + 265))
    stimulus.finish(700)
    result = pm.PmuModel().run(stimulus)
    assert result.responses[0] == pm.response_beat(pm.RSP_OK, 2, 255)
    assert result.responses[1] == pm.response_beat(pm.RSP_OK, 3, 0)
    assert result.responses[2] == pm.response_beat(pm.RSP_OK, 4, 1)


def test_read_after_records_returns_their_sum():
    stimulus = powered_up()
    key = pm.make_key(1, 2, 3)
    for cycle in range(400, 410):
        for port in range(4):
            stimulus.record(cycle, port, pm.make_record(key, 2047, port == 0, 5))
    stimulus.request(500, pm.OP_COUNTER_READ, 7, key)
    stimulus.finish(700)
    result = pm.PmuModel().run(stimulus)
    assert result.responses == [pm.response_beat(pm.RSP_OK, 7, pm.make_entry(40 * 2047, 10))]


def test_status_index_over_18_and_unknown_opcode_give_error():
    stimulus = powered_up()
    stimulus.request(40, pm.OP_STATUS_READ, 1, 19)
    stimulus.request(40, 0, 2, 0)
    stimulus.request(40, pm.OP_STATUS_READ, 3, pm.STATUS_FLAGS)
    stimulus.finish(500)
    result = pm.PmuModel().run(stimulus)
    assert result.responses == [pm.response_beat(pm.RSP_ERROR, 1), pm.response_beat(pm.RSP_ERROR, 2),
                                pm.response_beat(pm.RSP_OK, 3, 1)]


def test_stimulus_text_round_trip():
    stimulus = powered_up()
    stimulus.record(300, 3, pm.make_record(0xABC, 17, True, 999))
    stimulus.request(40, pm.OP_COUNTER_WRITE, 5, 0x123, (0x3F << 58) | 77)
    stimulus.level("evready", 310, 0)
    stimulus.finish(400)
    parsed = pm.Stimulus.parse("\n".join(stimulus.lines()))
    assert parsed.lines() == stimulus.lines()


# event queue arbitration

def normal(bank, number=0):
    return bank | number << 13


def critical(bank, number=0):
    return bank | 1 << pm.EVENT_CRITICAL_BIT | number << 13


def queue(revision, heads, pointer=0, critical_pointer=0):
    model = pm.PmuModel(revision=revision)
    for bank, events in heads.items():
        model.event_fifos[bank].extend(events)
    model.event_pointer = pointer
    model.critical_pointer = critical_pointer
    return model


def drain(model):
    order = []
    bank = model.pick_event()
    while bank is not None:
        order.append(model.pop_event(bank))
        bank = model.pick_event()
    return order


def test_base_ignores_the_critical_bit():
    model = queue("base", {1: [normal(1)], 4: [critical(4)], 9: [critical(9)]}, pointer=3)
    assert drain(model) == [critical(4), critical(9), normal(1)]
    assert model.event_pointer == 2


def test_base_pops_the_head():
    model = queue("base", {3: [normal(3), critical(3, 1)], 8: [critical(8)]}, pointer=2)
    assert drain(model) == [normal(3), critical(8), critical(3, 1)]
    assert (model.event_pointer, model.critical_pointer) == (4, 0)


def test_eco_serves_a_critical_head_first():
    model = queue("eco", {1: [normal(1)], 4: [critical(4)]})
    assert model.pick_event() == 4
    assert (model.event_pointer, model.critical_pointer) == (0, 5)


def test_eco_specification_example():
    model = queue("eco", {1: [normal(1)], 4: [critical(4)], 9: [normal(9), critical(9, 1)]})
    assert drain(model) == [critical(4), critical(9, 1), normal(1), normal(9)]
    assert (model.event_pointer, model.critical_pointer) == (10, 10)


def test_eco_critical_second_entry_passes_its_head():
    model = queue("eco", {5: [normal(5), critical(5, 1)]}, pointer=5, critical_pointer=6)
    assert model.pick_event() == 5
    assert model.pop_event(5) == critical(5, 1)
    assert model.event_fifos[5] == collections.deque([normal(5)])
    assert (model.event_pointer, model.critical_pointer) == (5, 6)


def test_eco_normal_heads_wait_for_every_critical_event():
    model = queue("eco", {2: [normal(2), critical(2, 1)], 5: [critical(5)]})
    assert drain(model) == [critical(2, 1), critical(5), normal(2)]
    assert (model.event_pointer, model.critical_pointer) == (3, 6)


def test_eco_two_critical_events_of_a_bank_keep_their_order():
    model = queue("eco", {7: [critical(7), critical(7, 1)], 3: [normal(3)]}, critical_pointer=8)
    assert drain(model) == [critical(7), critical(7, 1), normal(3)]
    assert (model.event_pointer, model.critical_pointer) == (4, 8)


def test_eco_bank_leaves_the_group_with_its_last_critical_event():
    model = queue("eco", {2: [critical(2), normal(2, 1)], 7: [normal(7)]}, pointer=3)
    assert drain(model) == [critical(2), normal(7), normal(2, 1)]
    assert (model.event_pointer, model.critical_pointer) == (3, 3)


def test_eco_round_robin_within_the_critical_group():
    model = queue("eco", {2: [critical(2)], 5: [critical(5)], 9: [critical(9)]}, critical_pointer=6)
    assert drain(model) == [critical(9), critical(2), critical(5)]
    assert model.critical_pointer == 6


def test_eco_round_robin_counts_second_entries():
    model = queue("eco", {0: [normal(0), critical(0, 1)], 6: [critical(6)], 11: [normal(11), critical(11, 1)]},
                  critical_pointer=7)
    assert drain(model) == [critical(11, 1), critical(0, 1), critical(6), normal(0), normal(11)]
    assert (model.event_pointer, model.critical_pointer) == (12, 7)


def test_eco_critical_grants_leave_the_pointer():
    model = queue("eco", {3: [normal(3)], 7: [critical(7)], 12: [normal(12)]}, pointer=10, critical_pointer=8)
    assert model.pick_event() == 7
    assert (model.event_pointer, model.critical_pointer) == (10, 8)
    assert model.pop_event(7) == critical(7)
    assert drain(model) == [normal(12), normal(3)]
    assert (model.event_pointer, model.critical_pointer) == (4, 8)


def test_eco_second_entry_grants_leave_the_pointer():
    model = queue("eco", {3: [normal(3), critical(3, 1)], 10: [normal(10)], 14: [critical(14)]}, pointer=5)
    assert drain(model) == [critical(3, 1), critical(14), normal(10), normal(3)]
    assert (model.event_pointer, model.critical_pointer) == (4, 15)


def test_eco_normal_grants_leave_the_critical_pointer():
    model = queue("eco", {6: [normal(6)], 13: [normal(13)]}, pointer=8, critical_pointer=5)
    assert drain(model) == [normal(13), normal(6)]
    assert (model.event_pointer, model.critical_pointer) == (7, 5)


def test_eco_pointers_reset_to_zero():
    model = queue("eco", {}, pointer=9, critical_pointer=11)
    model.reset_core()
    assert (model.event_pointer, model.critical_pointer) == (0, 0)


def test_unknown_revision_is_refused():
    with pytest.raises(ValueError):
        pm.PmuModel(revision="critical")


def test_eco_reorders_held_events_at_the_port():
    stimulus = powered_up()
    keys = [pm.index_key(bank, 0x40) for bank in (0, 1, 2)]
    for tag, key in enumerate(keys):
        word = pm.make_entry(pm.MASK32, tag, arm=True, critical=key == keys[2])
        stimulus.request(40, pm.OP_COUNTER_WRITE, tag, key, word)
    stimulus.level("evready", 500, 0)
    for port, key in enumerate(keys):
        stimulus.record(600, port, pm.make_record(key, 1))
    stimulus.level("evready", 700, 1)
    stimulus.finish(900)
    orders = {}
    for revision in pm.REVISIONS:
        events = pm.PmuModel(revision=revision).run(stimulus).events
        assert [cycle for cycle, _ in events] == [700, 701, 702]
        orders[revision] = [data & 0xFFF for _, data in events]
    assert orders["base"] == keys
    assert orders["eco"] == [keys[2], keys[0], keys[1]]


def test_eco_critical_event_behind_a_waiting_normal_one():
    stimulus = powered_up()
    lead, first, second, other = 0x1E0, 0xA80, 0x421, 0xEF1
    for tag, key in enumerate((lead, first, other, second)):
        word = pm.make_entry(pm.MASK32, arm=True, critical=key in (second, other))
        stimulus.request(40, pm.OP_COUNTER_WRITE, tag, key, word)
    stimulus.level("evready", 400, 0)
    stimulus.record(400, 0, pm.make_record(lead, 1))
    stimulus.record(412, 1, pm.make_record(first, 1))
    stimulus.record(412, 2, pm.make_record(other, 1))
    stimulus.record(414, 1, pm.make_record(second, 1))
    stimulus.level("evready", 440, 1)
    stimulus.finish(600)
    orders = {}
    for revision in pm.REVISIONS:
        events = pm.PmuModel(revision=revision).run(stimulus).events
        assert [cycle for cycle, _ in events] == [440, 441, 442, 443]
        orders[revision] = [data & 0xFFF for _, data in events]
    assert orders["base"] == [lead, first, other, second]
    assert orders["eco"] == [lead, second, other, first]


# constants shared with the RTL package

def test_constants_match_the_rtl_package():
    with open(PACKAGE) as handle:
        text = handle.read()
    values = {name: int(value) for name, value in re.findall(r"localparam int (\w+) = (\d+);", text)}
    opcodes = {name: int(value) for name, value in re.findall(r"localparam logic \[\d+:0\] (\w+) = \d+'d(\d+);", text)}
    assert values["NUM_PORTS"] == pm.NUM_PORTS
    assert values["NUM_BANKS"] == pm.NUM_BANKS
    assert values["PORT_FIFO_DEPTH"] == pm.PORT_FIFO_DEPTH
    assert values["EVENT_FIFO_DEPTH"] == pm.EVENT_FIFO_DEPTH
    assert values["SWEEP_CYCLES"] == pm.SWEEP_CYCLES
    assert values["HIST_WAIT_CYCLES"] == pm.HIST_WAIT_CYCLES
    assert values["STATUS_REGISTERS"] == pm.STATUS_REGISTERS
    assert values["ARM_BIT"] == pm.ARM_BIT
    assert values["CRITICAL_BIT"] == pm.CRITICAL_BIT
    for name in ("STATUS_DROPPED", "STATUS_BLOCKED", "STATUS_PROTOCOL_ERRORS", "STATUS_HIST_DROPS", "STATUS_FLAGS"):
        assert values[name] == getattr(pm, name)
    for name in ("OP_COUNTER_READ", "OP_COUNTER_WRITE", "OP_COUNTER_CLEAR", "OP_HIST_READ", "OP_HIST_CLEAR",
                 "OP_STATUS_READ", "OP_STATUS_CLEAR", "RSP_OK", "RSP_BUSY", "RSP_ERROR"):
        assert opcodes[name] == getattr(pm, name)
