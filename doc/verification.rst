Verification
============

The block is verified at the top level by the self-checking testbench
``lsq_tb``, which drives every core and APB port of ``lsq_top`` and compares
every output bit in every cycle with a reference model. The model and the
testbench are written from Interface and do not depend on the RTL. Every
bank is exercised there as it stands in the top, and the bank partition also
has a testbench of its own at its pins (see `Partition testbench`_), which
is the bench of the partition's sign-off.

Testbench
---------

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``tb/lsq_tb_pkg.sv``
     - port bundles, tag order, address fields, filter hashes, and the
       testbench's own random number generator
   * - ``tb/lsq_ref_model.sv``
     - the reference model, a class in package ``lsq_ref_model_pkg``
   * - ``tb/lsq_tb.sv``
     - clocks, the design instance ``dut``, the output and APB monitors, the
       stimulus and the runs

The files are compiled in this order after the RTL and the SRAM models. The
clock gate cell ``ICGx1_ASAP7_75t_R`` needs a model from the simulation
environment. Sign-off supplies one, and a behavioural model (a latch open
while ``CLK`` is low on ``ENA | SE``, and ``GCLK`` the AND of ``CLK`` and the
latch) serves elsewhere.

``core_clk`` runs at the period given by ``+period_ns`` (1.111 ns unless
given). ``apb_clk`` runs at 10 ns with its first rising edge at 3.7 ns, so
the two clocks drift against each other through a run. Both resets are
asserted at time zero and released after their minimum lengths. ``scan_en``
and ``scan_in`` are held low, and ``test_mode`` is low except in one part of
``+test=reset``.

Core inputs change on the falling edge of ``core_clk``. Core outputs are
sampled on the rising edge that ends their cycle. The APB master changes its
outputs on the falling edge of ``apb_clk``, and the APB monitor samples on the
rising edge.

.. list-table::
   :header-rows: 1

   * - Plusarg
     - Meaning
   * - ``+test=NAME``
     - the test, see `Runs`_; names separated by commas are run one after
       another in one run, without a reset between them
   * - ``+seed=N``
     - seed of the stimulus, 1 unless given
   * - ``+period_ns=P``
     - ``core_clk`` period in ns
   * - ``+cycles=N``
     - length of the workload or random traffic, for debugging

A run ends with ``BENCH PASS`` as its last line, or with ``BENCH FAIL`` and
the number of errors. The first 20 errors are printed with their time, and
the run stops after 20. A watchdog ends a run that is still going at 200 us
of simulated time. The random numbers come from the testbench's own
generator, and no argument list or operator whose order of evaluation the
language leaves open draws more than one of them, so a seed gives the same
stimulus in every simulator. Every variable of the testbench is set before
use, so a run can start from a random or all-ones state.

Reference model
---------------

The model holds, for each bank and array, the state of every entry (free,
live or draining) with its tag, partial address and mask, and for stores the
upper address and data. It also holds both counting filters of each bank,
the loads cancelled in the last cycle and the violation reports in flight.

At each rising edge at which the core takes inputs, the model steps from
S(c) to S(c+1) as Interface, Entries gives. It decides the collisions of the
cycle pair by pair, allocates the lowest free way, computes forwarding
against the store entries live in S(c+1) with the exact match, and the
violation check against the load entries live in S(c+1) with the partial
match. It records full-set evictions, applies the flush cut to the reports
in flight, and sends the oldest report due in each cycle. It keeps a held
bit for each set of each bank and array and one tag for each bank and array
(Interface, Held sets). An operation at ``rob_head`` that finds no free way,
and that the flush of its cycle does not cover, sets its set's bit from the
next cycle on, whether or not it evicts, and a start in another set leaves
the others standing. Every hold of an array ends in the first cycle whose
``rob_head`` differs from its tag or whose flush covers it. It frees the
draining entry with the lowest index ``2 * set + way`` in each array and
bank, and updates the filters, including the clear of an empty array and the
increment of an allocation in the same step.

From this the model writes the expected value of every output for the cycle
seven or eight cycles later, with every field zero where its ``_valid`` is
low. The filters are modelled exactly with ``BLOOM_COUNTERS`` = 128, the
default of ``lsq_bank``, which the testbench cannot read, so the constant in
``tb/lsq_tb_pkg.sv`` must change with it.

The model keeps the nine performance counters from the same verdicts,
reports and retire handles. It holds each event until its count cycle
(Interface, Counting) and then adds it, or drops it if ``CTRL.count_freeze``
is set in that cycle, so it knows every counter's value cycle by cycle.
While a ``CTRL`` write is in flight the model knows neither bit, so it keeps
a low and a high value of each counter that the changing bit can touch
(``FILTER_SKIPS`` for ``filter_disable``, every counter for
``count_freeze``). A counter read whose window holds no count cycle of the
counter then settles its value to the one read, in the same way as a
``CTRL`` read settles ``CTRL``. For the directed cases the model also keeps
each count from the issue cycle of its event, less the events that a freeze
has dropped. The values of ``ID`` and of the ``CTRL`` bits are constants of
the model's package.

Checks
------

.. list-table::
   :header-rows: 1

   * - Check
     - Rule
   * - core outputs
     - every output bit equals the model in every cycle, unknown values
       included; not judged in the cycle in which ``core_rst_n`` falls and
       the next one, and zero from then on while it is low
   * - verdict codes
     - loads never get codes 5 to 7, stores only ``ACCEPT``, ``REPLAY_BANK``
       and ``REPLAY_FULL``
   * - violation order
     - no violation caused by a store comes after that store's verdict
   * - reset cut
     - operations and ROB inputs of the cycle after ``core_rst_n`` is first
       sampled high are not taken, those of the next cycle are; with
       ``test_mode`` high, those of the cycle that ends at that edge are taken
   * - APB idle
     - ``apb_pready``, ``apb_pslverr`` and ``apb_prdata`` are zero outside the
       completing cycle, and during ``apb_rst_n`` from its second edge on
   * - APB registers
     - ``ID``, ``STATUS``, unmapped addresses and writes to read-only
       registers complete in the first access cycle, unmapped ones with
       ``apb_pslverr`` and zero data
   * - APB core side
     - at most 12 wait states; ``CTRL`` reads back bits [1:0] exactly and
       zero above, or the value before a core reset that starts after edge
       C-2 of the read; a counter read lies within the model's values from
       the cycle before its setup cycle to its completion
   * - APB reset cut
     - with the setup cycle starting at ``apb_clk`` edge S and the completing
       cycle at edge C, a core-side transfer fails when ``core_rst_n`` is
       sampled low at one of the edges S-1 to C-2, and succeeds when it is
       sampled high at all of them
   * - ``STATUS``
     - ``core_in_reset`` is the inverse of ``core_rst_n`` as sampled at edge
       S-1
   * - test mode
     - with ``test_mode`` high, ``STATUS.core_in_reset`` equals the
       ``core_rst_n`` pin at the edge that ends the setup cycle, and a
       core-side transfer fails exactly when the pin is low at one of its
       edges
   * - directed outcomes
     - each directed case also checks the model against the outcome written
       into the case, so that the model and the case agree before the design
       is compared with either

The monitor takes a change of ``core_rst_n`` within 0.1 ns of an ``apb_clk``
edge as inside the edge's setup window, where either value may be sampled,
and judges the reset cut and ``STATUS`` only where no such change decides
them. The model counts each event in its count cycle, so the counter window
needs no allowance for the pipeline between an event and its counter. The
SRAM models stop a run with an error on a read of a row that is written at
the same edge.

Runs
----

The bench has twelve runs, the most that sign-off takes, so the counter
freeze cases of `Counter freeze cases`_ follow the filter test in its run,
and the cases of `Hold and reset view cases`_ follow the directed test and
the reset test.
The cycle counts are those of ``core_clk`` at 1.111 ns.

.. list-table::
   :header-rows: 1
   :widths: 22 60 10

   * - Plusargs
     - Content
     - Cycles
   * - ``+test=workload``
     - three loads and two stores every cycle to five distinct banks for
       2,000 cycles, with ``rob_head`` 12 cycles behind issue, retire handles
       14 cycles after each store, about a fifth of loads forwarding, loads at
       64 MB aliases of older stores, and a store issued three cycles after a
       younger overlapping load every eighth cycle; counters are read during
       and after the traffic
     - 2,700
   * - ``+test=random +seed=1``
     - random traffic on four banks, two sets and three partial addresses,
       so that collisions, full sets, evictions and two-store loads are
       frequent; upper addresses alias at 64 MB; tags wrap; the ROB flushes
       from reported tags and at random; ``rob_head`` now and then waits for
       8 to 39 cycles, so that a set held after an eviction stays held; APB
       traffic alongside, with ``CTRL`` writes
     - 3,100
   * - ``+test=random +seed=2``
     - as seed 1 over eight banks and eight sets, with more traffic
     - 3,100
   * - ``+test=random +seed=3``
     - as seed 1 over eight banks and three sets, with frequent flushes
     - 3,100
   * - ``+test=directed,eviction_hold_load,eviction_hold_store,head_two_sets,head_replay_two,hold_flush_end``
     - the counterexamples of the protocol models (see below), R1 for loads
       and stores, R3 in both orders and the violation side,
       port order on equal tags, R4 and an aliased store hiding the true
       older store, retire handles (a late handle naming a load, a handle in
       cycle R against loads of R-1 and R, a handle in the allocation cycle,
       two handles for one store, bits [15:11] set, free and draining
       entries), the head passing a load against stores of H-1 and H, the
       two-store load and its cancelled entry, two reports due in one
       cycle paired across every level of the resolver, and the allocation,
       entry tag, filter counter and full set write cases of `Entry cases`_;
       then the five tests of `Hold and reset view cases`_ on the held sets
     - 5,400
   * - ``+test=flush``
     - R2 with handles lagging the head across the tag wrap and two flushes,
       R6 with a store, a load and another store in each cycle from F-8 to
       F+1 and reports due from F to F+9, a report whose tag is the flush
       tag, verdicts of flushed operations, and the drain of 20 flushed
       entries one a cycle, and in every bank and array the drain of entries
       in two groups of the drain order; then, twice, every bank and array
       holds both ways of two sets in group 0 and in every other group of
       eight entries (even groups, then odd ones), one flush drains them
       all, and loads to the first set and stores to the second set of
       every group must find it full until its turn in the drain order;
       then the flush compare cases of `Entry cases`_
     - 7,800
   * - ``+test=filter,revision,ctrl_bits,freeze_reset,count_freeze``
     - the filter clear against an allocation in the same cycle, sixteen
       loads saturating one pair of counters with one left live, the clear
       once the array empties, the same saturation and clear in both filters
       of every bank with the last entry freed elsewhere in the filter, and
       ``case_filter_groups`` of `Entry cases`_, and 900 cycles of random
       traffic run twice from a core reset, with ``CTRL.filter_disable``
       clear and set, whose outputs must be identical and whose second
       ``FILTER_SKIPS`` must be zero; then the four counter freeze tests
     - 13,500
   * - ``+test=reset,core_reset_view``
     - R8: ``core_rst_n`` at its minimum length in mid-traffic with live
       entries, the first access in the cycle that is taken after it, and
       traffic that reuses the old tags and addresses; a long core reset with
       ``STATUS`` and core-side transfers during it; ``apb_rst_n`` alone in
       mid-traffic, cutting a transfer, with a transfer tried during it and
       the first allowed transfer after it; both resets at their minimum
       lengths in both orders and at once; then, with ``test_mode`` high and
       each pin driven on its clock's falling edge, a core reset whose
       release cycle already takes a load, a store and a retire handle,
       ``STATUS`` during and just after a core reset with a counter read in
       the first cycle after it, ``STATUS`` set up in the ``apb_clk`` cycle
       in which ``core_rst_n`` falls, and an APB reset followed by a transfer
       set up in the next cycle; then ``core_reset_view``
     - 8,100
   * - ``+test=handshake_core``
     - ``core_rst_n`` at its minimum length asserted in each of 15
       ``apb_clk`` cycles from the start of a ``CTRL`` write, counter read or
       ``CTRL`` read, with light core traffic, each followed by reads of
       ``CTRL`` and a counter
     - 4,100
   * - ``+test=handshake_apb``
     - as ``handshake_core`` with ``apb_rst_n`` alone, then with both resets
     - 8,100
   * - ``+test=apb``
     - register map, address bits [1:0], writes to read-only registers,
       unmapped addresses, ``CTRL`` bits, then counters, ``CTRL`` and
       ``STATUS`` under random traffic, and exact counters once idle
     - 3,200
   * - ``+test=sweep``
     - every way of every set of every bank in both arrays: two stores, a load
       forwarding from each, a load that finds the set full, the head passing
       the loads of 56 of the 64 sets, a retire handle for every store, older
       stores to every load address that must find nothing to report, and a
       flush, with retire handles naming free entries in every cycle; then
       ``case_free_index`` of `Entry cases`_
     - 4,200

