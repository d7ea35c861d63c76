#!/usr/bin/env python3
"""Coalescing entry states that a case reaches in the reference model, per bank and entry."""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import pmu_model as pm

CASE_DIR = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases")
SUM_TARGET = 7 * 2047
ENDS_TARGET = 7


class WatchedBank(pm.Bank):
    """A bank that counts what its entries go through. The counts survive resets."""

    def __init__(self, number, entries):
        super().__init__(number, entries)
        self.merges_received = [0] * entries
        self.most_ends = [0] * entries
        self.most_sum = [0] * entries
        self.sum_closes = [0] * entries
        self.end_closes = [0] * entries
        self.full_cycles = 0

    def merge(self, index, stall, end):
        hit = None
        for number in range(self.size):
            if self.valid[number] and self.open[number] and self.index[number] == index:
                hit = number
                break
        if hit is not None:
            if self.sum[hit] + stall >= pm.SUM_LIMIT:
                self.sum_closes[hit] += 1
            elif self.ends[hit] == pm.ENDS_LIMIT and end:
                self.end_closes[hit] += 1
        number = super().merge(index, stall, end)
        if number == hit:
            self.merges_received[number] += 1
            self.most_ends[number] = max(self.most_ends[number], self.ends[number])
            self.most_sum[number] = max(self.most_sum[number], self.sum[number])
        return number

    def step(self, cycle, sweep, sweep_next):
        if all(self.valid):
            self.full_cycles += 1
        return super().step(cycle, sweep, sweep_next)


class WatchedModel(pm.PmuModel):
    def __init__(self, **options):
        super().__init__(**options)
        self.banks = [WatchedBank(number, self.entries) for number in range(pm.NUM_BANKS)]
        self.reset_core()


def watch(stimulus, revision="base"):
    model = WatchedModel(revision=revision)
    model.run(stimulus)
    return model.banks


def shortfalls(banks, min_ends, min_sum):
    """The requested states that a bank misses, as text."""
    missing = []
    for bank in banks:
        name = "bank %d" % bank.number
        if not bank.full_cycles:
            missing.append("%s: never all entries valid" % name)
        for number, merges in enumerate(bank.merges_received):
            if not merges:
                missing.append("%s entry %d: no merge" % (name, number))
        if max(bank.most_ends) < min_ends:
            missing.append("%s: at most %d ends merged" % (name, max(bank.most_ends)))
        if max(bank.most_sum) < min_sum:
            missing.append("%s: largest merged sum %d" % (name, max(bank.most_sum)))
    return missing


def report(banks, out=sys.stdout):
    for bank in banks:
        for number in range(bank.size):
            print("bank %d entry %d: merges %d, max ends %d, max sum %d, sum closes %d, end closes %d"
                  % (bank.number, number, bank.merges_received[number], bank.most_ends[number],
                     bank.most_sum[number], bank.sum_closes[number], bank.end_closes[number]), file=out)
        print("bank %d: all %d entries valid in %d cycles, max ends %d, max sum %d"
              % (bank.number, bank.size, bank.full_cycles, max(bank.most_ends), max(bank.most_sum)), file=out)


def main(argv):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("case", help="case name in tests/cases, or a path to a .stim file")
    parser.add_argument("--revision", choices=pm.REVISIONS, default="base")
    parser.add_argument("--min-ends", type=int, default=ENDS_TARGET, help="merged end count that every bank must reach")
    parser.add_argument("--min-sum", type=int, default=SUM_TARGET, help="merged sum that every bank must reach")
    parser.add_argument("--quiet", action="store_true", help="print only the summary")
    args = parser.parse_args(argv)

    path = args.case if args.case.endswith(".stim") else os.path.join(CASE_DIR, args.case + ".stim")
    with open(path) as handle:
        stimulus = pm.Stimulus.parse(handle.read())
    banks = watch(stimulus, args.revision)
    if not args.quiet:
        report(banks)

    missing = shortfalls(banks, args.min_ends, args.min_sum)
    reached = sum(1 for bank in banks if not any(text.startswith("bank %d:" % bank.number)
                                                 or text.startswith("bank %d " % bank.number)
                                                 for text in missing))
    print("summary: %s, %d of %d banks reach every state (all entries valid, a merge into every entry,"
          " %d merged ends, merged sum %d)" % (os.path.basename(path), reached, len(banks),
                                               args.min_ends, args.min_sum))
    for text in missing[:20]:
        print("missing: " + text)
    if len(missing) > 20:
        print("missing: %d more" % (len(missing) - 20))
    return 1 if missing else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
