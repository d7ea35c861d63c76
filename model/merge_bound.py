#!/usr/bin/env python3
"""Most records that one coalescing entry takes before its drain pick, by exhaustive search."""

import argparse
import itertools
import os
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import pmu_model as pm

# entry flags
WATCHED = 1
OPEN = 2
BLOCKED = 4
MATCH = 8
REFUSED = 16

# records in the switch and transport registers
EMPTY = -1
RECORD_WATCHED = 0
RECORD_OTHER = 1
RECORD_MATCH = 2

# pending configuration access
NO_ACCESS = 0
ACCESS_WATCHED = 1
ACCESS_OTHER = 2

RULES = ("spec", "pick-every-cycle", "close-at-write")

# The controller starts the next request RETURN_DELAY cycles after the bank finishes the last
# one, and the request reaches the bank BUS_DELAY cycles after that.
ACCESS_GAP = pm.BUS_DELAY + pm.RETURN_DELAY


class Search:
    """One bank, its entries in age order, searched from the first cycle after the sweep.

    Indices are cut down to the watched index and the others. The entry that takes records of
    the watched index is the watched entry, and its record count is kept until its pick. Any
    other record may merge into any open entry of another index or allocate, chosen when it
    merges. An access chooses the entries and records that it matches when it arrives.

    Every drain write may raise an event or not, and an overflow close is allowed on any merge
    into an entry of another index. The bound search returns credits in any cycle. The witness
    search keeps the bank's event FIFO, which pops in any cycle in which it holds an event,
    raises the event again when a refused entry is written, and makes no overflow close, so
    that its result can be replayed by a stimulus."""

    def __init__(self, entries=pm.COALESCE_ENTRIES, rule="spec", accesses=True, gap=ACCESS_GAP,
                 witness=False):
        self.entries = entries
        self.rule = rule
        self.accesses = accesses
        self.gap = gap
        self.witness = witness

    def initial(self):
        # entries, drain, switch, transport, ready, slot, credit, access, count, quiet, queue
        return ((), EMPTY, EMPTY, EMPTY, 1, 0, pm.EVENT_FIFO_DEPTH, NO_ACCESS, 0, 0, (0, 0))

    def matches(self, access, flags):
        if access == ACCESS_WATCHED:
            return bool(flags & WATCHED)
        if access == ACCESS_OTHER:
            return bool(flags & MATCH)
        return True

    def merges(self, entries, record, count):
        """Where the transport record can go. Yields (entries, count, how), where how is
        ("merge", position), ("allocate", None) or ("close", position)."""
        if record == EMPTY:
            yield entries, count, ("none", None)
            return
        if record == RECORD_WATCHED:
            for number, flags in enumerate(entries):
                if flags & WATCHED and flags & OPEN:
                    # The end count is the first field that can overflow, after 16 records,
                    # and an overflow close is not followed here.
                    if count >= pm.ENDS_LIMIT:
                        raise RuntimeError("watched entry reached %d records" % count)
                    yield entries, count + 1, ("merge", number)
                    return
            yield entries + (WATCHED | OPEN,), 1, ("allocate", None)
            return
        match = MATCH if record == RECORD_MATCH else 0
        targets = [number for number, flags in enumerate(entries)
                   if flags & OPEN and not flags & WATCHED and flags & MATCH == match]
        if targets:
            # which entry takes it changes nothing that is kept, so the first stands for all
            yield entries, count, ("merge", targets[0])
        if not match or not targets:
            yield entries + (OPEN | match,), count, ("allocate", None)
        if self.witness:
            return
        for number in targets:
            closed = list(entries)
            closed[number] &= ~OPEN
            yield tuple(closed) + (OPEN | match,), count, ("close", number)

    def arrivals(self, entries, switch, transport):
        """How an access can arrive for the next cycle. Yields (access, entries, switch, transport, matched)."""
        yield ACCESS_WATCHED, entries, switch, transport, ()
        others = [number for number, flags in enumerate(entries) if not flags & WATCHED]
        records = [record == RECORD_OTHER for record in (switch, transport)]
        for picks in itertools.product((0, 1), repeat=len(others)):
            chosen = [number for number, bit in zip(others, picks) if bit]
            if sum(1 for number in chosen if entries[number] & OPEN) > 1:
                continue
            marked = list(entries)
            for number in chosen:
                marked[number] |= MATCH
            for bits in itertools.product(*[(0, 1) if free else (0,) for free in records]):
                new_switch = RECORD_MATCH if bits[0] else switch
                new_transport = RECORD_MATCH if bits[1] else transport
                yield ACCESS_OTHER, tuple(marked), new_switch, new_transport, tuple(chosen)

    def successors(self, state, explain=False):
        """Every next state. Yields (choice, next state, records of the watched entry if it was
        picked, explanation or None)."""
        entries, drain, switch, transport, ready, slot, credit, access, count, quiet, queue = state
        free = self.entries - len(entries)
        sending = slot and credit > 0
        sram_busy = drain != EMPTY

        # configuration access
        busy_end = False
        takes = False
        if access != NO_ACCESS:
            matching = [flags for flags in entries if self.matches(access, flags)]
            if slot and any(flags & BLOCKED for flags in matching):
                busy_end = True
            elif not sram_busy and switch == EMPTY and transport == EMPTY and not ready and not matching:
                takes = True
        access_ends = busy_end or takes

        # drain pick
        pick = EMPTY
        if (not sram_busy or self.rule == "pick-every-cycle") and not takes:
            for number, flags in enumerate(entries):
                if flags & BLOCKED and slot or not self.matches(access, flags) or number == drain:
                    continue
                pick = number
                break
        watched_closes = EMPTY
        if self.rule == "close-at-write":
            if sram_busy and entries[drain] & OPEN:
                watched_closes = drain
        elif pick != EMPTY:
            watched_closes = pick
        if watched_closes != EMPTY and not entries[watched_closes] & WATCHED:
            watched_closes = EMPTY

        # events of the drain write
        events = (0, 1) if sram_busy else (0,)
        if sram_busy and self.witness and entries[drain] & REFUSED:
            events = (1,)

        # event FIFO of the bank and the credit returns
        if self.witness:
            fifo, popped = queue
            pops = (0, 1) if fifo else (0,)
        else:
            returns = (0, 1) if credit - int(sending) < pm.EVENT_FIFO_DEPTH else (0,)

        grants = (EMPTY, RECORD_WATCHED, RECORD_OTHER) if ready else (EMPTY,)
        ready_by_count = free >= int(transport != EMPTY) + int(switch != EMPTY) + ready + 1
        pending = access != NO_ACCESS and not access_ends
        quiet_now = self.gap - 1 if access_ends else quiet

        for merged, new_count, how in self.merges(entries, transport, count):
            if len(merged) > self.entries:
                raise RuntimeError("allocation with no free entry")
            at_pick = None
            if watched_closes != EMPTY:
                at_pick = new_count
                new_count = 0

            for event in events:
                # drain write, then the pick closes its entry
                after = list(merged)
                new_drain = pick
                refused = event and slot and not sending
                if pick != EMPTY and self.rule != "close-at-write":
                    after[pick] &= ~OPEN
                if sram_busy:
                    if refused:
                        after[drain] = (after[drain] & ~OPEN) | BLOCKED | (REFUSED if self.witness else 0)
                    else:
                        del after[drain]
                        if new_drain != EMPTY and new_drain > drain:
                            new_drain -= 1
                transport_next = switch
                if access_ends:
                    after = [flags & ~MATCH for flags in after]
                    if switch == RECORD_MATCH:
                        transport_next = RECORD_OTHER
                after = tuple(after)

                # event slot
                new_event = event and not refused
                new_slot = int((slot and not sending) or new_event)
                if self.witness:
                    queue_options = [((fifo - pop + int(sending), pop), popped) for pop in pops]
                else:
                    queue_options = [((0, 0), back) for back in returns]

                for grant in grants:
                    options = [(access if pending else NO_ACCESS, after, grant, transport_next, ())]
                    if self.accesses and not pending and quiet_now == 0:
                        options += list(self.arrivals(after, grant, transport_next))
                    for new_access, final, new_switch, new_transport, matched in options:
                        new_ready = int(ready_by_count and new_access == NO_ACCESS)
                        for new_queue, back in queue_options:
                            target = (final, new_drain, new_switch, new_transport, new_ready, new_slot,
                                      credit - int(sending) + back, new_access, new_count,
                                      max(0, quiet_now - 1), new_queue)
                            choice = (how, event, grant, new_queue, back, new_access, matched,
                                      new_switch, new_transport)
                            info = None
                            if explain:
                                info = dict(pick=pick, drain=drain, refused=refused, event=event,
                                            how=how, grant=grant, access=access, busy_end=busy_end,
                                            takes=takes, arrival=new_access if not pending else NO_ACCESS,
                                            matched=matched, switch_match=new_switch == RECORD_MATCH,
                                            transport_match=new_transport == RECORD_MATCH,
                                            sending=sending, back=back, pop=new_queue[1],
                                            at_pick=at_pick, watched_closes=watched_closes)
                            yield choice, target, at_pick, info

    def run(self):
        start = self.initial()
        parents = {start: None}
        frontier = [start]
        best = 0
        best_end = None
        while frontier:
            following = []
            for state in frontier:
                for choice, target, at_pick, _ in self.successors(state):
                    if at_pick is not None and at_pick > best:
                        best = at_pick
                        best_end = (state, choice)
                    if target not in parents:
                        parents[target] = (state, choice)
                        following.append(target)
            frontier = following
        return best, best_end, parents

    def path(self, parents, best_end):
        """The cycles from reset to the watched pick, as (state, explanation)."""
        steps = [best_end]
        state = best_end[0]
        while parents[state] is not None:
            steps.append(parents[state])
            state = parents[state][0]
        steps.reverse()
        cycles = []
        for state, choice in steps:
            for other, _, _, info in self.successors(state, explain=True):
                if other == choice:
                    cycles.append((state, info))
                    break
        return cycles


