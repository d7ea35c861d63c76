Coalescing entry states
=======================

Up to release 1.6 no bench run brought a bank's coalescing entries past light traffic. Entry 5
never took a merge, no entry gathered more than two ends by merging, and no merged sum
reached 2^14. Mutants in the bank engine went unseen: draws with ``--seed 1`` caught only 25
of 30 over all modules and 16 of 20 in control logic on the base and on sram32, below the bar
of 26. The default draw's survivor 21 on sram32 turned out to be no such gap: it moves the reset
write of one entry's end count, which no output reads (*Top-level testbench*, "Known
weaknesses"). All eight levels share the bank
engine, so the gap was in every level.

The fix is a twelfth run, ``entries``, written from the specification's bank engine section
and the reference model by ``model/gen_cases.py`` with ``model/bank_sections.py``. The ECO
levels already run twelve cases, the most the bench takes, so there the same stimulus follows
that of ``critical`` in one run, ``critical_entries``, whose expected trace begins with every
line of ``critical``'s (a generator check, seen to fail on a spoiled copy). No file under
``rtl/``, ``eco/``, ``flow/`` or the constraints changed, and the layouts keep their released
DEF sums (release 1.7, steps ``layouts-1.0`` to ``layouts-1.6``).

What the run does
-----------------

The banks take turns for the first part, 170 cycles each, so that the event path is one bank's
alone. Short runs merge into entries 0 to 2, four armed records fill the event path behind
``ev_ready`` low, seven records of stall 2047 with end set merge into one entry while two older
armed entries block and are picked again between two single cycles of ``ev_ready``, and a last
run blocks entries 0 to 3 so that all six entries are valid while entry 5 takes a merge. Then
every bank blocks all six entries behind a full event path and loses records at the port FIFO
heads, answers ``BUSY`` for a blocked entry of every entry number and ``OK`` for a plain key,
and drains one entry per round in six rounds, so that every ordered pair of entries shows its
age order in the exact order of the events. Last come scenes per entry number: a merge after a
record for another index, a record in the cycle after the entry's pick, and two ends merged
between records without end. Every key is read back over the configuration link. The case is
35,401 cycles long (38,651 for ``critical_entries``).

States reached
--------------

``make entry-probe`` binds ``tests/probe/entry_probe.sv`` into every bank, runs the case in
the simulator and sums up the probe's lines with ``tests/probe/entry_summary.py``, which fails
when a bank misses a state and must fail on ``workload``. Every bank reaches the same states,
with 2,881 to 3,616 cycles of all entries valid. Bank 15 on the base RTL (release 1.7, step
``entry-probe``; the ECO RTL with ``critical_entries``, step ``eco-entry-probe``, gives the
same rows):

.. code-block:: text

   bank    all valid merges by entry           max ends   max sum  closes s/e
     15         3540 3 2 3 4 7 3                      7     14329     0/0
   ENTRY STATES REACHED

All six entries are valid at once (3,540 cycles in bank 15, most of them in the blocked rounds), every
entry 0 to 5 takes merges, one entry reaches an end count of 7 by merging (bits 0 to 2 set)
and a sum of 14,329 (seven records of stall 2047, past 2^13). ``workload`` reaches none of
these. The model's probe ``model/entry_states.py`` gives the same figures, and the generator
refuses the case if any bank falls short of them.

Not reached, and out of reach
-----------------------------

A merged sum of 2^14 needs nine records of stall 2047 in one entry, an end count of 8 needs
eight, and the closes on a full sum or on the end count need 33 and 16.
``model/merge_bound.py`` searches one bank exhaustively under the bank engine's rules, over an
abstraction that lets every drain raise an event or not, returns event credits in any cycle and
leaves other indices free to merge or allocate, so its bound holds for every input:

.. list-table::
   :header-rows: 1

   * - Traffic
     - Most records in one entry
     - Replayed in the reference model
   * - records alone (``--no-access --expect 7``)
     - 7
     - 7, every cycle equal
   * - with counter accesses 4 cycles apart at the bank (``--expect 13``)
     - 13
     - 13, every cycle equal
   * - with counter accesses 3 cycles apart (``--gap 3 --no-replay``)
     - 15
     - not replayed

