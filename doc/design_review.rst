=============
Design review
=============

The plan was reviewed by reading it against the requirements, with concrete cases worked
through step by step. Each row below is a fault that the reviewers could show, the fix that
went into *Frangipani-PMU specification*, and the test or run that covers it. Tests are runs
of the top-level testbench (``+test=NAME``), described in the testbench's README.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - ``rst_n`` falls while ``cfg_in_valid`` is high. The link side learns of it two edges
       later, takes up to three beats and then flushes them, and an outstanding read never
       answers. With ``cfg_rst_n`` alone a response held by the controller is pushed after the
       flush, and every later response is one off.
     - high
     - A link reset, asserted by either reset, resets both FIFO sides and the controller.
       ``cfg_in_ready`` and ``cfg_out_valid`` close at a ``cfg_clk`` edge before the logic
       behind them resets. The ``link_reset`` status bit reports the loss.
     - ``reset_core``, ``reset_link``
   * - DR-2
     - Only the bank SRAMs were swept after reset, so the first end for a bin adds one to an
       unknown partial, and at two ends a cycle no histogram SRAM ever has a free cycle for a
       read.
     - high
     - The histogram SRAMs are swept with the banks, SRAM enables are held off in shift, and a
       histogram access takes its cycles after a bounded wait of 8 cycles, counting each
       displaced end in ``hist_drops``.
     - ``histogram`` (every bin zero after reset, reads at two ends a cycle), gate-level runs
       of sign-off
   * - DR-3
     - With ``ev_ready`` low and armed entries of bank 5 overflowing, the bank held every
       drain, filled in about 16 cycles, and within 50 cycles nearly every port dropped.
     - high
     - An update that would raise an event while the event slot is full is not written and its
       entry is marked blocked. The bank keeps draining other entries.
     - ``overflow``
   * - DR-4
     - After 32 records of stall 2,047 to one key, the 33rd opens a second entry and the 34th
       matches both, so an AND-OR select adds to a corrupted sum.
     - medium
     - Each entry has an open bit. An entry that would overflow is closed when its successor
       opens, and only open entries are compared.
     - ``burst`` (40 records of maximum stall and 20 end records to one key)
   * - DR-5
     - Under the sustained workload every bank SRAM is busy every cycle, so configuration
       accesses and the reset sweep had no SRAM time. About six reads filled a bank for good,
       and a 512-cycle sweep in mid-traffic dropped about 3,900 records.
     - high
     - A counter access holds the bank's arrivals until it has taken one SRAM cycle. The sweep
       writes one entry a cycle and the ports discard and count records until it ends.
     - ``dump``, ``reset_core``
   * - DR-6
     - With all eight ports sending to one bank in one cycle, ports 1 to 7 fall 1 to 7 records
       behind and stay behind while the load stays at 8 a cycle.
     - medium
     - None in hardware: a bank-side queue taking eight arrivals a cycle costs about 2,000
       cells a bank. The interface states the FIFO depth of 8 and how a held port catches up.
     - ``burst``
   * - DR-7
     - One end record every cycle always took lane 0, so both lane-0 SRAMs were busy every
       cycle and histogram reads waited without end.
     - medium
     - A lone end goes to the lane given by ``phase[1]``, which alternates every two cycles.
     - ``histogram`` (one end a cycle for 1,000 cycles)
   * - DR-8
     - With bank = victim XOR blocker XOR class, masters 0 to 3 blocking each other in class 0
       land in banks 1 to 3 and the block keeps 3 records a cycle.
     - medium
     - Bank = blocker XOR {victim[1:0], victim[3:2]} XOR class, a bijection that spreads those
       12 keys over 12 banks.
     - ``mix4``
   * - DR-9
     - Port 0 near x = 13 um requesting bank 7 with its arbiter near x = 222 um: register,
       hash, 209 um out, the arbiter, 209 um back and the FIFO enables took about 1,215 ps at
       RVT against 1,176 ps.
     - medium
     - The hash and bank decode sit in front of the port register, and the arbiters sit in the
       middle of the record pins' span.
     - placed timing of the loop at the slow corner, kept in ``runs/``

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-10
     - ``ev_ready`` is low and armed entry X of bank 0 keeps receiving end records. Each entry
       closes after 15 ends, so after 106 records every entry of bank 0 is blocked. The next
       bank 0 record then waits at the head of its port FIFO, and soon every FIFO is full and
       records for idle banks drop.
     - high
     - A bank whose entries are all blocked while its event slot is full sets its ``blocked``
       flag. The crossbar then removes that bank's records from the FIFO heads and counts them
       in ``blocked[P]``, so records for other banks keep moving.
     - ``overflow``
   * - DR-11
     - A counter read or preload ignored stall sums still waiting in the coalescing buffer. A
       read missed them, and a preload for a new window was later raised by the old window's
       sum.
     - high
     - A counter access holds the bank's arrivals, drains the entries of its own index first,
       and answers ``BUSY`` at once if one of them waits for a full event path. Records are
       thus ordered against the access by their arrival at the bank.
     - ``overflow`` (``BUSY``), ``random`` (reads and preloads during traffic)
   * - DR-12
     - A link reset forced ``cfg_in_ready`` and ``cfg_out_valid`` low straight from
       ``rst_n``, without a register, so they could change inside the neighbour's setup window.
     - high
     - The link reset is synchronized into ``cfg_clk`` and clears both outputs from their
       flops. The link's own logic resets two ``cfg_clk`` edges later and the ``clk`` domain
       eight ``clk`` edges after its synchronizer, so the port closes before the logic behind
       it resets.
     - ``reset_core``, ``reset_link`` (assertions on both outputs)