class Item:
    """A record in the witness, and the entry it allocates. Items that must share an index
    are joined."""

    def __init__(self, kind, cycle):
        self.kind = kind
        self.cycle = cycle
        self.parent = self
        self.records = [self]
        self.writes = []

    def root(self):
        item = self
        while item.parent is not item:
            item = item.parent
        return item

    def join(self, other):
        mine, theirs = self.root(), other.root()
        if mine is not theirs:
            theirs.parent = mine


class Replay:
    """The witness as a stimulus for the reference model, with one bank under test."""

    bank = 5
    foreign_bank = 9
    release = 20
    first_write = 300

    def __init__(self, cycles, expected, entries=pm.COALESCE_ENTRIES):
        self.cycles = cycles
        self.entries = entries
        self.expected = expected
        self.items = []
        self.accesses = []
        self.walk()

    def walk(self):
        live = []
        switch = transport = None
        access = None
        for cycle, (state, info) in enumerate(self.cycles):
            pick, drain = info["pick"], info["drain"]
            if drain != EMPTY:
                live[drain].writes.append((cycle, info["refused"], info["event"]))
            if info["watched_closes"] != EMPTY and info["at_pick"] is not None:
                self.watched = live[info["watched_closes"]]
            how, position = info["how"]
            if how == "merge":
                live[position].join(transport)
                live[position].records.append(transport)
            elif how == "allocate":
                live.append(transport)
            elif how == "close":
                raise RuntimeError("overflow close in the witness")
            if access is not None and (info["busy_end"] or info["takes"]):
                access["end"] = cycle
                access["busy"] = info["busy_end"]
                access = None
            if drain != EMPTY and not info["refused"]:
                del live[drain]
            transport = switch
            switch = None
            if info["grant"] != EMPTY:
                switch = Item("w" if info["grant"] == RECORD_WATCHED else "o", cycle)
                self.items.append(switch)
            if info["arrival"] != NO_ACCESS:
                anchor = Item("access", cycle)
                if info["arrival"] == ACCESS_WATCHED:
                    joined = [item for item in live + [switch, transport] if item is not None and item.kind == "w"]
                else:
                    joined = [live[number] for number in info["matched"]]
                    joined += [item for item, bit in ((switch, info["switch_match"]),
                                                      (transport, info["transport_match"])) if bit]
                for item in joined:
                    anchor.join(item)
                access = {"arrive": cycle + 1, "item": anchor, "end": None, "busy": False}
                self.accesses.append(access)

    def plan(self):
        """Keys, stalls and preloads, or a reason why the witness has none."""
        roots = []
        for item in self.items + [access["item"] for access in self.accesses]:
            if item.root() not in roots:
                roots.append(item.root())
        key = {root: pm.index_key(self.bank, 0x20 + number) for number, root in enumerate(roots)}
        self.key = {item: key[item.root()] for item in self.items}
        for access in self.accesses:
            access["key"] = key[access["item"].root()]

        # Events per index. An armed word one below the carry raises on any nonzero sum, and
        # an entry that must not raise while the index is armed gets records of stall zero.
        entries = [item for item in self.items if item.writes]
        self.stall = {item: 2047 for item in self.items}
        self.armed = set()
        for root in roots:
            writes = sorted((cycle, refused, event, self.items.index(item)) for item in entries
                            if item.root() is root for cycle, refused, event in item.writes)
            if not any(event for _, _, event, _ in writes):
                continue
            self.armed.add(key[root])
            for access in self.accesses:
                if access["item"].root() is root and access["end"] is not None and not access["busy"] \
                        and access["end"] < writes[-1][0]:
                    return "an access clears index %x before its events" % key[root]
            arm = True
            zero = set()
            nonzero = set()
            for cycle, refused, event, number in writes:
                if event and not arm:
                    return "index %x raises twice (cycle %d)" % (key[root], cycle)
                if event:
                    nonzero.add(number)
                elif arm:
                    zero.add(number)
                if event and not refused:
                    arm = False
            if zero & nonzero:
                return "an entry of index %x needs a zero and a nonzero sum" % key[root]
            for number in zero:
                for record in self.items[number].records:
                    self.stall[record] = 0
        if self.stall[self.watched] == 0:
            return "the watched entry needs a zero sum"
        return None

    def stimulus(self, start, beats):
        stimulus = pm.Stimulus()
        stimulus.level("rst", 0, 0)
        stimulus.level("cfgrst", 0, 0)
        stimulus.level("rst", self.release, 1)
        stimulus.level("cfgrst", self.release, 1)
        stimulus.level("evready", 0, 0)
        tag = 0
        for number, key in enumerate(sorted(self.armed) + [self.foreign]):
            stimulus.request(self.first_write + 8 * number, pm.OP_COUNTER_WRITE, tag % 16, key,
                             pm.make_entry(pm.MASK32, 0, arm=True))
            tag += 1

        # an event of another bank holds the output register, so the bank's FIFO pops only
        # in the cycles where ev_ready is high
        stimulus.record(start - 60, 0, pm.make_record(self.foreign, 2047))
        for cycle, (state, info) in enumerate(self.cycles):
            if info["pop"]:
                stimulus.level("evready", start + cycle, 1)
                stimulus.level("evready", start + cycle + 1, 0)
        for number, item in enumerate(self.items):
            watched = item.root() is self.watched.root()
            stimulus.record(start + item.cycle - 2, number % pm.NUM_PORTS,
                            pm.make_record(self.key[item], self.stall[item], watched, 100))
        for access, beat in zip(self.accesses, beats):
            stimulus.request(beat, pm.OP_COUNTER_CLEAR, tag % 16, access["key"])
            tag += 1
        return stimulus

    def run(self, start, beats, end):
        stimulus = self.stimulus(start, beats)
        stimulus.finish(end)
        arrivals = []
        states = {}

        def trace(cycle, model):
            bank = model.banks[self.bank]
            if bank.access is not None and bank.access.arrive not in arrivals:
                arrivals.append(bank.access.arrive)
            states[cycle] = (bank.free_entries(), bank.ready, bank.slot is not None, bank.credit,
                             bank.drain is not None, bank.switch is not None, bank.transport is not None)

        model = pm.PmuModel()
        model.run(stimulus, trace)
        return model, arrivals, states

    def check(self, out=sys.stdout, path=None):
        reason = self.plan()
        if reason:
            print("replay: no stimulus, %s" % reason, file=out)
            return False
        self.foreign = pm.index_key(self.foreign_bank, 0x33)
        start = self.first_write + 8 * (len(self.armed) + 1) + 150

        # each access request is placed as late as still lets it reach the bank in its cycle
        beats = []
        for access in self.accesses:
            wanted = start + access["arrive"]
            for beat in range(wanted - 2, wanted - 60, -1):
                _, arrivals, _ = self.run(start, beats + [beat], wanted + 1)
                if wanted in arrivals:
                    beats.append(beat)
                    break
            else:
                print("replay: no request cycle gives an access in cycle %d" % access["arrive"], file=out)
                return False

        model, arrivals, states = self.run(start, beats, start + len(self.cycles) + 20)
        if path:
            stimulus = self.stimulus(start, beats)
            stimulus.finish(start + len(self.cycles) + 20)
            with open(path, "w") as handle:
                handle.write("\n".join(stimulus.lines()) + "\n")
        for cycle, (state, info) in enumerate(self.cycles[1:], 1):
            stored, drain, switch, transport, ready, slot, credit = state[:7]
            wanted = (self.entries - len(stored), bool(ready), bool(slot), credit, drain != EMPTY,
                      switch != EMPTY, transport != EMPTY)
            if states[start + cycle - 1] != wanted:
                print("replay: cycle %d differs, model %s, witness %s" % (cycle, states[start + cycle - 1], wanted), file=out)
                return False
        bank = model.banks[self.bank]
        print("replay: bank %d of the reference model, scene from cycle %d, %d accesses, most records in one entry %d"
              % (self.bank, start, len(self.accesses), bank.max_merges), file=out)
        return bank.max_merges == self.expected