Counter freeze cases
--------------------

These tests cover ``CTRL.count_freeze`` and ``ID`` of release 1.3. Each can
also be run alone by its own ``+test=`` value. Each case checks the
outcome written into it, besides the model's checks of every read.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Test
     - Content
   * - ``revision``
     - ``ID`` reads 0x4C53_0101, also during a core reset
   * - ``ctrl_bits``
     - ``CTRL`` written with 0x2, 0x3, 0x1, 0x0, 0xFFFF_FFFE, 0xA5A5_5A5D and
       0xFFFF_FFFC reads back bits [1:0] of each write and zero above
   * - ``freeze_reset``
     - random traffic, then ``CTRL`` = 0x3 in traffic, a counter read twice
       with the same value, and a core reset of minimum length while the
       freeze is set; ``CTRL`` and all nine counters read zero after it, and
       ``LOADS_ACCEPTED`` counts again under traffic; then the same reset
       with the core idle and ``CTRL`` = 0x2
   * - ``count_freeze``
     - with the core idle around each write, so that every count is exact:
       ``CTRL`` = 0x2, random traffic with all nine counters, ``FORWARDS``
       and ``LOADS_ACCEPTED`` in the reverse order, and all nine again read
       while frozen, each equal to its first read and to the model, and
       every counter but ``VIOLATIONS`` and ``REPLAY_TWO`` must have lost
       events; then ``CTRL`` = 0x0, traffic, and all counters read exactly
       once idle. Then, twice, with every write in traffic: ``CTRL`` = 0x2,
       all counters and the ratio pair, ``CTRL`` = 0x3 and all counters
       again, each equal to its first read, then ``CTRL`` = 0x1, under which
       ``LOADS_ACCEPTED`` must move and ``FILTER_SKIPS`` must not, and
       ``CTRL`` = 0x0

The model counts every event in its count cycle, so a read while frozen is
exact wherever no ``CTRL`` write was in flight while events were counted.
Where one was, the first read settles the value and the reads after it must
equal it. A fault that stores frozen events and counts them later fails the
exact reads once the core is idle.

Hold and reset view cases
-------------------------

These tests cover the held sets (Interface, Held sets) and the core reset as the APB side samples it (Interface,
Transfers). Each can also be run alone by its own ``+test=`` value. Each
checks the outcome written into it, and every output is compared with the
model in every cycle.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Test
     - Content
   * - ``eviction_hold_load``
     - ``rob_head`` is 40 in every cycle. Loads with tags 41 and 42 take
       both ways of set 17 of bank 3 in cycles 0 and 1, and load 40 gets
       ``REPLAY_FULL`` in cycle 3 and reports 42 in cycle 11. From then on
       the case answers the ports as the scheduler and the ROB would: a
       replayed load is issued again in the cycle of its verdict, the ROB
       flushes from each report in the cycle in which it arrives, and a
       flushed load is issued again three cycles after the flush. Only the
       flushed entry drains, so load 40 must be accepted on its first issue
       from F+2 on, where F is the cycle of the first flush (its issue of
       cycle 17), while load 42 stays replayed. Then a younger load is held
       beside a free way until ``rob_head`` moves, which ends the hold for
       the load of that cycle too. A flush in the cycle of an eviction frees
       way 0 for cycle c+2, where a younger load is still held, and the
       oldest load takes the way in c+3. An eviction in another set of the
       same bank then holds that set too, and a younger load to the first
       set is still replayed beside its free way
   * - ``eviction_hold_store``
     - the same with stores, whose verdicts and reports both come eight
       cycles after issue, so that store 40 is accepted on its issue of
       cycle 19; here a flush that covers tag 40 ends the hold
   * - ``head_two_sets``
     - ``rob_head`` is 344 in every cycle. Loads 345 and 347 take both ways
       of set 62 of bank 3 in cycles 0 and 1, and loads 346 and 348 those of
       set 28 in cycles 2 and 3. Load 344 evicts in set 62 in cycle 5 and in
       set 28 in cycle 9. The case answers as a core would: a load of 344 is
       issued again in the cycle of its verdict, a younger replayed load one
       cycle after it, and the ROB flushes from each report in its cycle. A
       flushed load of set 62 comes back four cycles after the flush, and
       one of set 28 two cycles after it. Both sets stay held for 344, so
       348 (cycle 15) and 347 (cycle 17) are replayed beside the ways that
       the flush of cycle 13 frees, and load 344 must be taken in set 28 in
       cycle 16 and in set 62 in cycle 19
   * - ``head_replay_two``
     - ``rob_head`` is 40 in every cycle, and all operations go to set 9 of
       bank 5. Stores 43 and 48 write the two halves of one granule, load 53
       takes way 0, and load 56 of that granule gets ``REPLAY_TWO`` in
       cycles 4, 11, 18 and 25, each time through way 1. Load 40 finds way 1
       draining in cycle 27 and gets ``REPLAY_FULL`` with no eviction, which
       holds the set. Load 56 is then replayed in cycle 32 beside the free
       way, and load 40 must be taken in way 1 in cycle 34
   * - ``hold_flush_end``
     - in every bank and in both arrays, ``rob_head`` stays at t while
       operations t+1 and t+2 take both ways of one set (9 + 6 times the
       bank) and the operation of t finds the set full in cycle 3, which
       holds it. For loads of even banks and stores of odd banks both ways
       are live, t evicts t+2 and the ROB flushes from it in cycle 11, so
       way 1 is free from cycle R = 13. Otherwise t+2 is flushed in cycle 2,
       t finds its way draining and evicts nothing, and R is 4. A younger
       operation goes to the set in each cycle from R to R+7. Without a
       further flush all eight are replayed beside the free way. A flush in
       cycle R+2 from t, and in another pass from a tag older than t, must
       end the hold in its own cycle: the operation of R+2 takes way 1, the
       one of R+3 finds both ways draining, and those of R+4 and R+5 take
       ways 0 and 1 once the drain has freed them
   * - ``core_reset_view``
     - with both clocks running and the core idle, ``core_rst_n`` alone
       falls, or rises after six ``apb_clk`` cycles low, at an offset from
       one edge of a read. ``STATUS`` is read with the pin falling 0.6 and
       0.25 ns before edge S-1 and 0.25, 0.6, 5.0, 9.75 and 19.6 ns after
       it, and rising 0.25 ns before and after it. ``CTRL`` is read with
       the pin falling 5.0 and 0.25 ns before edge C-2 and 0.25, 5.0, 9.75,
       10.25, 19.75 and 20.25 ns after it, falling and rising 0.25 ns either
       side of edge S-1, and ``LOADS_ACCEPTED`` with the pin falling 0.25 ns
       either side of edge C-2. Each read must end with ``apb_pslverr`` and
       zero data exactly when the pin is low at one of the edges S-1 to C-2,
       and otherwise with the value written or counted before. ``STATUS``
       must give the pin at S-1, and is read again after each trial's read

C is the edge that starts the completing cycle. ``core_reset_view`` takes it
from a read set up after the same idle time as every trial (S+4 at the
sign-off clocks) and judges each trial by the C that the read then has.

Each of ``head_two_sets`` and ``head_replay_two`` fails when a load at the
head is replayed on the issue where the rule has it taken, or is not taken
in 40 issues. On the allocation with one hold for each array, started only
by an eviction (``lsq_bank_entries`` of commit 9a0cb6f), they give:

.. list-table::
   :header-rows: 1

   * - Test
     - One hold for each array
     - A hold for each set
   * - ``head_two_sets``
     - first mismatch in cycle 22 (load 348 of cycle 15 accepted in set
       28). Load 344 is never taken in 40 issues, and from cycle 23 the
       same 14 cycles repeat
     - load 344 taken in cycle 16 (set 28) and cycle 19 (set 62)
   * - ``head_replay_two``
     - first mismatch in cycle 39 (load 56 of cycle 32 gets ``REPLAY_TWO``).
       Load 40 gets ``REPLAY_FULL`` on all 40 issues
     - load 40 taken in cycle 34

The pass of ``hold_flush_end`` with a flush from a tag older than
``rob_head`` sends what Integration, Violations and flushes forbids a core to
send, because Interface, Held sets gives its outcome, and only such a flush
tells a flush that covers the held tag from one that equals it in its low
nine bits. On a copy of the RTL whose hold ignores the flush,
``hold_flush_end`` fails in all 32 passes with a flush, first with ``cycle
120 port ldv1_status expected 0x0 seen 0x3``.

The hold's start in the cycle of a flush from the head's own tag is reached
by ``+test=random +seed=3``: load 447 at ``rob_head`` finds its set draining
in cycle 2069 together with a flush from 447, starts no hold, and loads 458
and 470 take the freed ways in cycles 2073 and 2078. On an allocation whose
hold starts there too (``lsq_bank_entries`` of commit 1a1b468) the run fails
with ``cycle 2080 port ldv2_status expected 0x0 seen 0x3``.

Counterexamples of the protocol models
--------------------------------------

Each counterexample in Protocol models, Findings and tests, is a case of a
testbench. The cases of ``+test=directed`` take the addresses, tags, masks
and cycles given there and check the outcomes written in that table. The
trace of the allocation without the hold is instead repeated as a core
repeats it, answering each verdict and report as it arrives, by the tests of
`Hold and reset view cases`_ and by ``case_held_set`` of the partition's
testbench (see `Held sets`_).