ECO review
==========

The ECO revision's section of the plan, as first written, was reviewed against the
requirements in the same way. It then looked only at the FIFO heads.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-13
     - Bank 9 holds a non-critical event with a critical one behind it while banks 0 to 3
       keep a critical head. The critical event of bank 9 waited 179 cycles, against 13 in the
       base revision, and a later non-critical event of bank 1 could leave before it.
     - high
     - While a critical event is queued in any bank FIFO, the queue sends only critical
       events, each picked bank sending its oldest one. A critical event written behind a lone
       normal event takes the head of its FIFO. A queued critical event waits at most 15 picks
       as a head and 31 behind a critical head. A critical update still in its bank's event
       slot or in a blocked entry gets no priority and waits for the normal events of its bank
       queued ahead of it, so a steady stream of critical events from other banks can hold it
       without limit. The plan states that limit.
     - ``critical``, ``critical_order``, ``critical_example`` (critical events written
       behind a normal head), model tests
   * - DR-14
     - A steady stream of critical events from banks 0 to 3 held every non-critical event of
       bank 9 for 180 cycles, its entries blocked, and 55 records were removed from port 4.
     - medium
     - None in hardware, because the requirements ask for strict priority. The plan states
       that non-critical events can starve and what that does to ``blocked[P]`` and ``BUSY``.
     - ``critical``
   * - DR-15
     - The interface description said only that events leave round robin over banks, so a
       bench written from it expected 1, 4, 9, 9 for the plan's own example, where the ECO
       sends 4, 9, 1, 9.
     - medium
     - *Frangipani-PMU interface*, section Event, gives each revision's pick rule, the
       pointers and their reset, and a row for banks that meet at the event output.
     - ``critical``, ``overflow``

Review of the speed grade plan
==============================