def describe(state, info, entries):
    """One line of the witness."""
    stored, drain, switch, transport, ready, slot, credit, access, count, _, _ = state
    names = []
    for number, flags in enumerate(stored):
        if flags & WATCHED:
            text = "W%d" % count if flags & OPEN else "w"
        else:
            text = "o" if flags & OPEN else "c"
        if flags & BLOCKED:
            text += "b"
        if flags & MATCH:
            text += "m"
        if number == drain:
            text += "*"
        names.append(text)
    records = {EMPTY: "-", RECORD_WATCHED: "w", RECORD_OTHER: "o", RECORD_MATCH: "m"}
    actions = []
    if info["drain"] != EMPTY:
        actions.append("write %s%s" % ("refused" if info["refused"] else "done", " event" if info["event"] else ""))
    if info["pick"] != EMPTY:
        actions.append("pick %d" % info["pick"])
    if info["busy_end"]:
        actions.append("access BUSY")
    if info["takes"]:
        actions.append("access takes SRAM")
    how, position = info["how"]
    if how != "none":
        actions.append("%s%s" % (how, "" if position is None else " %d" % position))
    if info["grant"] != EMPTY:
        actions.append("grant %s" % records[info["grant"]])
    if info["arrival"] != NO_ACCESS:
        actions.append("access arrives (%s)" % ("watched index" if info["arrival"] == ACCESS_WATCHED
                                                 else "matches %s" % (list(info["matched"]) or "none")))
    if info["sending"]:
        actions.append("send")
    if info["back"]:
        actions.append("credit back")
    return "F=%d T=%s X=%s R=%d slot=%d credit=%d access=%-2s %-28s %s" % (
        entries - len(stored), records[transport], records[switch], ready, slot, credit,
        "-wo"[access], "[" + " ".join(names) + "]", ", ".join(actions))