.. list-table::
   :header-rows: 1

   * - Counterexample
     - Case
   * - no full-set eviction, the three-load trace and the same with stores
     - ``case_model_no_eviction``
   * - no same-set arbitration, a load beside an older store to its set
     - ``case_model_same_set``
   * - filter clear losing the increment of an allocation
     - ``case_model_filter_clear``
   * - flush missing the operation of its own cycle
     - ``case_model_flush_own_cycle``
   * - entry freed before its decrement, read through ``FILTER_SKIPS``
     - ``case_model_decrement``
   * - allocation without the hold, the oldest load evicted again
       (``make -C model no_hold``, invariant "oldest operation is not
       starved")
     - ``eviction_hold_load``, and ``case_held_set`` of the partition's
       testbench in the load array
   * - the same with stores
     - ``eviction_hold_store``, and ``case_held_set`` of the partition's
       testbench in the store array

Entry cases
-----------

The bank's entry logic is repeated for every row, so a fault in one row's
flush or head compare, or in one set's way select, shows only when that row
is used in the right way. All eight banks are one design, so a case may test
a row in any bank. These cases cover the flush compare of every load row and
the way select of every set in both arrays. They also take every set of
every bank through a replayed allocation, and free every row of both arrays
of every bank against counters that show a wrong decrement.

.. list-table::
   :header-rows: 1
   :widths: 26 58 16

   * - Case
     - Content
     - Run
   * - ``case_allocation_ways``
     - every set number, in one bank for loads and another for stores: two
       operations in consecutive cycles take ways 0 and 1 (checked by
       handle), and a third gets ``REPLAY_FULL``
     - ``+test=directed``
   * - ``case_drain_allocation``
     - way 0 of every set of every bank is filled in both arrays and
       flushed; a load and a store to each set, issued before that way's
       turn in the drain order, must take way 1
     - ``+test=directed``
   * - ``case_entry_tags``
     - in every bank, both ways of sets 32 and 45 hold loads whose tags lie
       one to seven above a head with bits [3:0] equal to 8, so that each
       tag has bit 3 set and the same tag less 8 is older than the head;
       a store at the head tag to each load must report it
     - ``+test=directed``
   * - ``case_free_counter``
     - in every bank, a store in set 14 way 0 is retired while another
       store, whose half-1 counter index differs only in bit 5, stays live;
       a load to the live store must still forward once the first has
       drained
     - ``+test=directed``
   * - ``case_full_set_write``
     - every set of every bank holds two loads and two stores, a third of
       each gets ``REPLAY_FULL``, and a flush takes the third's tag alone; a
       fourth load to every set must find the set still full, and the retire
       handles of all the stores must name live entries (``RETIRE_IGNORED``
       is read unchanged)
     - ``+test=directed``
   * - ``case_free_index``
     - two rounds; every row of both arrays of every bank outside six
       witness sets per array holds a key of one index pair, and each
       witness a key one bit away from it in one half; once the other rows
       are freed, a store against each load witness must report it and a
       load from each store witness must forward
     - ``+test=sweep``
   * - ``case_filter_groups``
     - two rounds; a flush empties arrays that hold a saturated counter in
       three groups of each half of both filters of every bank, an
       allocation in the cycle of each clear keeps its array from clearing
       again, and 96 lookups, each on one saturated counter and one counter
       of that allocation, must all skip (``FILTER_SKIPS`` is read)
     - ``+test=filter``
   * - ``case_flush_compare``
     - five flushes, each with both ways of six or fewer sets in every bank
       holding loads around the flush tag, then a store older than each
       load, a third load to each set and a fourth; kept loads are reported
       by their stores and hold their ways, flushed loads are not reported
       and their ways are free once drained, and a set of two kept loads
       reports an eviction when the third load is at the head
     - ``+test=flush``
   * - ``case_flush_rows``
     - six flushes, each with all 128 load rows of every bank filled from
       the same tag lists and each row taking every tag of its list in one
       of the banks, then a third and a fourth load to every set
     - ``+test=flush``

The tag lists are of two kinds. A wide list puts ``rob_head`` 512 below the
flush tag f, with a load at the head and one at f - 1, and for each bit k
from 1 to 8 a load at f - 2\ :sup:`k` where bit k of f is set, or at
f + 2\ :sup:`k` - 512 where it is clear (the same for k = 0 when bit 0 of f
is clear). A fault on any one input bit of a row's compare then keeps or
drops one of these loads. A narrow list puts the head 64 below f, with kept
loads at f - 64, f - 33, f - 2 and f - 1 and flushed loads at f, f + 1,
f + 7 and f + 200. The flush tags are 0x2AA, 0x155 and 0x3C4 with wide lists
and 0x004 and 0x3FB with narrow ones (``case_flush_rows`` uses the first two
and the last two), so every bit of the flush tag is 1 in one flush and 0 in
another. The stores and the probing loads reuse a tag that the flush freed.

The filter cases choose keys by their index pair. Both hashes are XOR folds,
so a set moves every pair by the pair that it gives with partial address 0.
Only 1,024 of the 4,096 pairs occur, because the parity of bits 0, 2 and 4
must be the same in both indices, and so must the parity of bits 1, 3 and 5.
Each of them occurs for 16 partial addresses in every set. A witness of
``case_free_index`` therefore differs from the pair in one bit of one half
and in all three bits of that bit's parity class in the other half, and
``case_filter_groups`` uses indices whose even and odd bits each have even
parity.

In ``case_free_index`` a row that frees the wrong counter empties the
counter of one witness, whose probe then skips its tag read and misses its
report or its forwarding. The store array takes the complement of the load
array's pair, because the probes of one array allocate in the other and
must not raise a witness counter. The witnesses lie in sets 0 to 5 (loads)
and 8 to 13 (stores), and in the second round, which complements both
pairs, in sets 16 to 21 and 24 to 29. Each row is freed against the
witnesses in at least one round, and every row outside these sets holds
each value of every index bit once.

In ``case_filter_groups`` the seeding allocation opens the gates of its own
groups, which are therefore not tested (group 0 in the first round and 3 in
the second). Bank b holds 48 + b entries in each array, so that no two banks
empty in one cycle. The second round issues its flush one cycle later, so
that each clear falls once an odd and once an even number of cycles after
the array's last allocation.

Coverage of the review findings
-------------------------------

.. list-table::
   :header-rows: 1

   * - Finding
     - Run
   * - R1 full-set eviction, loads and stores, oldest issued last
     - ``+test=directed``, and the random runs
   * - R2 retire handles lagging the head, younger loads and a flush
     - ``+test=flush``
   * - R3 a load and a store to one set in one cycle, both orders
     - ``+test=directed``
   * - R4 aliasing at 64 MB strides
     - ``+test=directed``, ``+test=workload`` and the random runs
   * - R5 violation no later than its store's verdict
     - the violation order check in every run
   * - R6 flush against every stage and reports in flight
     - ``+test=flush``, and the random runs
   * - R7 and R9 floorplan and area
     - not a testbench item
   * - R8 core reset in mid-traffic, then old tags again
     - ``+test=reset``, ``+test=handshake_core``
   * - R10 throughput
     - ``+test=workload``
   * - filter clear against an allocation
     - ``+test=filter``
   * - drain after a flush
     - ``+test=flush``
   * - saturated counters
     - ``+test=filter``
   * - cancelled two-store load
     - ``+test=directed``
   * - SRAM read during write
     - the SRAM model's check in every run
   * - every entry and filter counter group of every bank
     - ``+test=sweep``, ``+test=filter`` and ``+test=flush``
   * - flush compare of every load row, way select of every set
     - ``+test=flush``, ``+test=directed``
   * - C1 core reset with ``CTRL.count_freeze`` set
     - ``freeze_reset`` in the run of ``+test=filter``
   * - the held sets
     - ``eviction_hold_load``, ``eviction_hold_store``, ``head_two_sets``
       and ``head_replay_two`` in the run of ``+test=directed``, and the
       random runs
   * - ``core_rst_n`` sampled by the APB side
     - ``core_reset_view`` in the run of ``+test=reset``, the APB reset cut
       and ``STATUS`` checks in every run

Workload figures
----------------

The workload run prints these figures over its 2,000 cycles of issue. Each
latency is the worst seen, measured from the issue cycle to the cycle in which
the output appeared at the port.

.. list-table::
   :header-rows: 1

   * - Figure
     - Result
     - Limit
   * - ``loads_per_cycle``
     - 3.000
     - at least 3.0
   * - ``stores_per_cycle``
     - 2.000
     - at least 2.0
   * - ``verdict_latency``
     - 7
     - at most 7
   * - ``forward_latency``
     - 8
     - at most 8
   * - ``violation_latency``
     - 8
     - at most 8

Results
-------

Every run passes on the RTL in Verilator and in the four-state simulator,
from a zero start and from two random start states of ``lsq_top``. The twelve
runs took 10.0 s together in sign-off's bench check of the top's run with
``--out build/h-mut/top`` below (8.2 s in the whole run of record 007, before
``case_full_set_write``, ``case_free_index`` and ``case_filter_groups``). In a build at ``-O1``
with four runs side by side on a loaded machine they took 11.2 s together,
from 0.4 s (``+test=directed``) to 1.6 s (``+test=flush`` and
``+test=handshake_apb``). Sign-off's coverage check over the runs reaches
100% of lines (575) and of branches (122) in both of these runs, the
``test_mode`` bypass of the reset synchronizer included.

With ``CTRL.count_freeze`` of release 1.3, every run passes on the RTL in
Verilator and in the four-state simulator from a zero start, and the run
with the counter freeze cases, ``+test=apb`` and ``+test=random`` also from
two random start states. In ``signoff run signoff/lsq_top.toml -j 4 --only
design,bench,coverage,mutants --out build/so-bench`` the twelve runs took
9.7 s together, 2.1 s of it the run of the filter and counter freeze tests.
Coverage reached 100% of lines (578) and of branches (124). The mutant
check caught 28 of 30 general mutants and 18 of 20 in control logic, two
more proved equivalent, the same figures as before the change. Its draw
took the write enable of the freeze register (control mutant 92, caught by
``+test=random +seed=2``), and the survivors are those of `Counter gate`_
(17), `Row clock`_ (10) and `Filter gates`_ (98 and 106, the terms of 97 and
105 below). On the RTL of the base layout the counter freeze tests fail,
with ``revision: ID read 0x4c530100, expected 0x4C530101``, ``ctrl_bits:
CTRL read 0x00000000 after a write of 0x00000002``, ``freeze_reset:
LOADS_ACCEPTED read 727, then 942 while frozen`` and, in ``count_freeze``,
``APB counter 0x010 read 614, expected 599 to 599``.

With the set held after a full-set eviction and the APB side's view of
``core_rst_n`` through a synchronizer, every run passes on the RTL in
sign-off's bench check (``signoff run signoff/lsq_top.toml -D rev=a --only
design,bench``), where the twelve runs took 16.9 s together on a loaded
machine, 3.7 s of it the filter run. They pass too in the four-state
simulator from an unknown start and from two random start states. Tag 40 is
accepted on its issue of cycle 17 in ``eviction_hold_load`` and of cycle 19
in ``eviction_hold_store``, in both its first issue from F+2 on, with the
flush in cycle 11. The waits of ``rob_head`` hold 74, 2 and 14 operations of
the random runs beside a free way (seeds 1, 2 and 3). In the whole run with
``--only design,bench,coverage,mutants`` coverage reached 100% of lines
(586) and of branches (128), and the mutant check caught 28 of 30 general
mutants (93%) and 18 of 20 in control logic (90%), one more proved
equivalent and one set aside. Its survivors are those of `Counter gate`_
(17), `Row clock`_ (10) and `Filter gates`_ (99 and 107 in this draw, the
terms of 97 and 105 below). A first whole run, before the test mode case
read ``STATUS`` in the cycle in which ``core_rst_n`` falls, gave 28 of 30
and 17 of 20 on the same draw. Its one further survivor was control mutant
92, the ``test_mode`` term of the APB side's view stuck, so that in test
mode a fall of ``core_rst_n`` reached ``STATUS`` through the synchronizer.
The whole run above caught it in ``+test=reset,core_reset_view``.

With a held bit for each set, every run passes on the RTL in sign-off's
checks ``--only design,bench,coverage,mutants`` of the top (``signoff run
signoff/lsq_top.toml -D rev=a -j 4``), where the twelve runs took 11.2 s of
simulation together. Coverage reached 100% of lines (585) and of branches
(128). The mutant check caught 28 of 30 general mutants (93%) and 19 of 20
in control logic (95%), one more proved equivalent. Its survivors are those
of `Counter gate`_ (17), `Row clock`_ (10) and `Filter gates`_ (101 in this
draw, the term of 105 below). A run before ``hold_flush_end`` existed, on
the same draw, left general mutant 0 alive as well: the flush compare of
the hold in bank 6's store array cut to the low nine bits of the tags, which
only a flush from a tag older than ``rob_head`` can tell apart, and which
``hold_flush_end`` catches in that pass.