With records alone the ready rule and the drain order cap an entry at seven records, which the
case reaches. An open entry is passed over only in a write cycle or for an older entry's pick,
so from its allocation in cycle a to its pick in cycle p, p - a - 1 = 2K + b, where K is the
number of older picks and b is 1 when cycle a+1 is a write. Each older entry is picked at most
twice, once refused behind a full event slot and once after the slot empties, so K grows with
the older entries. But each older entry also holds an entry out of F, and a record merging in
cycle t needs ready(t-2), that is F(t-3) >= T + X + R + 1. With F held, grants come every
cycle at F >= 4, two in three at F = 3, one in two at F = 2 and one in four at F = 1. In the
search's witness W is allocated in cycle 12 with three older entries, F <= 2, so ready is
clear in cycles 12, 13 and 17. Four older picks (cycles 13, 15, 17 and 19, writes in 14, 16,
18 and 20) put W's pick in cycle 21, and grants in cycles 10, 11, 14, 15, 16, 18 and 19 merge
in cycles 12, 13, 16, 17, 18, 20 and 21: seven records in ten cycles. More older entries add
two cycles of life each and take more than that away in grants.

Counter accesses lift the cap. An access that ends ``BUSY`` on a refused entry leaves only its
own index eligible in its cycle, so the watched entry is passed over once more, and an access
that matches nothing holds the pick until the switch and transport registers are empty while
the records in flight still merge. With accesses 4 cycles apart at the bank, the reference
model's spacing, one entry stays open for 21 cycles and gathers 13 records (sum 26,611, end count 13), and the
reference model replays that witness cycle for cycle. So 2^14 and an end count of 8 are
reachable at the ports, but ``entries`` does not reach them. Every access in the witness must
reach the bank in one given cycle, and a case's expected trace must hold over the link
timings that the generator sweeps (arrival offsets up to 30 cycles), so the witness cannot be
written as a case as it stands. This is a test gap and stays open.

The closes stay out of reach. The controller starts one request at a time, and the access and
return buses are registered (specification, "Configuration unit"), so a counter access reaches
a bank at least three cycles after the last one there ended. At that spacing the search's bound
is 15 records, short of the 16 ends and 33 records that a close needs. The specification's note
in "Merge", that an open entry drains within about 2N cycles, holds for records alone but not
with counter accesses.

Mutants
-------

Caught of 30 over all modules and of 20 in control logic. Before is the bench of release 1.6
(commit ``481af23``), after is that of ``1cb5e24``. The default draws come from the releases'
sign-off runs. The seeded draws ran with ``signoff run --only mutants --seed N`` (before, runs
``mut-pre-*``) and ``--only design,bench,coverage,mutants`` (after, runs ``mut-post-*``).

.. list-table::
   :header-rows: 1

   * - Level and draw
     - Before
     - After
     - Survivors after
   * - every level, default
     - 28/30, 20/20 (sram32 27/30)
     - 28/30, 20/20 (sram32 27/30), release 1.7
     - 10, 26 (and 21 on sram32)
   * - base, ``--seed 1``
     - 25/30, 16/20 (fails)
     - 27/30, 18/20
     - 4, 10, 12, 106, 108
   * - base, ``--seed 2``
     - 27/30, 18/20
     - 29/30, 20/20
     - 22
   * - sram32, ``--seed 1``
     - 25/30, 16/20 (fails)
     - 27/30, 18/20
     - 4, 11, 12, 106, 108
   * - sram32, ``--seed 2``
     - 28/30, 18/20
     - 29/30, 20/20
     - 22

Survivors before, by place, and what became of them:

