#!/usr/bin/env python3
"""Coalescing entry states of one bench run, from the lines that tests/probe/entry_probe.sv prints.

Prints a table by bank and fails when a bank misses a state: all entries valid at once, a merge
into every entry, an entry with at least --ends episode ends by merging, and a merged sum of at
least --sum. The defaults are the most that one entry can gather from records alone, seven
records of stall 2047 with end set (runs/entry_states.rst)."""

import argparse
import re
import sys

ENTRY = re.compile(r"^probe bank (\d+) entry (\d+): merges (\d+), max merged ends (\d+), max merged sum (\d+), "
                   r"sum closes (\d+), end closes (\d+)$")
BANK = re.compile(r"^probe bank (\d+): all (\d+) entries valid in (\d+) cycles$")
BANKS = 16


def main(argv):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log")
    parser.add_argument("--ends", type=int, default=7)
    parser.add_argument("--sum", type=int, default=7 * 2047)
    args = parser.parse_args(argv)

    entries = {}
    all_valid = {}
    passed = False
    with open(args.log) as log:
        for line in log:
            line = line.rstrip("\n")
            if line.startswith("probe "):
                match = ENTRY.match(line)
                if match:
                    bank, entry, *values = map(int, match.groups())
                    entries.setdefault(bank, {})[entry] = values
                    continue
                match = BANK.match(line)
                if match:
                    bank, count, cycles = map(int, match.groups())
                    all_valid[bank] = (count, cycles)
                    continue
                sys.exit("entry_summary: unparsed probe line: %s" % line)
            if line.strip() == "BENCH PASS":
                passed = True

    problems = []
    if not passed:
        problems.append("the run did not end with BENCH PASS")
    if sorted(entries) != list(range(BANKS)) or sorted(all_valid) != list(range(BANKS)):
        problems.append("probe lines for banks %s, expected 0 to %d" % (sorted(entries), BANKS - 1))

    print("%4s %12s %-24s %9s %9s %11s" % ("bank", "all valid", "merges by entry", "max ends", "max sum",
                                            "closes s/e"))
    for bank in sorted(entries):
        rows = entries[bank]
        count, cycles = all_valid.get(bank, (0, 0))
        if sorted(rows) != list(range(count)):
            problems.append("bank %d: probe lines for entries %s of %d" % (bank, sorted(rows), count))
        merges = [rows[entry][0] for entry in sorted(rows)]
        max_ends = max(row[1] for row in rows.values())
        max_sum = max(row[2] for row in rows.values())
        sum_closes = sum(row[3] for row in rows.values())
        end_closes = sum(row[4] for row in rows.values())
        print("%4d %12d %-24s %9d %9d %5d/%-5d" % (bank, cycles, " ".join(map(str, merges)), max_ends, max_sum,
                                                   sum_closes, end_closes))
        if cycles == 0:
            problems.append("bank %d: never all %d entries valid" % (bank, count))
        for entry, number in enumerate(merges):
            if number == 0:
                problems.append("bank %d: no merge into entry %d" % (bank, entry))
        if max_ends < args.ends:
            problems.append("bank %d: at most %d ends by merging, %d wanted" % (bank, max_ends, args.ends))
        if max_sum < args.sum:
            problems.append("bank %d: merged sums reach %d, %d wanted" % (bank, max_sum, args.sum))

    for problem in problems:
        print("entry_summary: %s" % problem)
    print("ENTRY STATES %s" % ("MISSED" if problems else "REACHED"))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