On the RTL without the hold and with the asynchronous view of
``core_rst_n``, eight of the twelve runs fail in sign-off's bench check of a
configuration that names a copy of that RTL. The directed run first fails
when load 42 of ``eviction_hold_load`` takes the way that the flush freed
(``cycle 3054 port ldv1_status expected 0x3 seen 0x0``), and then with
``eviction_hold_load: tag 40 issued in cycle 3050, after the flush of cycle
3044, got status 3``. Run alone in the four-state simulator,
``eviction_hold_store`` fails in the same way, store 40 being replayed on its
issue of cycle 19, and in both cases tag 40 is never accepted.
``core_reset_view`` first fails with ``STATUS read 0x00000001, pslverr 0,
with core_rst_n falling 0.25 ns from edge S-1, expected 0``, and its reads of
``CTRL`` fail with ``apb_pslverr`` for every fall from 0.25 to 19.75 ns
after edge C-2 (``0x004 read 0x00000000, pslverr 1, with core_rst_n falling
0.25 ns from edge S+2 and C = S+4, expected no error``).
``+test=handshake_core`` fails twice with ``APB 0x004 failed although
core_rst_n was high at every edge from S-1 to C-2``. The three random runs,
the filter run and ``+test=apb`` first fail where an operation takes a free
way of a held set (``cycle 114 port ldv0_status expected 0x3 seen 0x0`` for
seed 1). The workload, flush, sweep and ``+test=handshake_apb`` runs pass
there.

The 950 MHz grade runs the same bench on the released function at
1.0526 ns, from its own design descriptions. In the grade's whole sign-off
runs (record 018) every run passed on the RTL and, in ``gatesim``, on the
synthesized and final netlists of both levels, and the workload gave 3.000
loads and 2.000 stores a cycle with latencies of 7, 8 and 8 cycles. Coverage
and mutants were at the same figures as the 900 MHz design's (100% of
lines and branches, 93% and 90% at the top, 100% and 95% at the partition),
with the same survivors.

Each check was seen to fail on a bad input. Ten single changes to copies of
the RTL (the resolver choosing the younger report, the drain taking the
highest group, forwarding without the upper address compare, a filter clear
losing its increment, counters decremented from 15, malformed retire handles
passed on, a counter gate that a reset does not open, no error for a core
reset or an unmapped address, and a flush cut that misses its own tag) were
each caught by at least one run. A wrong directed expectation, a short
watchdog and a lower wait-state bound were each reported as a failure.
Five single changes to copies of the RTL with the hold were each caught in
the four-state simulator: the hold without its set compare, without its
head compare, or kept for one cycle only (by ``+test=directed`` and every
random run), the hold without its flush term (by ``eviction_hold_store``
alone), and the APB side's view of ``core_rst_n`` taking the synchronizer's
output in test mode too (by the test mode case of ``+test=reset``).

Sign-off's mutant check, run on ten of the runs before ``+test=sweep`` and
the all-bank filter and drain cases existed, caught 21 of its 30 general
mutants. Of its nine survivors, ``+test=sweep`` catches the set select fault,
both retire decode faults and the load entry that the head never frees. The
drain order case of ``+test=flush`` catches the second group grant of the
drain select, and the test mode case of ``+test=reset`` catches the APB reset
synchronizer that ignores ``test_mode``. Run again on the top with the
cases of `Entry cases`_ in place, in the whole run of record 007, the check
caught 27 of 30 general mutants (at least 26) and 16 of 20 in control logic
(at least 14, two more proved equivalent).

Up to release 1.0 the partition's sign-off ran the top's testbench, and its
mutant check drew its mutants inside ``lsq_bank``, which every bank of the
top's testbench uses. The figures of the partition below are of that bench.
Before the entry cases it caught 24 of its 30 general mutants. Each of the six survivors is now caught:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Caught by
   * - flush compare of the load rows stuck so that a flush removes every
       live load, at the call in the entries and in the tag order function
     - ``case_flush_compare``, ``case_flush_rows``
   * - bit 2 of the flush tag stuck at 0 in one load row's compare of bits
       [8:0]
     - ``case_flush_rows`` (the load at f - 4)
   * - way 0 of one set seen free while it drains
     - ``case_drain_allocation``
   * - grant of store entry 28 lost from the freed entry's half-1 index
     - ``case_free_counter``
   * - bit 3 of the tag flop of load set 32 way 1 stuck at 0
     - ``case_entry_tags``

The partition's check then caught 30 of 30 general mutants (one more proved
equivalent) and 17 of 20 in control logic. The whole runs of record 007 thus
left three general and four control survivors at the top, and three control
survivors in the partition. Three further cases answer four of them, and the others are shown below to
change no port that the check judges, or are left open. Both checks were run
again with these cases on the same draw of mutants.

.. list-table::
   :header-rows: 1
   :widths: 12 52 16 20

   * - Level
     - Run
     - General
     - Control logic
   * - top
     - whole run of record 007
     - 27 of 30
     - 16 of 20, 2 more proved equivalent
   * - top
     - ``signoff run signoff/lsq_top.toml -D rev=a --only
       lock,design,bench,coverage,mutants -j 4 --out build/h-mut/top``
     - 28 of 30 (93%)
     - 18 of 20 (90%), 2 more proved equivalent
   * - partition
     - whole run of record 007
     - 30 of 30, 1 more proved equivalent
     - 17 of 20
   * - partition
     - ``signoff run signoff/lsq_bank.toml -D rev=a --only
       lock,design,bench,mutants -j 4 --out build/h-mut/bank``
     - 30 of 30 (100%), 1 more proved equivalent
     - 18 of 20 (90%)

The former survivors, by their numbers in ``mutants/mutants.csv`` of these
runs, fare as follows.

.. list-table::
   :header-rows: 1
   :widths: 10 50 40

   * - Mutant
     - Change
     - Outcome
   * - top 26
     - bit 5 of the half-0 index flop of load row 9 in bank 5 inverted
     - caught by ``case_free_index`` in its second round, a missing report
       (set 4 holds witnesses in the first)
   * - top 94 (control)
     - ``dirty`` inverted in the gate enable of group 2 of half 0 of bank
       3's store filter
     - caught by ``case_filter_groups``, ``FILTER_SKIPS`` one short in each
       round
   * - top 110 (control)
     - ``dirty`` inverted where bank 2's load filter holds it, so that it
       toggles in every cycle without an increment
     - caught by ``case_filter_groups`` in the round whose clear finds the
       flag low, ``FILTER_SKIPS`` six short
   * - partition 99 (control)
     - ``alloc_ok`` stuck at 1 in the write decode of store row 115 (set 57,
       way 1)
     - caught by ``case_full_set_write``: the replayed store's tag reaches
       the row, the flush drains it, and the retire handles of the eight
       banks' second stores to set 57 are ignored
   * - top 17
     - ``|increment`` stuck at 1 in the gate enable of the counter of
       ``LOADS_ACCEPTED``
     - proved equivalent where the count is read, see `Counter gate`_
   * - top 97 and 105 (control)
     - the increment or the decrement term stuck at 1 in one group gate
       enable of a load filter (bank 7, half 0, group 1, and bank 5, half
       1, group 2)
     - proved equivalent with a model of the array, see `Filter gates`_
   * - partition 97 (control)
     - ``dirty`` of the load filter stuck at 1
     - proved equivalent with a model of the array, for resets of two
       cycles or more, see `Filter gates`_
   * - top 10
     - ``CLK`` of the clock gate of load row 36 in bank 6 inverted
     - equivalent by an argument, not proved, see `Row clock`_
   * - partition 92 (control)
     - ``b_valid`` of the load pipeline stuck at 1
     - not caught by the top's testbench, and not equivalent at the
       partition's ports, see `Masked partition outputs`_. The partition's
       own testbench catches it (see `Partition testbench`_)

Each new case passes on the RTL and was also run in the four-state
simulator against a copy of the RTL with one of the four caught changes made
by hand, in the named bank or all banks, and failed there. ``case_free_index``
failed in the same way on a half-1 bit of a store row and on a half-1 bit of
a load row stuck at 0, and ``case_full_set_write`` on the same change made
to a load row.

Filter gates
~~~~~~~~~~~~

A group gate that opens when its enable is low changes nothing if every
counter of the group would then take its own value. Mutants top 97 and 105
open one group's gate in every cycle, and partition 97 opens every gate
whenever a clear is held, so all three are equivalent if that holds in every
reachable state. The extra edges then load each counter with its own value,
and every register and lookup stays as in the RTL.

The proof drives a copy of ``lsq_bank_filter``, with assertions added and its
logic unchanged, from a model of its array: the array holds n live or
draining entries, an allocation adds one, a free needs n above zero and
takes one, the clear is n = 0, and every index is free. This allows all that
``lsq_bank_entries`` does at the filter's ports (a write takes a free entry,
a grant frees a draining one, and a flush, head or cancel only moves a live
entry to draining) and more. The reset is held for at least two cycles, as
every reset of the partition from the top is (Interface, Resets), and the
inputs change only after rising edges. The property checker (SymbiYosys
with ABC's pdr, the clock gates as latches and both clock edges modelled)
proved in 90 s, from the reset, that:

- a counter whose group gate is closed would take its own value (128
  assertions);
- while ``dirty`` is low, every counter is zero, no decrement is held and n
  equals the held increment;
- while a clear is held, n equals the held increment and no decrement is
  held.

Cover statements reach a held clear with ``dirty`` set and a counter at 15,
and a held clear with ``dirty`` low. The first assertion fails within 15
steps when the gate enable of mutant top 94 is put into the copy. With the
load entries themselves in place of the array model, the same properties
were not decided in 50 minutes, so the model's account of the entries rests
on the reading of ``lsq_bank_entries`` above.

A reset of one cycle at the partition's pins would clear ``dirty`` and hold
a clear without clearing the counters, and there partition 97 differs from
the RTL. The top never applies one.

The equivalence checker was tried first on partition 97, with the RTL of a
harness of the load entries and the filter against a synthesized netlist of
the harness with the mutated filter (registers free, from the reset). It
found no relation between the registers within its budget of 50 minutes,
nor in 6 minutes with the array model above in place of the entries. Both
netlists were proved equal to their own RTL.

The proof was not run again on the RTL with the held sets, and its harness
was not kept. The held sets change ``lsq_bank_entries`` and leave
``lsq_bank_filter`` and ``lsq_clock_gate`` as they were. They only withhold
allocations, and the proof's array model
already allows an allocation or none in every cycle, so the filter's inputs
stay within what the proof drives. This is an argument, not a proof.

Counter gate
~~~~~~~~~~~~

Release 1.3 gives each performance counter the gate enable
``((|increment) || reset_q) && !freeze``, where ``freeze`` is
``CTRL.count_freeze``. The freeze acts through the gate alone, and the
count's D logic is that of the base. Mutant 17 sticks ``|increment`` at 1,
which leaves the enable at ``!freeze``. The counter then loads ``count + 0``
in every cycle without the freeze and clears at the first edge of a core
reset instead of the second.

The property proof in ``formal/`` reads ``lsq_top_counter`` and
``lsq_clock_gate`` from ``rtl/``, with the clock gate cell as its latch
(``formal/icg_model.sv``, open while ``CLK`` is low on ``ENA | SE``, and
``GCLK`` the AND of ``CLK`` and the latch).
SymbiYosys models both edges of ``core_clk`` (``multiclock on``), one phase
per step. The harness ``formal/counter_gate_tb.sv`` drives the counter with
``scan_en`` low and these inputs:

- the increment, free in every cycle, from a ``core_clk`` register;
- ``freeze`` from a model of the ``CTRL`` bit, cleared at every edge that
  samples the reset low and otherwise loaded with a free value by a free
  write, so any freeze sequence that ``CTRL`` writes can make is driven;
- the synchronized core reset, low from the start and low for at least
  ``RESET_CYCLES`` rising edges each time, 40 by default (Interface,
  Resets).

The reset changes only after rising edges. The counter and the register
block sample it at rising edges alone, so an assertion within a cycle acts
as one just after the edge before. The counter's registers start free.

The reference is written from Interface, Counting and Resets. It is zero
after every edge that samples the reset low, keeps its value at the edge
that ends a cycle with the freeze set, and otherwise adds the increment,
wrapping at 32 bits. A second instance, ``lsq_top_counter_open``, is the
counter with mutant 17's enable (``formal/counter_gate_open.patch``).
Four assertions are proved in every step:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Assertion
     - Rule
   * - ``counter_read``
     - the count as the register block reads it (the count while the
       reset is high, zero otherwise) equals the reference read in the same
       way
   * - ``cleared_in_reset``
     - the count is zero from the second edge of a core reset on, whether
       the freeze was set or not
   * - ``open_gate_read``
     - the copy read in the same way equals the counter
   * - ``open_gate_count``
     - from the second edge of the first reset, the copy's count equals the
       counter's in every cycle except the one after the first edge of a
       core reset

The last two assertions mean that where the gate is closed and the freeze
term is not what closes it, an open gate would load the counter's own value,
except at the first edge of a core reset, where it would clear the count
one edge early. The count is read as zero in that cycle. Where the freeze
closes the gate, the D logic would count the increment, and the fault run
below shows that the gate must stay closed there.

``formal/counter_gate.sby`` runs the proof with ABC's pdr for each
increment width of the nine counters (1, 2, 3, 5 and 6 bits), and again at
6 bits with resets of two cycles or more (task ``short_reset``), each with a
limit of 600 s. A cover task (yosys-smtbmc with z3, 100 steps) reaches an
event lost under the freeze with a nonzero count, and a core reset that
starts while the freeze is set and the count is nonzero, both at step 81.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Target
     - Input
     - Result
   * - ``proof-counter-gate``
     - the RTL, seven tasks, two at a time
     - PASS in 78 to 81 s; pdr took 23 to 28 s for each width and 19 s for
       ``short_reset``
   * - ``fault-counter-gate``
     - ``tests/cases/counter_gate_no_freeze.patch``, the base's enable
       ``(|increment) || reset_q`` in the counter
     - FAIL as expected, ``counter_read`` at step 83 or 85, within three
       edges of the reset's release, 3 to 4 s

Both targets are in ``formal/formal.mk`` and are run from the project's
root. They build under ``build/formal/counter_gate``. A failed property, an
unknown result and a timeout all fail the proof, and the fault target
passes only when ``counter_read`` fails.

The proof ends at the counter's output, with ``scan_en`` low. That the
register block feeds each counter the events of its count cycle, and reads
it in the window of Interface, Transfers, rests on the testbench.

The proof holds mutant 17 equivalent at the count as read, and at the count
itself outside the cycle after a reset's first edge. A value taken in that
cycle belongs to a transfer whose request reaches the core as its reset
starts. ``core_rst_n`` then fell at least one ``core_clk`` cycle before the
edge that takes the value, and the acknowledge raised at that edge is first
sampled on ``apb_clk`` at edge C-2 of the transfer at the earliest. A core
reset lasts at least 4 ``apb_clk`` cycles, so the pin is low at an edge
from S-1 to C-2, and the transfer ends with ``apb_pslverr`` and zero data
(Interface, Transfers). This last step is an argument, not part of the
proof. Mutant 17 survives in the draw of release 1.3 as before. The proof
of the base's counter was made with the equivalence checker and its harness
was not kept.

Row clock
~~~~~~~~~

With ``CLK`` inverted, the row's gate latches its enable (``write[36]`` or
the reset) during the high phase and clocks the row on the falling edge, so
the row takes in the middle of a cycle the tag and indices that the RTL
takes at its end. They come from registers of the input select, so the
values are the same, and only a reader that samples at the end of that cycle
sees the difference. None of the three readers does: the flush and head
compares act only on live entries, and a written entry is free; the freed
entry's indices are read under its grant, which needs a draining entry, or
in a reset, which clears the held decrement; and the set's tags feed the
eviction report, whose valid is low because the allocation succeeded or
because of the reset, while the violation unit passes a tag only with its
valid.