.. list-table::
   :header-rows: 1

   * - Draw, mutant
     - Place
     - After (the catching run is ``entries`` in every row, from ``mutants.csv``; the part named is the one built for that fault)
   * - seed 1, 19
     - bank 15's access compare of entry 0 stuck off
     - caught by the ``BUSY`` reads of every entry number
   * - seed 1, 28
     - bank 2's end count of one entry loaded with the latest record's end bit every cycle
     - caught by the ends merged between records without end
   * - seed 1, 96
     - bank 1's blocked flag never set
     - caught by the losses at a blocked bank
   * - seed 1, 99
     - bank 7's merge of one entry taken for any index
     - caught by merges after records for other indices
   * - seed 2, 26
     - bank 6's access compare of entry 5 against entry 1's index
     - caught by the ``BUSY`` reads of every entry number
   * - seed 2, 31
     - bank 3's age order of one pair ignored
     - caught by the drain order of every pair
   * - seed 2, 98
     - bank 11's merge of one entry inverted
     - caught by merges into every entry
   * - seed 2, 108 (base) and 109 (sram32)
     - a condition at bank 6's end count loop
     - caught
   * - seed 2, 22
     - bank 9's entry 3 closed the cycle after its allocation
     - survives, a test gap
   * - seed 1, 4, 10/11, 12, 106, 108
     - see *Top-level testbench*, "Known weaknesses"
     - survive

The reasons for every survivor are in *Top-level testbench*, section "Known weaknesses".

Coverage
--------

Line and branch coverage are the same before (release 1.6) and after (release 1.7) on every
level: 651 of 653 lines (99.7%) and 237 of 239 branches (99.2%) on the four base levels, 658
of 660 and 244 of 246 on the four ECO levels. ``coverage/uncovered.txt`` lists the same two
places before and after, the saturation of a status counter (``pmu_config.sv:395``) and the
``test_mode`` arm of the reset synchronizer (``pmu_reset_sync.sv:41``), so the new run
removed nothing from it. The states of this record are register values that line and branch coverage does not
count, so it could not show the gap.

Bench time
----------

Wall time of each run in release 1.7's sign-off, on the RTL (sign-off's bench check, against
its 40 s for all runs together) and on the final netlist (the slowest of the four starts of the
gate-level check). ``entries`` is ``critical_entries`` on the ECO levels.

.. list-table::
   :header-rows: 1

   * - Level
     - ``entries``, RTL
     - ``hist_drops_carry``, RTL
     - other ten, RTL
     - all twelve, RTL
     - ``entries``, netlist
     - all twelve, netlist
   * - base
     - 0.57 s
     - 18.7 s
     - 1.0 s
     - 20.3 s
     - 16.4 s
     - 507 s
   * - ECO
     - 0.97 s
     - 19.9 s
     - 1.1 s
     - 21.9 s
     - 18.7 s
     - 516 s
   * - 1 GHz
     - 1.05 s
     - 19.3 s
     - 1.0 s
     - 21.3 s
     - 14.8 s
     - 459 s
   * - 1 GHz ECO
     - 1.27 s
     - 19.4 s
     - 0.9 s
     - 21.6 s
     - 14.1 s
     - 469 s
   * - compact
     - 0.73 s
     - 20.6 s
     - 1.0 s
     - 22.4 s
     - 16.2 s
     - 483 s
   * - compact ECO
     - 0.56 s
     - 21.7 s
     - 1.0 s
     - 23.2 s
     - 16.1 s
     - 477 s
   * - sram32
     - 0.92 s
     - 21.1 s
     - 1.1 s
     - 23.0 s
     - 15.2 s
     - 437 s
   * - sram32 ECO
     - 0.74 s
     - 24.9 s
     - 1.0 s
     - 26.7 s
     - 16.2 s
     - 442 s

Every level stays under 40 s on the RTL. On the final netlist the twelve runs take 437 to
516 s, far over 40 s, because ``hist_drops_carry`` alone takes 403 to 479 s there, as it did
before (476 s on the base in release 1.6). Sign-off's 40 s applies to the RTL bench; the
netlist runs are not held to it. ``entries`` adds 14 to 19 s on the netlist.

Not run
-------

The seeded draws ran on the base and on sram32 only, as asked; the other six levels ran only
their default draw, in the release. No case was added for survivor 22. The bound on records
per entry is for one bank with the specification's rules; it was not run against the RTL
beyond the probe's figures.