The plan's section on the 1 GHz speed grade was reviewed against release 1.0's records. Each
row gives the finding, the change it led to and the run that answers it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Answered by
   * - SG-1
     - The plan's list of paths came from the three worst endpoints of each group and left out
       the histogram's read, increment and write (-37 ps at 1,000 ps), the crossbar loops,
       which are about 100 ps worse at the clock tree stage than routed, and ``ev_ready``.
     - high
     - Route4 timed at 1,000 ps with every endpoint under +200 ps listed by loop, at the clock
       tree stage as well. Prefix incrementers in the histogram and the counters, a split
       prefix adder in the bank, late selects in the configuration response and the event
       FIFO counts.
     - run ``triage-1ghz`` (*Triage of route4 at 1 GHz*), and the speed grade's routed worst
       paths (``runs/speed_grade_paths.txt``, release 1.1)
   * - SG-2
     - Route4's drop scaled to 1 GHz comes to the limit, and bank 12's SRAM is fed sideways
       over M8 with nothing left to widen.
     - high
     - The drop at 1 GHz power was analysed on route4 at five bump origins (2.97% at
       17.442 um). The M8 straps turned out to be off their rails; the speed grade puts them on
       rails of their own net at twice the density, with the bump landing unchanged.
     - run ``triage-1ghz``, *Power grid of the speed grade*, and the speed grade's sign-off drop
       and ``make speed-grade-bump-range`` in release 1.1
   * - SG-3
     - The record input path needs 470 ps, so at the 850 MHz input delay of 530 ps it misses by
       35 ps at 1,000 ps, and ``ev_ready`` loses 83 ps at 590 ps.
     - medium
     - The budgets keep their share of the period (451 and 502 ps), which is a condition on
       the neighbour. The integration notes state it and give the block's room at both splits.
     - the speed grade's interface timing tables in *Integration notes*, section The 1 GHz
       speed grade
   * - SG-4
     - Sign-off runs the bench at 1.0 ns while ``cfg_clk`` stays at 2.5 ns, a link beat of 2.5
       ``clk`` cycles where the cases were checked from 2.0 to 2.4.
     - medium
     - None in the cases, which are locked. A case that fails for its stimulus timing would
       stay in as a listed miss.
     - the locked bench and gate-level runs in the speed grade's sign-off (release 1.1)
   * - SG-5
     - Hold repair put 94 to 123 ps of buffers between the write-data multiplexer and
       ``wd_in``, on the forward's shared endpoint, which turns +58.8 ps into -117 ps at
       1,000 ps.
     - medium
     - The speed grade meets that hold with delay cells on the multiplexer's short legs
       (``pending_data``, ``drain_valid``, ``sweep_active``) before hold repair
       (``flow/sram_hold.tcl``), so the forward has no hold buffer.
     - the forward's routed worst path at SS and the SRAM's worst hold at FF of the speed
       grade (``runs/merge_loop.rst``)

Review of the grid repair plan
==============================

The plan's section on repairing the 850 MHz grid was reviewed against the flow's grid
script, the grid records of route4 and the speed grade, and the DRC deck.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Answered by
   * - GR-1
     - With the offset corrected, each net keeps about 7,100 of 12,700 um of M8, nearly all
       of it in the strip south of the SRAMs. Straps across the tiers meet the other net's
       stacks over the SRAMs and lose their channel pieces too, so the channels and the SRAMs
       stay fed from M9 alone.
     - high
     - M8 is drawn by region after routing (``flow/grid_repair.tcl``): on rails of its own
       net in the strip and in each channel, and over an SRAM only above the macro's own M4
       pins of that net. ``flow/m8_regions.py`` counts each region's length from the DEF, and
       the documents give those figures.
     - the candidates' M8 length by region and drop at five bump offsets, in the run record
       *Grid repair of the 850 MHz revisions*
   * - GR-2
     - Rebuilding the ECO revision on the repaired base reruns its repair, legalization and
       routing on new parasitics, which can change base layers that have shipped, and the
       release's check of release 1.0's DEF sums would fail.
     - high
     - Both revisions are built as released and checked against release 1.0's sums, and the
       one strap script then runs on each. The base level's ``[frozen]`` table starts from
       release 1.0's base DEF and keeps netlist, placement, base layers, clock tree, pins, pin
       order, outline and M1 to V7. The ECO revision gets the same check against its own
       release 1.0 DEF (``make eco-metal-frozen``), and its ``[frozen]`` against the base is
       unchanged.
     - both sign-offs with their ``[frozen]`` checks, ``make eco-metal-frozen``, and release
       step ``layouts-1.0``
   * - GR-3
     - The deck's M8.S.8 asks 1 um from any M8 edge of 1 um or more to every other M8 shape,
       the stack pads included, so its markers grow with strap length at any pitch.
     - medium
     - Candidates are compared by M8 markers per 100 um of strap on the same DRC seeds, and
       chosen mainly on the drop and the coverage by region, at pitches that keep both nets on
       their own rails (1.62 or 2.70 um). The first draw of the chosen grid also showed
       notches at SRAM edges (M8.S.3, M8.W.1, M8.L.1), where a strap partly overlapped a piece
       of its own net, and the speed grade's showed a pad end left sticking out of a strap end
       (M8.L.1, M8.S.5). The script now keeps 0.12 um from such pieces and stops short of such
       pads, and the later draws had none.
     - the M8 markers per 100 um on seeds 13 and 17 for each candidate, in the same record