This is an argument, not a proof. The equivalence checker, given a harness
of the load entries and the eviction report with the inputs taken from
rising-edge registers, found the mutated netlist different in the freed
indices during a reset, which the reset of the held decrement hides. With
those indices masked in a reset it found no relation between the registers,
and a SymbiYosys miter of the same harness did not finish in 40 minutes.

The hold after a full-set eviction adds a fourth reader, the start of the
hold, which takes the set's tags in the cycle of the eviction. An eviction
needs both ways of its set live, so it never falls in a cycle that writes a
way of its set, and only one operation a cycle reaches each array of a
bank. A reset clears the hold. The argument therefore covers the RTL with
the hold, where mutant 10 survived sign-off's mutant check again.

Masked partition outputs
~~~~~~~~~~~~~~~~~~~~~~~~

With ``b_valid`` stuck at 1, every cycle without a load verdict leaves the
partition with ``ldv_port`` zero and ``ldv_status`` 3, against the rule of
Specification, Partition boundary, that an output group is zero whenever its
port bits are zero. The top's verdict merge takes a bank's status only with
its port bit, so no port of ``lsq_top`` changes. The top's testbench sees
the top's ports alone, so the mutant is not caught there. A monitor on the
partition's pins outside the project counted 2,625 such cycles in
``+test=directed`` with the change and none without it, while the run passed
both times.

A monitor of the rules of Partition boundary, bound to every copy of
``lsq_bank``, was also tried in the testbench. In every cycle from the third
edge with ``rst_n`` low it checked that each port vector has at most one bit
set, that each group is zero while its port bits (or ``viol_valid``) are
zero, and that ``ev_filter_skip`` is at most 2. Every run passed on the RTL
and in sign-off's gate-level runs of both levels, every run failed on a copy
of the RTL with the change, and the partition's mutant check caught mutant
92 in ``+test=workload``, for 19 of 20 in control logic (95%) and 30 of 30
general mutants on the same draw. Sign-off's design check fails a bench that
reaches inside the design, whether by a bind or by a path through ``dut``,
at both levels, so the monitor was taken out again. The partition's own
testbench now checks the same rules at its pins (see `Partition testbench`_).

The hold after a full-set eviction changes the partition's entries but
neither the load pipeline nor the top's verdict merge.

Proofs on the changed RTL
~~~~~~~~~~~~~~~~~~~~~~~~~

Each proof, argument or check that stands behind an equivalent mutant here
or behind a timing exception (Specification, Timing exceptions) fares as
follows on the RTL, which holds the change of function of release 1.3 and
the hold after a full-set eviction.

.. list-table::
   :header-rows: 1
   :widths: 24 24 52

   * - Item
     - Rerun
     - Result or reason
   * - `Counter gate`_, top 17
     - yes, as a new proof
     - ``make proof-counter-gate`` PASS in 78 to 81 s, and ``make
       fault-counter-gate`` sees the base's enable fail ``counter_read``.
       The last step to the transfer in reset stays an argument
   * - `Filter gates`_, top 97 and 105, partition 97 (now 99)
     - no
     - the hold changes the entries, not the filter, and only withholds
       allocations, which the proof's array model already allows; an
       argument, not a proof, and the harness was not kept
   * - `Row clock`_, top 10
     - no
     - an argument, not a proof, which covers the hold's start as a fourth
       reader
   * - `Masked partition outputs`_, partition 92 (now 93)
     - in sign-off
     - the partition's testbench catches it with the hold in place (see
       `Partition testbench`_)
   * - handshake runs behind the crossing exceptions
     - in sign-off
     - sign-off's bench check in the release build's runs of ``lsq_top-a``
       and ``lsq_top_950`` (record 020): all twelve runs pass,
       ``+test=handshake_core`` and ``+test=handshake_apb`` among them
   * - sign-off's crossing check behind the reset and crossing exceptions
     - in sign-off
     - a check of the final netlist, which passed (12 of 12 items) in the
       same runs, with the core reset's entries narrowed to the clears of
       ``u_core_reset_sync`` and the synchronizer ``u_core_reset_apb_sync``
   * - case analyses and the merged mode's exceptions
     - not applicable
     - mode settings, with no proof or check behind them

Partition testbench
-------------------

The partition is verified at its own pins by the self-checking testbench
``lsq_bank_tb``, which instantiates one ``lsq_bank`` as ``dut`` and compares
every output bit in every cycle with a model of one bank. The model and the
stimulus are written from Specification (Partition boundary, Pipeline,
Filters, and Collisions, full sets and flushes) and Interface, and do not
depend on the RTL. This is the bench of the partition's sign-off, and it
replaces the top's testbench there.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``tb/lsq_tb_pkg.sv``
     - shared with ``lsq_tb``: tag order, address fields, filter hashes and
       the random number generator
   * - ``tb/bank/lsq_bank_model.sv``
     - the bank model, class ``lsq_bank_model`` in package
       ``lsq_bank_model_pkg``
   * - ``tb/bank/lsq_bank_tb.sv``
     - clock, reset, the design instance, the output monitor, the stimulus
       and the runs

The testbench stands in for the top. It drives the request, ROB and retire
pins as the top's broadcast registers do, so an operation issued in cycle c
is at the pins in cycle c+2 together with the ROB inputs of cycle c. Random
and workload traffic is issued as the scheduler would issue it and then
passes through the arbitration of Interface, Arbitration, so that at most
one load and one store reach a bank in a cycle, and never to one set.
Operations and retire handles for the other seven banks are on the same
pins, and the bank must ignore them. The address, tag, mask, data and
handle fields of an idle port carry random values, as the top's registers
hold old values there. Retire handles have bits [15:11] clear, because the
top takes such handles out. ``bank_id`` is set by ``+bank=N``, and the runs
use banks 0, 2, 5 and 7, so that each bit of the ID is tried at both values.

``clk`` runs at the period given by ``+period_ns``. Inputs change on the
falling edge and outputs are sampled on the rising edge. ``rst_n`` is low
from time zero for 8 cycles, and traffic starts two cycles after its
release. ``scan_en`` and ``scan_in`` are held low and ``scan_out`` is not
judged. A run ends with ``BENCH PASS`` or ``BENCH FAIL``, stops after 20
errors, and a watchdog ends it at 100 us of simulated time. Every variable is
set before use, so a run can start from a random or all-ones state.

Bank model
~~~~~~~~~~

The model holds the entries and both filters of the bank under test and
steps from S(c) to S(c+1) once for every cycle whose inputs the bank takes,
by the same entry steps as the reference model. It gives each output in its
cycle at the partition boundary, counted from the cycle in which the
operation is at the pins.

.. list-table::
   :header-rows: 1

   * - Outputs
     - Cycle after the pins
   * - ``ev_filter_skip``, ``ev_retire_ignored``
     - 2
   * - ``ldv_*``, ``stv_*``, ``viol_*``
     - 3
   * - ``fwd_*``
     - 4

A bank sends the oldest of its own reports of a cycle, a load's eviction or
a store's violation or eviction. The flush at the pins in cycle t drops the
reports of the operations at the pins in cycles t-1 and t whose tag is the
flush tag or younger, since these are still in stages A and B. Reports of
earlier operations leave the bank unchanged, because the resolver drops
those. ``filter_disable`` applies to the operations at the pins in the same
cycle.

Each array of the model keeps a hold bit for every set and one held tag
(Interface, Held sets). An operation at the pins in cycle t starts a hold
when its tag is ``rob_head``, neither way of its set is free in S(t) and the
flush at the pins in t does not cover its tag. The set is then held for that
tag once the operation has been judged, whether or not it evicts, so the
hold acts first on the operations at the pins in t+1. A start in another set
of the array adds that set and keeps the others. Each later step drops every
hold of the array, before any operation allocates, when ``rob_head`` at the
pins differs from the held tag or the flush at the pins covers it. While a
set is held, an operation of another tag to it is replayed with
``REPLAY_FULL`` and allocates no way, increments no counter and makes no
report. A reset clears every hold. The pins carry the operations and the ROB
inputs of one issue cycle together, so the rule holds in the cycles of the
pins as it stands.

Checks
~~~~~~