def main(argv):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--entries", type=int, default=pm.COALESCE_ENTRIES)
    parser.add_argument("--rule", choices=RULES, default="spec", help="bank rule to search with (spec, or a wrong one)")
    parser.add_argument("--no-access", action="store_true", help="records only, no configuration access")
    parser.add_argument("--gap", type=int, default=ACCESS_GAP, help="cycles from the end of an access to the next arrival")
    parser.add_argument("--no-replay", action="store_true")
    parser.add_argument("--write-stimulus", metavar="FILE", help="write the replayed stimulus as a case file")
    parser.add_argument("--expect", type=int, help="exit 0 only if the bound equals this")
    args = parser.parse_args(argv)

    started = time.time()
    sound = Search(args.entries, args.rule, not args.no_access, args.gap)
    bound, _, parents = sound.run()
    print("sound search: %d states, bound %d records (%.1f s)" % (len(parents), bound, time.time() - started))
    del parents

    started = time.time()
    narrow = Search(args.entries, args.rule, not args.no_access, args.gap, witness=True)
    reached, best_end, parents = narrow.run()
    print("witness search: %d states, %d records (%.1f s)" % (len(parents), reached, time.time() - started))
    cycles = narrow.path(parents, best_end)
    del parents
    for number, (state, info) in enumerate(cycles):
        print("%3d %s" % (number, describe(state, info, args.entries)))

    replayed = True
    if not args.no_replay:
        started = time.time()
        replayed = Replay(cycles, reached, args.entries).check(path=args.write_stimulus)
        print("replay %s (%.1f s)" % ("matches the witness" if replayed else "FAILED", time.time() - started))

    if args.expect is None:
        return 0 if replayed else 1
    if bound != args.expect:
        print("FAIL: bound %d, expected %d" % (bound, args.expect))
        return 1
    return 0 if replayed else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