Review of the speed grade recovery plan
=======================================

The plan's section on building the speed grade from the released RTL, with spare cells, was
reviewed against the flow's placement and scan scripts, the event queue's RTL, the ECO and
speed grade records and the sign-off help.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Answered by
   * - SR-1
     - Placement runs global placement and the scan stitch at once, and the scan enable is
       connected only when the flops are swapped in at the floorplan. Spare flops created
       after the stitch are in no chain, and with every input tied they stop the stitch or
       load a constant during shift.
     - high
     - ``flow/spare_cells.tcl`` runs between global placement and the stitch. A spare flop
       takes its clock from the ``clk`` port's net, its scan enable from ``scan_en``, and
       only D is tied, so the stitch puts it in a chain by place like any other flop.
     - the floorplan and scan shift own checks of run ``sgr-2`` (16 chains, 12,039 flops,
       the 45 spare flops among them), and ``runs/spare_cells.txt``, whose check fails on
       a spare flop taken out of its chain
   * - SR-2
     - A spare flop hung on the nearest leaf by place can land on a FIFO slot's gated clock
       or on ``cfg_clk``, so a flop taken up by the ECO would tick only on slot writes or
       cross into the configuration domain.
     - high
     - Every spare flop is on the ungated ``clk`` root before the tree is built, and the
       tree builder gives it a leaf of that clock. The spare record traces each one's clock
       to the port through buffers alone.
     - the leaf and chain of each spare flop in ``runs/spare_cells.txt`` (its check fails on
       a spare flop clocked from a clock gate), and the clock tree own check of ``sgr-2``
   * - SR-3
     - At 1 GHz the released event queue has little slack, and a metal-only ECO cannot
       resize a spare or change its threshold voltage, so a table by count and distance does
       not show that the critical-first patch meets 1 GHz.
     - high
     - ``make speed-grade-spare-trial`` synthesizes the patch against the routed layout's
       arrivals at 1,000 ps, maps it onto the real spares and times it at SS, TT and FF with
       estimated wires, with what-ifs of faster and stronger spares. The spare kinds and
       counts follow its result. The trial shows the patch short of setup at SS with any
       spare set tried (record *Speed grade from the released RTL*), so the critical-first
       order at 1 GHz needs a patch of another structure, not more spares.
     - the trial's timing at the three corners in the record and ``runs/spare_trial.txt``
   * - SR-4
     - Kinds taken from the 850 MHz patch hold no buffer and no delay cell, so slew and hold
       on the patch's wires could not be repaired.
     - medium
     - Every cluster holds buffers of three strengths (``BUFx2``, ``BUFx4``, ``BUFx6f``) and
       delay cells (``HB1xp67``, ``HB3xp67``, and ``HB2xp67`` beside the arbiter).
     - the spare table by function in ``runs/spare_cells.txt``, and the trial's hold at FF
       (+19.8 ps, and no slew or load miss on the 351 touched nets)
   * - SR-5
     - The own RTL's setup gain was read from sg-5's sign-off against sg-0's and sg-1's flow
       figures, which may differ from sign-off by about 25 ps.
     - medium
     - Only sign-off figures are compared: sg-5 against ``sgr-1``, the first sign-off of the
       new layout.
     - the before-and-after table of the record, both columns from sign-off

Review of the critical-first ECO plan of the speed grade
=========================================================