.. list-table::
   :header-rows: 1

   * - Check
     - Rule
   * - partition outputs
     - every output bit except ``scan_out`` equals the model in every cycle,
       unknown values included; the cycle after ``rst_n`` is first sampled
       low is not judged, and every output is zero from then on while it is
       low
   * - partition boundary
     - at most one bit set in ``ldv_port``, ``stv_port`` and ``fwd_port``;
       a group whose port bits are zero is zero, and so is ``viol_tag``
       while ``viol_valid`` is low; ``ev_filter_skip`` at most 2; no load
       status above ``REPLAY_TWO``, and a store status of ``ACCEPT`` or
       ``REPLAY_FULL`` only
   * - stimulus
     - the model fails the run if two loads or two stores reach the bank in
       one cycle, a load and a store reach one set, or a handle with bits
       [15:11] set arrives
   * - directed outcomes
     - each directed case also checks the model against the outcome written
       into the case

The partition boundary check does not use the model, so an output group
that leaks a status or a tag while idle fails in two ways.

Partition runs
~~~~~~~~~~~~~~

The bench has ten runs. The cycle counts are those of ``clk`` at 1.111 ns.

.. list-table::
   :header-rows: 1
   :widths: 26 60 10

   * - Plusargs
     - Content
     - Cycles
   * - ``+test=workload +bank=5``
     - for 2,000 cycles the bank takes a load and a store in every cycle,
       beside two loads and a store for other banks, with ``rob_head`` 12
       cycles behind, retire handles 14 cycles after each store, about a
       third of loads reading a store of two cycles before, loads at 64 MB
       aliases, and a store after a younger overlapping load every eighth
       cycle
     - 2,070
   * - ``+test=random +seed=1 +bank=2`` to ``+seed=4 +bank=0``
     - 3,000 cycles of random traffic, 60 to 80% of it for the bank under
       test, on two sets (seed 4), eight sets (seed 1), all 64 sets with
       two partial addresses (seed 2) or three sets with frequent flushes
       (seed 3); the ROB flushes from reported tags and at random, retires
       committed stores, sends handles that name nothing live, and
       ``filter_disable`` changes now and then
     - 3,029 to 3,062
   * - ``+test=directed +bank=2``
     - R1 for loads and stores and its absence when an entry is older than
       the head, the hold of a set for the operation at the head in both
       arrays, repeated as the core repeats it, at its first and last
       cycles, with and without an eviction, not started when the flush of
       the head's own cycle covers it, in two sets of one array, and beside
       a load replayed with ``REPLAY_TWO`` again and again (see
       `Held sets`_), retire handles (naming a load, a draining or free
       entry, another bank, the way allocated in the same cycle, one store
       twice, four ignored in one cycle, four stores retired in one cycle),
       the two-store load with its cancelled entry against a store and an
       eviction in the next cycle, R4 aliasing, the head against stores of
       H-1 and H, the older of two reported loads, equal tags in both ways,
       two reports of one cycle in both orders, the allocation of both ways
       of every set with a third replayed, and full sets whose replayed
       operations must leave both ways unchanged
     - 1,643
   * - ``+test=flush +bank=5``
     - R6 with stores at the pins from three cycles before a flush to two
       after it, an operation in the flush cycle, evictions dropped in
       stages A and B, a committed store that survives; the drain of both
       full arrays one entry a cycle against probes; every row of both
       arrays taking each tag of the wide lists of flush tags 0x2AA and
       0x155 and the narrow lists of 0x004 and 0x3FB (see `Entry cases`_),
       then a third and a fourth operation to every set; then 1,000 cycles
       of random traffic
     - 20,566
   * - ``+test=filter +bank=2``
     - the clear against an allocation in the same cycle and after a free,
       20 entries of each array on one pair of counters, the saturated pair
       probed while one entry is live, and again after the arrays empty and
       an entry of another pair arrives, in two sets of each array; 900
       cycles of random traffic run twice from a reset, with
       ``filter_disable`` clear and set, whose outputs other than
       ``ev_filter_skip`` must be identical
     - 2,103
   * - ``+test=reset +seed=1 +bank=5``
     - resets of 3, 40, 2 and 5 cycles, each after 300 cycles of random
       traffic with live entries, with operations and retire handles
       driven during the reset, and the same tags and addresses again
       after it
     - 1,596
   * - ``+test=sweep +bank=2``
     - every way of every set in both arrays, twice: two stores with upper
       addresses that take a value and its complement over the two rounds,
       a load forwarding from each way, a load that finds its set full and
       a retire handle for every store, then the head passes the load in
       one way of each set (way 0, then way 1) and an older store must
       report the load in the other; then, in four rounds, a full set of
       loads and one of stores in every set and an operation at the head
       that reports the younger way, each way younger in two rounds with a
       tag and its complement
     - 2,742

A reset at the partition's pins must last two cycles or more
(Specification, Partition boundary). A reset of one cycle sets the held
clear of each filter without clearing its counters. The first form of the
reset run included one and failed on ``ev_filter_skip`` (0 against 1 in
cycle 1,384). The top never applies one (Interface, Resets), so the run now
applies resets of two cycles and more, and the one-cycle reset stands under
`Not covered`_ as a limit of the partition.

Held sets
~~~~~~~~~

Four cases of the directed run cover the held sets (Interface, Held sets).
``case_hold_edges`` drives a fixed sequence at the pins. The other three
answer the partition's outputs as the core answers the top's ports, and
``case_head_two_sets`` and ``case_head_replay_two`` do it through a small
core in the testbench. All but ``case_head_replay_two`` run once for the
load array and once for the store array.

``case_held_set`` repeats R1 as the core would. ``rob_head`` is h in every
cycle. Operations with tags h+1 and h+2 take both ways of one set, and the
operation with tag h then finds the set full and evicts h+2. The three have
different partial addresses and mask 0xFF. h is 0x1FF, so h+1 and h+2 lie
in the other half of the tag order, where the age compare of the eviction
and the flush compare of the hold depend on their low nine bits.

The testbench answers the partition's outputs as the core answers the top's
ports. An operation at the pins in cycle p was issued in cycle p-2, so the
head, issued again in the cycle of each of its verdicts, is at the pins
again in p+7 as a load and in p+8 as a store. The flush from each reported
tag is at the pins in p+8, and the operation that the report names is
issued again three cycles after its flush. With the head first at the pins
in cycle T this gives:

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Pins
     - Load
     - Store
   * - T
     - h replayed with ``REPLAY_FULL``, h+2 reported
     - the same
   * - T+7
     - h replayed, its report dropped by the flush of the next cycle
     -
   * - T+8
     - flush from h+2
     - flush from h+2, and h replayed with its report dropped by that flush
   * - T+11
     - h+2 replayed with no report, although a way of the set is free
     - the same
   * - T+14
     - h takes the freed way
     -
   * - T+16
     -
     - h takes the freed way

The flush of T+8 leaves one entry draining in the array, and it is free for
the operations at the pins in T+10 (Interface, Freeing). The flush does not
cover h and ``rob_head`` stays at h, so the hold stands, and the head must
take the way on its first issue at the pins in T+10 or later. That is its
third issue, in T+14 as a load and in T+16 as a store. The case fails when
the operation issued again after the flush is not replayed, when the head
is replayed at an issue from T+10 on, when the flush is not at the pins in
T+8, or when the head is not taken in six issues. An operation of the other
array to the address of h+2 follows, and its ``ev_filter_skip`` shows that
the replayed operation raised no filter counter.

``case_hold_edges`` places the first and last cycles of the hold, each part
in a set of its own, with tags in one half of the tag order. In every part
h is at ``rob_head``, and the first issue of h that finds no free way in
its set is at the pins in cycle c.

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - Part
     - Stimulus at the pins
     - Outcome
   * - start
     - the flush from h+2 in cycle c itself, an operation of the other
       array to the set in c+1, h+5 to the set in c+2, h+5 to another set
       in c+3 and h to the set in c+4
     - The flush drops the report of h's eviction but does not cover h,
       and the hold starts. The other array and the other set take a way.
       h+5 is replayed in c+2, the first cycle in which a way is free, and
       h takes that way in c+4.
   * - end by ``rob_head``
     - the flush from h+2 in c+1, h+5 in c+3, and h+5 again in c+4 with
       ``rob_head`` at h+1
     - h+5 is replayed in c+3 and takes the way in c+4.
   * - end by a flush
     - the flush from h+2 in c+1, h+5 in c+3, and h+5 again in c+4 with a
       flush from h
     - h+5 is replayed in c+3 and takes the way in c+4, draining from the
       start.
   * - later eviction
     - h evicts in a second set in c+1, the flush from h+2 in c+4, h+5 to
       the first set in c+8 and to the second in c+9, then h to the first
       set in c+10 and to the second in c+11
     - Both reports are sent and both sets stay held. h+5 is replayed in
       both sets, and h takes a way in each.
   * - start without an eviction
     - the flush from h+2 in c-1, so that h finds way 0 live and way 1
       draining in c, then h+5 to the set in c+1 and h in c+2
     - h is replayed with no report, and the set is held all the same.
       h+5 is replayed in c+1, the first cycle in which a way is free, and
       h takes that way in c+2.
   * - flush of the head
     - the flush from h+2 in c-1 and the flush from h in c, so that h finds
       way 0 live and way 1 draining in c, then h+5 to the set in c+1 and h
       in c+2
     - h is replayed with no report, and no hold starts because the flush
       of c covers h. That flush also removes h+1 from way 0. h+5 takes
       way 1, free from c+1, and h takes way 0, free from c+2.
   * - reset
     - the flush from h+2 in c+1, a reset of three cycles, then h+5 to the
       set with ``rob_head`` still at h
     - h+5 takes a way.

Where the flush is in c+1 it also drops the report of c, which is then
still in stage B. The flush of the head part also checks the handle of each
allocation, so that h+5 must take way 1 and h way 0.

The other two cases show that the operation at ``rob_head`` takes a way of
its set on its first issue after a way of that set has become free,
whatever younger operations of the set are issued meanwhile. Their core
answers the partition's outputs as the core answers the top's ports. Cycle
k of a case is at the pins in T+k. A verdict at the pins in p+3 is at the
top's port in p+5 for a load and in p+6 for a store, so an operation issued
again in the cycle of its verdict is at the pins in p+7 or p+8, and one
issued a cycle after its verdict in p+8 or p+9. The flush from a report at
the pins in r is at the pins in r+5. A report that leaves the bank within a
cycle of a flush that covers its tag is dropped by the top's resolver and
starts no flush. Of two operations due in one array in one cycle, the older
reaches the bank and the top replays the other with ``REPLAY_BANK``. Each
case checks the cycle at the pins in which every operation of the head's
tag is taken, fails when a younger operation takes a way of a set for which
the head is waiting, and gives up after 1,000 cycles.

In ``case_head_two_sets`` ``rob_head`` is 344 in every cycle, and every
operation has mask 0xFF and a partial address of its own. Set A is set 62
and set B is set 28. 344 is issued again in the cycle of each of its
verdicts, and a younger operation that is replayed one cycle after its
verdict. The flushed operation of set B is issued again two cycles after
the flush, and that of set A four cycles after it as a load and three as a
store, so that the store does not meet 344 in set B in T+17.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Pins
     - Loads
     - Stores
   * - T to T+3
     - 345 and 347 take both ways of A, 346 and 348 both ways of B
     - the same
   * - T+5
     - 344 to A replayed with ``REPLAY_FULL``, 347 reported, A held
     - the same
   * - T+9
     - 344 to B replayed, 348 reported, B held
     - the same
   * - T+12
     - 344 to A replayed, its report dropped in the bank
     -
   * - T+13
     - flush from 347, which also drops the report of T+9 in the resolver
     - the same, and 344 to A replayed with its report dropped in the bank
   * - T+15
     - 348 to B replayed, although way 1 of B is free
     - the same
   * - T+16
     - 344 takes way 1 of B
     - 347 to A replayed, although way 1 of A is free
   * - T+17
     - 347 to A replayed, although way 1 of A is free
     - 344 takes way 1 of B
   * - T+19
     - 344 takes way 1 of A
     -
   * - T+21
     -
     - 344 takes way 1 of A

