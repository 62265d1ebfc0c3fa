Design review
=============

The plan was reviewed against the requirements before design work began, and
again after it was fixed. Each finding below is a case that was worked
through the plan and failed. The plan was changed for every serious
finding, and the specification states the result. R1 to R10 and the six
lesser findings L1 to L6 come from the first review, S1 to S4 from the
second, and T1 to T3 from the review of release 1.0. C1 comes from the
review of ``CTRL.count_freeze`` in release 1.3, G1 to G3 from the review of
the 950 MHz grade (Grade 950). E1 and E2 are faults found in release 1.5
and mended in release 1.6, E3 and E4 faults found in release 1.6 and mended
in release 1.7. H1 to H4 come from the review of release 1.7's held sets.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 31 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Loads with tags 10, 11 and 12 map to set 0 of bank 0. Tags 11 and 12
       issue first and take both ways, so tag 10 at ``rob_head`` is replayed
       for a full set for ever, and neither younger load can commit.
     - serious
     - When the operation at ``rob_head`` finds its set full of younger live
       entries, the younger entry is reported on ``viol`` as a full-set
       eviction and the ROB flushes from it.
     - ``+test=directed`` for a load and a store at the head, ``+test=random``,
       the message model's liveness property, which asks only for a path on
       which the oldest operation is accepted, and the message model's
       starvation invariant (see E1)
   * - R2
     - With age counted from ``rob_head``, a store that had committed but
       not yet been retired looked younger than every operation. A later
       load skipped it and read stale data, and a flush from a younger tag
       removed it.
     - serious
     - Tags are ordered by the sign of their difference within a span of
       512. A committed store stays older, keeps forwarding and is never
       flushed, and only its retire handle frees it.
     - ``+test=flush``
   * - R3
     - A store is live in way 0 of set 0. A load to set 0 and a second store
       to set 0 of the same bank issue together. The store's write of way 1
       and the load's read of the row share an edge, so the load misses the
       first store. The mirror case misses a violation.
     - serious
     - A load and a store granted to one bank with the same set collide, and
       the younger is replayed.
     - ``+test=directed``, the pipeline model's SRAM access check, and the
       SRAM model's read-during-write check in every run
   * - R4
     - A store to 0x0_0000_1000 and a load from 0x0_0400_1000 agree in bits
       [25:0], and the load forwarded the store's bytes.
     - serious
     - Store entries keep address bits [47:26] in flops, and forwarding needs
       them equal. The violation check stays on the partial address, where a
       false match only costs a flush.
     - ``+test=directed``, ``+test=workload`` and ``+test=random``, and the
       message model's data check
   * - R5
     - The store verdict came in cycle 7 and its violation report in cycle 8,
       so the ROB could commit the store and a younger load before the report
       named the load.
     - serious
     - The store verdict comes in cycle 8 with its violation report.
     - the check in every run that no violation comes after its store's
       verdict
   * - R6
     - The flush reached arbitration and the entries one cycle after its
       register, and operations issued one and two cycles before it slipped
       between the two and became entries that were never freed. Reports in
       flight named flushed loads whose tags had been reused.
     - serious
     - The flush tag is compared in one cycle with every entry, every
       operation and every report in flight, and an allocation in that cycle
       takes the result.
     - ``+test=flush``, ``+test=random``, and the pipeline model's flush check
   * - R7
     - Revision a was 453 by 206 um with an 8 um south strip. Cutting a tenth
       on the row and track grid left partitions at most 80.2 um tall, 56.6%
       to 58.2% utilized, above the 56% limit of revision b.
     - serious
     - The outline is derived from revision b, revision a's south strip is
       the cut, and one partition layout serves both revisions.
     - ``make floorplan-check-top`` and ``check-outline``, which check the
       outline of both revisions and compare the kept edges
   * - R8
     - ``core_rst_n`` is asserted while an entry is live. No write names its
       row during reset, so its clock gate stays closed and the entry is still
       live afterwards, forwarding stale data.
     - serious
     - The clock gate's enable includes the synchronized reset, and the
       minimum reset length counts the gate's latch.
     - ``+test=reset``
   * - R9
     - About 12,000 scan flops of 0.36 um2 alone exceed the planned 3,520 um2
       of cells, so a partition of 94 by 87 um would start near 59%
       utilization.
     - serious
     - The area is estimated from the flop count, about 11,800 um2 at 52%,
       and the outline is recomputed from the trial synthesis before pins are
       placed.
     - trial synthesis (runs 001 and 003 in runs/), and the start utilization
       check of ``make floorplan-check``
   * - R10
     - Three loads and two stores a cycle allocate five entries a cycle, but
       four retire handles free only four, so the sets fill and throughput
       falls to about 4.1 operations a cycle.
     - serious
     - Load entries are freed when ``rob_head`` passes them, and retire
       handles serve stores only.
     - ``+test=workload``, figures ``loads_per_cycle`` and
       ``stores_per_cycle``
   * - L1
     - A whole-filter clear and an allocation in the same cycle lost the
       increment, so a later lookup could miss a live entry.
     - lesser
     - The allocation keeps its increment.
     - ``+test=filter``, and the pipeline model's counter check
   * - L2
     - After a flush, entries drain at one entry a filter a cycle, so their ways
       stay busy and operations to those sets replay.
     - lesser
     - No change. The drain rate and its effect on throughput are stated
       (see Specification, Drain rate).
     - ``+test=flush``, and the pipeline model's drain check
   * - L3
     - Saturated counters clear only when their array empties, so a filter
       can degrade to reading on every lookup.
     - lesser
     - No change, because it costs power and not correctness. The
       ``FILTER_SKIPS`` counter shows it.
     - ``+test=filter``
   * - L4
     - The SRAM timing views are typical-only, so every stage that starts or
       ends at a macro rests on a typical figure.
     - lesser
     - No change to the design. Sign-off derates the views by 10%, and the
       figures that rest on them are marked as estimates.
     - sign-off's check of the 10% derate in the constraints, not yet run
   * - L5
     - The kit's behavioural model of the register files has one port and
       ORs each write into the row, so it cannot show the read-during-write
       hazard.
     - lesser
     - The project has its own 1R1W model with a bit mask, which returns X
       on a read of a row written at the same edge.
     - the SRAM model's read-during-write check in every run
   * - L6
     - A load replayed for needing two stores kept its entry visible to the
       violation check until it was freed, which could add a report.
     - lesser
     - The cancelled entry holds its way for one cycle, is then draining and
       is seen by no compare (see Interface, Allocation).
     - ``+test=directed``
   * - S1
     - A retire handle for a load arrives after the load has left and a newer
       load has taken the same way. The handle frees the newer live load, and
       a violation against it is lost.
     - serious
     - Loads are freed only by ``rob_head``. A handle that names a load is
       ignored and counted in ``RETIRE_IGNORED``.
     - ``+test=directed``, and the pipeline model's retire handle inputs
   * - S2
     - A younger store whose partial address aliases the load's hides the
       true older store in the youngest-store selection, so the load takes
       stale data from the cache.
     - serious
     - A store is a forwarding candidate only when bits [47:26] are also
       equal, and this is applied before the youngest-store selection and the
       two-store check.
     - ``+test=directed``, and the message model's data check
   * - S3
     - No rule said which loads already in flight still see a store that is
       being retired.
     - serious
     - The cut is by issue cycle. Loads issued before the handle's cycle see
       the store and later ones do not (see Interface, Freeing).
     - ``+test=directed`` and ``+test=flush``
   * - S4
     - It was undefined whether a flushed operation still gets its verdict,
       so the core could not match verdicts to issue slots.
     - serious
     - Every taken ``_valid`` gets a verdict at its fixed latency, and the
       core discards those of flushed operations.
     - ``+test=flush``, and the verdict check at fixed latency in every
       run
   * - T1
     - Shift mode held ``scan_en`` at 1 by case analysis and func mode at 0,
       so the change between shift and capture, into the scan enables of
       2,241 endpoints at the top and 10,856 in each partition, was timed in
       no sign-off mode and was missing from the hand-off constraints.
     - serious
     - Shift mode leaves ``scan_en`` free under its input delay on each
       chain's clock, and bounds the delay on the other clock by one shift
       period (see Specification, Timing exceptions).
     - sign-off's timing of shift mode at both levels, setup at SS and hold
       at FF (record 010)
   * - T2
     - In shift mode the tester drives each reset pin on its clock through
       the bypass, yet ``set_false_path -hold`` removed its hold and removal
       checks, a false path within one clock with nothing to prove it.
     - serious
     - Shift mode times both reset pins as inputs on their own clocks with
       the scan ports' budget, and keeps recovery, removal, setup and hold.
       Mission mode keeps the asynchronous bound.
     - sign-off's timing of shift mode (record 010)
   * - T3
     - Revision b's fence over the west column lost the APB unit's
       registers at the scan swap but stayed in place while the clock trees
       were built, so the ``apb_clk`` root and the root of one ``u_csr``
       gated tree were moved out of it, and ``core_clk`` spread over 137.5
       ps at SS.
     - lesser
     - The fence is removed before the trees are built, the scan swap keeps
       a flop's group, and the fence names its members. Since release 1.4
       the members are the unit's registers, clock gates, synchronizers and
       tie cells, and revision b's base was laid out again with them in
       the column.
     - sign-off of revision b, ``scripts/clock_latency.py`` (record 011),
       ``make check-apb-place`` (record 016)
   * - T4
     - The layout flow's merged mode kept the mission mode's false hold
       paths from both reset pins, so hold repair never saw the removal
       checks that shift mode times at the synchronizers, and revision b's
       ``apb_rst_n`` removal at ``u_apb_reset_sync.stage2_q`` held +0.3 ps at
       FF in shift mode, under the top's 2 ps hold margin.
     - lesser
     - The merged mode gives both reset pins the shift mode's input delays on
       their own clocks, under the mission bound for setup, and keeps their
       hold and removal checks.
     - sign-off's timing of shift mode at FF in both revisions (record 013)
   * - T5
     - The register files' read clocks ran in every cycle. The kit's
       register files draw each clock pin's energy at every edge, read or
       not, which was 14.96 mW of the partition's 32.2 mW at TT on its
       workload, while the workload reads the arrays in 15% to 42% of its
       cycles.
     - lesser
     - Each SRAM wrapper gates its read clock with the project's clock gate
       on the read enable, test enable on ``scan_en``. The read data holds
       between reads, so the outcome at the ports is unchanged.
     - both testbenches on RTL and netlists, sign-off's equivalence and
       power of the partition (record 013)
   * - C1
     - ``CTRL.count_freeze`` is set and ``core_rst_n`` falls. The freeze
       holds every counter's gate enable low, the reset term included, so a
       freeze that stayed set through the reset would leave the counters at
       their old values, frozen, after the core came out of reset.
     - serious
     - ``count_freeze`` is cleared at the first edge of the core reset, like
       ``filter_disable``, and the registered reset opens every counter's
       gate from the second edge, so the counters are zero from the second
       edge on (Specification, Performance counters). The minimum reset of
       40 cycles is unchanged.
     - ``+test=freeze_reset``, a reset in traffic and one with the core
       idle, each with the freeze set
   * - G1
     - The grade was planned in revision a's 646.272 x 293.760 um outline.
       A new layout needs new masks, so it ships on the next stepping, whose
       data TLB takes the bottom 34.56 um of that outline. A bound on the
       die's area alone would also pass a 600 x 316 um die.
     - serious
     - The grade takes revision b's outline and pins, and the
       specification's limits bound the die's width, height and area at both
       levels.
     - sign-off's goals of ``lsq_bank_950`` and ``lsq_top_950``, and the
       grade's own checks ``check-kept-edges`` (kept edges against revision
       a) and ``check-pin-order`` (south pins in revision b's order)
   * - G2
     - At 950 MHz the register files draw 5.6% more than the 1.5 and 2.5 mW
       taken at 900 MHz, so the partition's power and drop would be
       undercounted.
     - serious
     - The partition's limits take 1.59 mW for each 64x64 array and 2.64 mW
       for each 128x64 array.
     - sign-off's ``power`` and ``ir`` of ``lsq_bank_950``
   * - G3
     - The plan took each level's worst 900 MHz path as the start of every
       path class. The top's worst path is a load port input and the
       partition's is a pin that the top ties off, against the partition's
       own 650 ps budget, so the gain each level needs was misstated.
     - lesser
     - The plan gives the loss of each port group and of full-cycle paths,
       and the partition's budgets follow the share rule (Grade 950, Clock
       and budgets), ``bank_id`` included.
     - record 017, the first timing of release 1.4's layouts at 950 MHz by
       path class, and ``make check-bank-ids``
   * - E1
     - Loads with tags 10, 11 and 12 map to set 0 of bank 0, tags 11 and 12
       hold both ways, and tag 10 at ``rob_head`` evicts tag 12. The core
       fetches tag 12 again after the flush and issues it before tag 10, so
       tag 12 takes the freed way, the eviction repeats, and tag 10 is
       replayed for ever.
     - serious
     - After the eviction the bank holds the set for the operation at
       ``rob_head`` in that array, and replays every other tag of the set
       with ``REPLAY_FULL`` until ``rob_head`` differs from its tag or a flush
       covers it. The oldest operation then gets the freed way on its first
       issue after the drain (see Interface, Held sets).
     - ``+test=eviction_hold_load`` and ``+test=eviction_hold_store`` of the
       top testbench, the matching cases of the partition testbench, and the
       message model's starvation invariant
   * - E2
     - ``core_rst_n`` falls just before the ``apb_clk`` edge that starts the
       completing cycle of a core-side read. The pin cleared the APB side's
       reset synchronizer at once, and its output reached the data inputs of ``failed_q``,
       ``pslverr_q`` and ``prdata_q``, which the core reset does not clear, so
       the completing cycle could carry any mix of ``apb_pslverr`` and data
       bits.
     - lesser
     - The APB side samples the pin through a two-flop data synchronizer on
       ``apb_clk`` (``u_core_reset_apb_sync``), and ``core_rst_n`` clears
       only ``u_core_reset_sync``. ``STATUS.core_in_reset`` and the failure
       of a transfer follow the pin two ``apb_clk`` edges late (see
       Interface, Transfers).
     - sign-off's crossing check, with the core reset's entries narrowed to
       the synchronizers, ``make check-reset-domains``, and
       ``+test=reset,core_reset_view``
   * - E3
     - ``rob_head`` is 344 and every operation is a load of bank 3. Loads
       345 and 347 fill set 62 and loads 346 and 348 fill set 28. Load 344
       goes to both sets, evicts 347 in one and 348 in the other, and each
       eviction moved the one hold of the load array to its own set. The
       flushed load of the set that was no longer held took its freed way
       again, so from cycle 23 the same 14 cycles repeated and 344 was
       replayed for ever.
     - serious
     - Each array holds each of its sets on its own, with one tag for all of
       them, so a hold in one set leaves the others standing (Interface, Held
       sets).
     - ``+test=head_two_sets`` of the top testbench and the matching case of
       the partition testbench
   * - E4
     - ``rob_head`` is 40. Stores 43 and 48 write the two halves of one
       granule and load 53 holds way 0 of its set. Load 56 of the whole
       granule gets ``REPLAY_TWO`` every seven cycles, and its cancelled
       entry keeps way 1 live or draining whenever load 40, issued two cycles
       after it, looks at the set. Load 40 got ``REPLAY_FULL`` with no
       eviction, because the ways were not both live, and was never taken.
     - serious
     - The set is held for the operation at ``rob_head`` whenever it finds no
       free way, draining ways included, so the way that the drain frees goes
       to it (Interface, Held sets).
     - ``+test=head_replay_two`` of the top testbench and the matching case
       of the partition testbench
   * - H1
     - ``rob_head`` is 100 and load 100 waits on a held set of bank 0 whose
       way 126 drains after a flush that left 101 entries draining. Seven
       younger loads a cycle in the other cycles take low ways of other sets
       and get ``REPLAY_TWO``, and each cancelled entry drains ahead of way
       126 because the drain frees the lowest index first. Way 126 is free
       from cycle 788, not 102, and load 100 is taken on its 100th issue.
     - lesser
     - None in the RTL, because the wait is bounded: in each cycle in which
       the head's operation reaches the bank its array allocates nothing, so
       the draining entries below its way run out. Interface, Freeing states
       that entries of lower index delay the drain.
     - none, worked by reading and a count of the drain
   * - H2
     - Loads A and B of tag 40, at ``rob_head``, go to sets 5 and 9 of bank
       2 in one cycle. B loses the collision to A on the earlier port, never
       reaches the bank and starts no hold, so a younger load takes the way
       that drains in set 9 and B later needs an eviction of its own.
     - lesser
     - None in the RTL, because B reaches the bank once A has been taken.
       Interface, Held sets states that the bound holds from the first issue
       that is not replayed for a collision.
     - none, worked by reading
   * - H3
     - Load 40 at ``rob_head`` finds its set full in the cycle of a flush from
       40. The hold started although the flush removed the load, and stood
       until ``rob_head`` moved, so younger loads to the set got
       ``REPLAY_FULL`` with both ways free.
     - lesser
     - An operation that the flush of its own cycle covers starts no hold,
       so a flush from the head's tag ends every hold of it and starts none
       (Interface, Held sets).
     - ``+test=random +seed=3`` of the top testbench (load 447 in cycle
       2069) and the flush part of the partition's ``case_hold_edges``
   * - H4
     - Verdicts, Where requests meet and Integration still said that
       ``REPLAY_FULL`` means both ways in use and that the hold replays
       every other operation of the set, which missed operations of the
       head's own tag, the other array and sets held with a free way.
     - lesser
     - The documents state the outcome of a held set in each of these places
       and in the table of Where requests meet.
     - none, a change of documents