The plan's section on the critical-first ECO of the speed grade was reviewed against release
1.3's recovery record and spare trial, the event queue's RTL and ECO patches, the ECO
revision's sign-off configuration and the speed grade's limits. The runs named are in the
run record *Critical-first ECO of the speed grade*.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Answered by
   * - CE-1
     - The cone's slack was to come from the ECO RTL built whole at 1 GHz, whose one shared
       selection is sized and placed freely, while the patch is a second round-robin on
       fixed spares. On release 1.3's layout the spares alone cost about 73 ps.
     - high
     - The whole build (``sgw-1``, +40.4 ps at global route) only shows that the function
       closes at 1 GHz. The cone's target (135 ps of setup uncertainty in the flow) comes from
       the patch mapped onto the spares and timed with the trial's estimate; the trial on a
       placed copy of the final base (``sgb-1-placed``) is kept as a record.
     - ``sgw-1``, ``sgb-1-placed`` and the trials of ``sgb-t1`` to ``sgb-t4``. The placed copy
       read -57.8 ps where the routed base closed, so it is listed as open that it cannot set
       the target by itself.
   * - CE-2
     - Spares re-chosen after the trial give a new placement, tree, chain order and routing,
       so the base that ships would never have been tried.
     - high
     - The last step before the base is final is the trial and its routed, extracted check
       on the final base with its final spares. The ECO revision is that check carried
       through sign-off.
     - ``runs/spare_trial.txt`` on ``sgb-1`` (+2.5 ps at SS, estimated), the routed ECO
       (+39.2 ps in the flow) and ``sge-1``'s ``SIGNOFF PASS``; ``make release`` repeats the
       trial and compares it with the committed excerpt
   * - CE-3
     - Counting flops added as registers minus a total, and cells as added plus moved, reads
       the same whether the ECO takes four spare flops or sixteen, and 0 cells for 192 spare
       gates.
     - high
     - The own check ``spare_use`` (``flow/spare_use.py``) counts against the base's spare
       table: a spare is taken up when an input leaves its tie net or its output drives a
       new load. Sign-off's figures see such a spare as unchanged, so its goals stay as a
       second count that reads 0 and 4.
     - ``make speed-grade-eco-spare-use``: 215 of 300 cells and 4 of 6 flops on ``sge-1``,
       and 301 of 300 and 7 of 6 on the two spoiled netlists, which fail
   * - CE-4
     - Pin loads of the tapped nets, the reset net among them, slowed a base endpoint outside
       the patch by about 28 ps in release 1.3's trial, and a metal-only ECO cannot resize the
       tapped drivers.
     - medium
     - The trial lists every endpoint whose slack the patch changes, and the cone covers the
       tapped nets' base fanout. A tap that slows a base path would be isolated by a spare
       buffer; none needed one.
     - the trial's endpoint list (worst base endpoint +100.5 ps, 2.9 ps lost), and
       ``sge-1``'s sign-off, whose setup at SS equals the base's, +44.5 ps

Review of the compact derivative plan
=====================================

Four findings on the plan's section on the compact derivative, worked from the released
layout, the pin plan, the bump landing and the loops, with the fix and the run or test that
answers each. The runs named are in the run record *Compact derivative at 850 MHz*.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Answered by
   * - CD-1
     - A ``fakeram7_256x32`` column is narrower than the 10 um between pad columns, so the
       stated bump range depends on where the histogram columns stand modulo 20 um. An SRAM
       with no fed strap of a net would draw its current down its own M9 straps, about 40 to
       80 mV against 21 mV.
     - high
     - The generator places the histogram columns in whole sites so that every SRAM has three
       or more feed points of each net at every offset from 10.368 to 19.818 um, counting
       only straps wholly over a histogram SRAM, and the floorplan stage checks the feed
       points on straps with via stacks into each SRAM and stops on a gap. The west column
       stands behind the first bank pair, because no position near the west end keeps the
       range.
     - ``make compact-check-feed-points`` (176 offsets pass; the copy with a histogram SRAM
       moved 2.16 um has 45 gaps), candidate ``cpb-c3``, whose drop at 19.818 um was 28.0%,
       and the drop at the five offsets on ``cpb-1``
   * - CD-2
     - The derivative can't meet the 52% starting utilization, so a floorplan check that holds
       every level to 45 to 60% fails on its first landing.
     - medium
     - The die cap takes the place of the starting utilization for the derivative only. Its
       utilization is derived and reported, and the checks read each level's own targets.
     - ``make compact-check-floorplan`` and ``own-check-utilization`` on ``cpb-1`` (63.5%
       derived, die 34,997 um2), each failing on its spoiled copies, and the released base's
       checks unchanged (52.3%, 45 to 60%)
   * - CD-3
     - Synthesis keeps RTL names only on flops and SRAMs, so unit areas found by name
       undercount the crossbar and the gates between registers.
     - medium
     - The region sizes come from synthesis's area report by module, and the generator stops
       unless the report's cells equal the flat netlist's and the units add up to its area.
     - the generator's table in Floorplan, *Compact derivative* (units 8,089.4 um2 against the
       netlist's 8,089.4 um2)
   * - CD-4
     - The request and grant loop runs from the port FIFOs under the record pins to the
       arbiters in the middle of their 189 um span, which the smaller die does not shorten.
     - low
     - The loop's slack is judged with the other loops' on every candidate at placement and
       global route.
     - the loops of ``cpb-c3`` (port head to port pop +122.2 ps and bank ready to port pop
       +135.5 ps at global route) and of ``cpb-1`` after sign-off