The flush of T+13 leaves way 1 of both sets draining. The entry of set B
has the lower index and is freed first, so B is free from T+15 and A from
T+16 (Interface, Freeing). The case also checks that the flush of T+13 is
the only one.

In ``case_head_replay_two`` ``rob_head`` is 40 in every cycle and every
operation goes to set 45. Load 56 reads the whole granule that stores 43
and 48 write in halves, so each of its issues takes way 1 and gets
``REPLAY_TWO``. Its cancelled entry is live in the next cycle, draining in
the one after and free from the third (Interface, Allocation). Load 56 and
load 40 are issued again in the cycle of each verdict.

.. list-table::
   :header-rows: 1
   :widths: 24 36 40

   * - Pins
     - Operation
     - Outcome
   * - T, T+1
     - stores 43 (mask 0x0F) and 48 (mask 0xF0) to one granule
     - both taken
   * - T+2
     - load 53
     - takes way 0
   * - T+4, T+11, T+18, T+25
     - load 56 to the granule, mask 0xFF
     - ``REPLAY_TWO``, way 1 cancelled
   * - T+27
     - load 40
     - ``REPLAY_FULL`` with no report, as way 1 is draining, and the set is
       held for 40
   * - T+32
     - load 56
     - ``REPLAY_FULL``, although way 1 is free
   * - T+34
     - load 40
     - takes way 1

Results
~~~~~~~

Every run passes in Verilator in sign-off's bench check of revision a
(``signoff run signoff/lsq_bank.toml -D rev=a --only
design,bench,coverage,mutants -j 4``), where the ten runs took 1.7 s
together, and in the four-state simulator. The same sign-off run gave these
figures for coverage and mutants.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Bar
   * - lines
     - 100% (343 of 343)
     - 90%
   * - branches
     - 100% (89 of 89)
     - 90%
   * - general mutants
     - 30 of 30, 1 more proved equivalent
     - 26 of 30
   * - mutants in control logic
     - 19 of 20
     - 14 of 20

Three mutants of the draw lie in the hold's logic of the load array, and
the directed run catches each: mutant 106 (the start condition without its
flush term stuck at 0), mutant 107 (the tag compare of a held set stuck at
0) and mutant 94 (the set select of the hold stuck at 1). No mutant of the
draw acts on the flush term of the start condition alone. Mutants 91 and 109
change ``alloc_flushed`` of the store array, which also decides whether the
allocated entry is live, and the directed run catches both. The removal of
the term alone is caught by the flush of the head part of
``case_hold_edges``, as the run on commit 1a1b468 below shows.

Mutant 93 (``b_valid`` of the load pipeline stuck at 1) is caught from the
first judged cycle without a load verdict, by both the model and the
partition boundary check (see `Masked partition outputs`_). Mutant 100
(``dirty`` of the store filter stuck at 0) is caught by the filter run. The
one survivor, mutant 99 (``dirty`` of the load filter stuck at 1), is the
change called partition 97 in `Filter gates`_, and is equivalent for resets
of two cycles or more.

The directed run was also made on two copies of the RTL, each with an
earlier ``lsq_bank_entries.sv``. With commit 1a1b468, whose hold starts even
when the flush of the head's cycle covers the head, it fails in Verilator
and in the four-state simulator with the same 5 errors, the first of them
``cycle 252 ldv_status expected 0x0 seen 0x3``. All of them lie in the flush
of the head part of ``case_hold_edges``, in both arrays. With commit
9a0cb6f, which keeps one held set and tag in each array and sets them only
at an eviction, it fails in the four-state simulator first with
``cycle 209 ldv_status expected 0x3 seen 0x0`` on the later eviction part
of ``case_hold_edges`` and stops after 20 errors. Each case was then run
alone on both copies and on the final RTL, in the four-state simulator with
the stop lifted, in a copy of the testbench.

.. list-table::
   :header-rows: 1
   :widths: 20 20 26 34

   * - Case
     - Final rule
     - Commit 1a1b468
     - Commit 9a0cb6f, first mismatch
   * - ``case_head_two_sets``, loads
     - pass, 344 takes B in T+16 and A in T+19
     - pass
     - 348 takes the free way of B in T+15, seen in T+18 as
       ``ldv_status`` 0 where 3 is expected. 344 is never taken in 1,000
       cycles, and from T+23 the core's answers repeat every 14 cycles
       with two flushes.
   * - ``case_head_two_sets``, stores
     - pass, 344 takes B in T+17 and A in T+21
     - pass
     - 348 takes the free way of B in T+15, seen in T+18 as
       ``stv_status`` 0 where 3 is expected. A second flush follows in
       T+25, and 344 takes B in T+33.
   * - ``case_head_replay_two``
     - pass, 40 takes way 1 in T+34
     - pass
     - 56 takes way 1 again in T+32 with ``REPLAY_TWO``, seen in T+35 as
       ``ldv_status`` 4 where 3 is expected. 40 is never taken in 1,000
       cycles.
   * - ``case_hold_edges``, later eviction
     - pass
     - pass
     - h+5 takes a way of the first set in c+8, and h is replayed in c+10
       and evicts h+5, in both arrays
   * - ``case_hold_edges``, start without an eviction
     - pass
     - pass
     - h+5 takes the way in c+1, and h is replayed in c+2 and evicts h+5,
       in both arrays
   * - ``case_hold_edges``, flush of the head
     - pass, h+5 takes way 1 in c+1 and h way 0 in c+2
     - h+5 is replayed with ``REPLAY_FULL`` in c+1, seen in c+4 as status 3
       where 0 is expected, in both arrays. h then takes way 0 in c+2. In
       the store array the bank then ignores the drain's retire handle for
       way 1, which the model takes.
     - pass, as this allocation holds a set only after an eviction
   * - ``case_held_set`` and the other parts of ``case_hold_edges``
     - pass
     - pass
     - pass

Readings of the specification
-----------------------------

Where Interface leaves a choice, the testbench takes these readings.

- A load cancelled for needing two stores is live in S(c+1) by the entry
  steps, so it counts as live for a full-set eviction in cycle c+1. No
  compare sees it, because any store that could overlap it finds its own set
  full.
- A tag exactly 512 from the flush tag is both older and younger by
  Interface, Addresses and order. The testbench takes it as younger, so the
  flush removes it, as the rule "f or younger" reads. The wide lists of
  `Entry cases`_ hold such a load at ``rob_head``, which is the only place
  where the distance reaches 512.
- Core outputs are not judged in the cycle in which ``core_rst_n`` falls and
  the next one, because an output register behind a clock gate may take one
  more edge to clear.
- A failed ``CTRL`` write that completes while the core is still in reset
  leaves ``CTRL`` at zero. One that is cut by ``apb_rst_n`` may or may not
  take effect, and the next read decides.
- The 12 wait states bound every core-side transfer, failed ones included.
- A change of ``core_rst_n`` within 0.1 ns of an ``apb_clk`` edge is taken
  to lie inside the edge's setup window. Outside it, the pin is sampled at
  the edge in the simulation.
- A ``CTRL`` read whose core reset starts after edge C-2 returns the value
  that the core read before the reset, although ``CTRL`` is zero by the time
  the read completes.
- With ``test_mode`` high, a domain that follows its reset pin directly is
  out of reset at the first edge of its clock that samples the pin high, so
  the core takes the operations, ROB inputs and retire handles of the cycle
  that ends at that edge, and the APB side serves a transfer set up in the
  next cycle. The bench drives both pins on the falling edge of their own
  clock while ``test_mode`` is high.

Not covered
-----------

- ``scan_en`` is held low, so the scan chains are not exercised here.
  ``test_mode`` is high only in the test mode case of ``+test=reset``, with
  both clocks running at their mission periods.
- Only the sign-off ``core_clk`` period is run. The APB wait bound is not
  checked with ``core_clk`` near 100 MHz.
- Tags are kept within the span of 512 that the core promises. Wider spans
  are not driven.
- The simulation has no metastability. ``core_reset_view`` checks the edge
  at which ``core_rst_n`` is taken, not how the synchronizer of the APB side
  resolves a change inside an edge's setup window, and it runs only at the
  sign-off clocks, where every read of its trials completes at edge S+4.
- While a ``CTRL`` write is in flight, ``FILTER_SKIPS`` is checked against a
  range, not exactly, and so is every counter while the write changes
  ``count_freeze``. Where a later read settles the value, an error inside
  that range is not seen.
- A fault that moves a freed entry's decrement to another counter of one
  half is seen only where a live entry holds the counter that receives it.
  ``case_free_index`` builds that case for every bit of both indices of
  every row. A row of the witness sets holds each index bit at one value
  only, so a bit of such a row stuck at the other value is not tried.
- The flush compare is swept over every load row, but not over every store
  row, and the head compare of each row is tried with bit 3 of the tag
  (``case_entry_tags``) in four rows only. Faults in clock gate enables that only cost power cannot be seen at
  the ports, and neither can an entry row clocked on the falling edge,
  whose flops take the same values half a cycle early (see `Filter gates`_,
  `Counter gate`_ and `Row clock`_).