Review of the 32-bit memory derivative plan
===========================================

Five findings on the plan's section on the derivative with 32-bit counter memories, worked from
the RTL, the kit's views, the loop, the grid, the feed window, the CI time and pin access, with
the fix and the run or test that answers each. The runs named are in the run record
*Derivative with 32-bit counter memories*.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Answered by
   * - MD-1
     - The stall half's carry decides the write enable of both halves and the arm bit written
       into the high half, so the read-modify-write loop now runs between two SRAM clock pins.
       On leaf nets that split near the root it would pay up to 58 ps of skew and derate
       against its +58.4 ps.
     - high
     - Both halves of a bank hang on one clock buffer placed between their clock pins, the
       flow checks it, and the paths from one half into the other are a loop group of their
       own.
     - ``own-check-bank-clocks`` on ``s32b-1`` (16 of 16 banks), failing on a copy with bank
       0's high half on the leaf of ``ev_valid``; the group at global route (+97.9 ps) and
       with sign-off's parasitics (+135.0 ps)
   * - MD-2
     - A check that only asks for a via stack into each supply net passes a layout known to
       fail the drop, as compact candidate ``cpb-c3`` did.
     - medium
     - The floorplan stage counts, at every origin step of the range, the feed points on the
       M9 straps that reach each macro directly or through continuous M8 over its group, and
       stops on a gap.
     - ``make sram32-check-feed-points`` (176 offsets pass; the copy without the M8 over the
       tiers has 5,042 gaps), and the drop at the five offsets on ``s32b-1`` (2.23% worst)
   * - MD-3
     - The feed window was worked for one net; for both it is about 5.3 um, so at most 16
       narrow columns fit with direct feeds, against 18.
     - low
     - No macro relies on a direct feed: each back-to-back pair shares M8 straps over its
       supply pins, and the generator places each pair where a strap of each net over it is
       fed at every offset with 0.27 um to spare.
     - the generator's table in Floorplan, *Derivative with 32-bit counter memories*, and the
       feed check as in MD-2
   * - MD-4
     - Two more levels push CI further over its 20 minutes.
     - medium
     - CI runs in four lanes side by side, by build folder, with the derivative's two early
       checks in a lane of their own and early checks of all eight levels.
     - ``.ci/run`` on a clean clone with an empty HOME (run ``ci-1.6`` in the run table)
   * - MD-5
     - Only M6 can carry a far half's wires over the near half, and the grid's stacks put pads
       on M6 at the supply pins' rows.
     - low
     - The chosen floorplan puts the halves on both sides of their channel, so no pin wire
       crosses a macro. The arrangement with the far half behind was laid out too, and its M6
       use over the tiers counted at global route.
     - M6 over the SRAMs at global route: 46.6% (``s32-c1``), 47.1% (``s32-c2``), 44.6%
       (``s32b-1``), against 36.0% in the released base