- The top's bench sees the ports of ``lsq_top`` only, so a partition
  output that the top masks, such as a status while its port bits are zero,
  is checked only by the partition's testbench (see `Masked partition
  outputs`_).
- A reset of one cycle at the partition's pins leaves the filter counters
  as they were, which the partition does not meet. Its runs apply resets of
  two cycles and more (see `Partition testbench`_).
- The partition's testbench keeps to the traffic that the top sends, never
  drives an operation in the first cycle after a reset, does not exercise
  scan, and tries each row's head compare with one tag pair. It shares the
  tag order, hashes and address fields of ``tb/lsq_tb_pkg.sv`` with the
  top's testbench, and it takes ``filter_disable`` to act on the operations
  at the pins in the same cycle, which the specification does not state.
- Held sets are reached by the random runs of both testbenches (two runs
  of each fail with a model of one hold for each array), but the random
  runs do not check at which issue the head is taken. That bound rests on the
  directed cases. The head's wait behind draining entries of lower index
  (Design review, H1) and an operation of the head's tag replayed for a
  collision with another one of its tag (H2) are not driven.
- A flush from a tag older than ``rob_head``, which a core never sends, is
  driven only in ``+test=flush`` and in one pass of ``hold_flush_end``.
- Gate-level runs, line and branch coverage and mutant runs are made by
  sign-off and are not part of the testbench.

Own checks
----------

Sign-off judges each level on its own. The targets that lie across the levels
or outside its checks are held by the project's own scripts in ``scripts/``.
Each prints one ``PASS`` or ``FAIL`` line with its figure and exits non-zero
on a failure. A missing input, a report without the expected section and a
line that cannot be read are failures.

``make own-checks`` runs every check for revisions a and b and reports all
failures at the end, and ``make signoff`` calls it after the sign-off runs.
``make own-checks-ci`` runs the checks that need no more than the partition's
placement and the top's synthesis (``check-scan-bank`` on the placed netlist,
``check-reset``, ``check-reset-domains`` and ``check-faults``) in about 40 s,
so they are cheap enough for CI.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Target
     - Rule
     - Input
   * - ``floorplan-check-bank``
     - start utilization 52% within 1 point, with the layout's floorplan and
       scan rules
     - the partition's DEF after the scan swap and after placement
   * - ``check-scan-bank``, ``check-scan-top``
     - every chain shifts from ``scan_in[n]`` to ``scan_out[n]`` in exactly
       its length
     - the final netlist of each level
   * - ``check-reset``
     - no control output unknown after the resets, every output known after
       the pipeline drains
     - the RTL
   * - ``check-reset-domains``
     - a flop cleared or set from a reset pin is clocked by that pin's clock
       (``core_clk`` for ``core_rst_n``, ``apb_clk`` for ``apb_rst_n``), and
       its output reaches through combinational cells only flops on that
       clock
     - the top's synthesized netlist
   * - ``check-slvt``
     - SLVT cells at most 35% of each level and of the whole block
     - the final DEF of each level
   * - ``check-outline``
     - revision a 2.2:1, revision b as wide with at least the bottom tenth
       removed, channels between partitions at most 12 um
     - the top's final DEF of both revisions and the partition's LEF
   * - ``check-ir``
     - the partition's and the top's static drop together at most 3% on
       every supply net
     - the sign-off reports of both levels
   * - ``check-flat-timing``
     - no negative setup or hold slack in the flat block, in both modes at the
       slow and fast corners
     - the final netlists and parasitics of both levels from sign-off
   * - ``check-faults``
     - every check fails on its bad input
     - ``tests/cases/``

Scan shift
~~~~~~~~~~

The chains are traced in the netlist from each ``scan_in`` port through
buffers and inverters to the next scan input, and at the top through the
partition's own chains. The trace gives each chain's length and whether it
inverts. ASAP7's scan flop has only an inverted output, so a chain inverts
when its flops and inverters add up to an odd count. A chain that forks, loops
or comes out at another chain's port fails, as does a scan flop on no chain.
Every flop but those of the level's ``unscanned_pattern`` must be a scan
flop, and those must have an asynchronous clear (``u_core_reset_sync`` and
``u_apb_reset_sync``). No chain may end on a synchronizer's first stage, a
flop whose data comes through buffers from a reset pin or from a flop of the
other clock.

The testbench holds ``scan_en``, ``test_mode`` and both resets high and every
other input low, and runs both clocks at 10 ns. Each chain takes 16
alternating bits, its own number in seven bits, a walking one and a walking
zero, then alternating bits, for the longest chain's length plus 56 cycles.
Every bit that leaves a chain after its length must equal the bit shifted in
that many cycles earlier, inverted where the chain inverts. The clock gates'
test enable is ``scan_en``, so every gated register shifts.

The simulator starts from an unknown state with the kit's cell models, copied
at run time under the LVT and SLVT names, and the project's register file
models. The flip-flop outputs in that copy get a delay of 20 ps, because the
clock tree's buffers take no time in the simulation and a register could
otherwise see its neighbour's new value.

Four-state reset
~~~~~~~~~~~~~~~~

``scripts/reset_x_tb.sv`` drives ``lsq_top`` from an unknown state with
``core_clk`` at 1.111 ns and ``apb_clk`` at 10 ns. Both resets are asserted
at time zero and released after their minimum lengths in Interface, Resets.
From the release of ``core_rst_n`` on, every ``_valid`` and ``_status``
output and ``viol_valid`` are checked in every ``core_clk`` cycle, and
``apb_pready`` and ``apb_pslverr`` in every ``apb_clk`` cycle.

The run then issues loads and stores and four APB transfers. It asserts
``core_rst_n`` alone in mid-traffic during a counter read, and ``apb_rst_n``
alone during another, each at its minimum length. After each of these phases
the pipeline drains for 24 core cycles, and every output except ``scan_out``
must then be known for 24 more. Address, tag, mask, data and handle inputs are
unknown whenever their ``_valid`` is low, so an output that passes them on
shows up.

Targets of the layout
~~~~~~~~~~~~~~~~~~~~~

The SLVT share counts the cells of the final DEF of each level. The script
names the file that it read. Tap, filler and decap cells and macros are not
counted, and the whole block counts eight partitions and the top's own cells.

The outline check finds the partitions by their master ``lsq_bank`` and takes
their size from the partition's LEF. A channel is the gap between a partition
and its nearest neighbour to the east or to the north, and must be above zero
and at most 12 um. Revision a must be 2.2 times as wide as tall within 1%.
Revision b must keep the west, east and north edges of revision a to one
database unit, and be shorter by at least a tenth of revision a's height. The
start utilization is judged by the floorplan check of the partition.

The drop across levels is read from the ``drop/NET`` items of the ir check in
``build/signoff/lsq_bank-REV/report.json`` and
``build/signoff/lsq_top-REV/report.json``. The two figures of each supply net
are added and held to 3% of the supply, which the limits split as 2.0% for the
partition and 1.0% for the top. A net that only one level reports fails.

Flat timing
~~~~~~~~~~~

OpenSTA reads the final netlists that sign-off writes for both levels
(``layout/final.v``), links ``lsq_top`` with its eight copies of ``lsq_bank``
and reads each level's extracted parasitics (``parasitics/SS.spef`` and
``FF.spef``), the partition's once for each copy under its instance name.
Each mode (``func`` and ``shift``) and corner (slow and fast) is timed in a
session of its own with the top's constraints and propagated clocks. The
register files get the derate of 10% for their typical-only views that the
partition's constraints give them. Negative setup or hold slack fails.

The constraints set no ``set_max_transition -clock_path``, so the project has
no check of its own on clock-path slew.

Bad inputs
~~~~~~~~~~

``check-faults`` runs each check on a bad input and passes only if the check
fails with the expected line.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Check
     - Bad input
     - Expected line
   * - scan shift
     - ``scan_enable_stuck.v``, two chains, one flop with its scan enable
       tied low
     - ``FAIL scan shift of scan_case: 1 of 2 chains shift exactly``
   * - scan shift
     - ``scan_kept_plain_flop.v``, flops kept off the chains without an
       asynchronous clear
     - ``FAIL scan_case: 2 flops kept off the chains have no asynchronous
       clear or set, first u_core_reset_apb_sync.stage1_q``
   * - scan shift
     - ``scan_chain_end_sync.v``, a chain ending on a synchronizer's first
       stage
     - ``FAIL chain 0 ends on the synchronizer first stage
       u_core_reset_apb_sync.stage1_q``
   * - four-state reset
     - ``reset_busy_unreset.patch``, the APB unit's busy flag without reset
     - ``FAIL four-state reset``
   * - reset domains
     - ``reset_apb_async.patch``, the APB side's core reset synchronizer
       cleared by ``core_rst_n``, synthesized as the top is
     - ``FAIL reset domains: u_core_reset_apb_sync.stage1_q is cleared by
       core_rst_n and clocked by apb_clk, not core_clk``
   * - SLVT share
     - ``slvt_bank.def`` with 4 of 10 cells SLVT, and ``slvt_top.def``
     - ``FAIL SLVT share: lsq_bank 40.0%``
   * - outline
     - ``outline_wide_channel.def``, a channel of 14 um
     - ``FAIL revision a: channel of 14.000 um between u_bank1 and u_bank2``
   * - outline
     - ``outline_narrow_b.def``, revision b 17 um narrower
     - ``FAIL the east edge lies at``
   * - drop across levels
     - ``ir_partition_high.json`` at 2.60% with ``ir_top.json`` at 0.90%
     - ``FAIL IR drop across levels: VDD 2.60% + 0.90% = 3.50%``
   * - drop across levels
     - ``ir_top_error.json``, no figure for ``VSS``
     - ``FAIL IR drop across levels: tests/cases/ir_top_error.json:
       drop/VSS has no figure``
   * - flat timing
     - ``flat_timing/``, a flop of the top feeding three inverters and a flop
       of one partition copy, with a 40 ps clock
     - ``FAIL func slow: setup slack``

Results
~~~~~~~

Release 1.6's build (record 020) ran every own check on the final layouts
of both revisions and of the grade. The checks that read no sign-off run
were run while the tops' sign-off runs went on, and the rest after them.

.. list-table::
   :header-rows: 1
   :widths: 24 10 48 10

   * - Target
     - Rev
     - Figure
     - Verdict
   * - ``floorplan-check-bank``
     - a, b, 950
     - start utilization 52.10%, the grade's 52.09%
     - PASS
   * - ``check-scan-bank``
     - a, b, 950
     - 8 of 8 chains shift exactly, 1,327 to 1,328 flops, 10,618 in all
     - PASS
   * - ``check-scan-top``
     - a, b, 950
     - 69 of 69 chains shift exactly, 48 to 1,328 flops, 87,171 in all
     - PASS
   * - ``check-slvt``
     - a
     - partition 1.0%, top 23.0%, block 2.4% of 359,383 cells
     - PASS
   * - ``check-slvt``
     - b
     - partition 1.0%, top 24.9%, block 2.4% of 357,838 cells
     - PASS
   * - ``check-slvt``
     - 950
     - partition 7.3%, top 32.0%, block 8.8% of 363,769 cells
     - PASS
   * - ``check-spares``
     - a, b, 950
     - partition 25 groups within 22.36 um (grade 22.41 um); top 167
       groups within 23.54 um (a), 126 within 22.76 um (b) and 22.30 um
       (950)
     - PASS
   * - ``check-exceptions``
     - a, b, 950
     - 43 names expanded, none matches nothing or an unused spare cell
     - PASS
   * - ``check-reset``
     -
     - no unknown control output in 783 core and 87 APB cycles
     - PASS
   * - ``check-reset-domains``
     - a, 950
     - two flops cleared from each reset pin, on its own clock, reaching
       679 registers and blocks on that clock
     - PASS
   * - ``check-outline``
     - a, b, 950
     - revision a 2.200:1, revision b and the grade 646.272 by 259.200 um,
       channels 11.664 to 11.880 um
     - PASS
   * - ``check-kept-edges``
     - b, 950
     - north 102, east 219 and west 563 pins equal to revision a's, 223
       south pins in order
     - PASS
   * - ``check-apb-place``
     - b, 950
     - every register of the APB unit in the west column
     - PASS
   * - ``formal-checks``
     -
     - counter gate proof, 7 tasks in 172 s, and its fault at step 83
     - PASS
   * - ``check-faults`` and the grade's faults
     -
     - every bad input of `Bad inputs`_ caught with its message
     - PASS
   * - ``fault-exceptions``
     -
     - caught ``from: spare_*_flop_0 takes`` (167 unused spare cells)
     - PASS
   * - ``check-ir``
     - a
     - VDD 0.46% + 0.61% = 1.07%, VSS 0.45% + 0.60% = 1.05%
     - PASS
   * - ``check-ir``
     - 950
     - VDD 0.49% + 0.90% = 1.38%, VSS 0.47% + 0.80% = 1.27%
     - PASS
   * - ``check-flat-timing``
     - a
     - worst setup +27.8 ps (func, slow), worst hold +7.8 ps (func, fast)
     - PASS
   * - ``check-exception-counts``
     - a
     - 21 rows of ``doc/timing_exceptions.csv`` derived again
     - PASS
   * - ``check-abstract``, ``check-pin-order``
     - a
     - 1,109 pins with 1,181 shapes as the DEF's, 1,107 signal pins in
       order
     - PASS
   * - ``check-model-timing``
     - a
     - 54 figures within 1.3 ps of sign-off
     - PASS
   * - ``check-flat-timing``
     - 950
     - worst setup +13.3 ps (func, slow), worst hold +8.7 ps (func, fast),
       run again after two of its sessions were killed for lack of memory
     - PASS
   * - ``check-ir``
     - b
     - VDD 0.46% + 0.66% = 1.12%, VSS 0.45% + 0.61% = 1.06%
     - PASS
   * - ``check-exception-counts``
     - b
     - 21 rows of ``doc/timing_exceptions.csv`` derived again
     - PASS
   * - ``check-abstract``, ``check-pin-order``
     - b
     - 1,109 pins with 1,181 shapes from revision b's origin, 1,107 signal
       pins in order
     - PASS
   * - ``check-model-timing``
     - b
     - 54 figures within 10 ps of sign-off
     - PASS
   * - ``check-flow-paths``, ``fault-flow-paths``
     - b
     - the flow within 0.6 ps of sign-off, and the fault caught
     - PASS
   * - ``check-flat-timing``
     - b
     - worst setup +36.9 ps (func, slow), worst hold +5.5 ps (func, fast)
     - PASS
   * - ``fault-exception-counts``
     -
     - the count of the extra exception caught
     - PASS
