Protocol models
===============

The ordering and replay rules of the queue are checked with two Murphi models.
``model/lsq_messages.m`` holds the messages between the core and the queue,
and ``model/lsq_pipeline.m`` holds one bank cycle by cycle. Both follow the interface specification, and where it is more
precise than the architecture plan the specification is taken.

``make model`` (or ``make -C model``) translates each model with rumur,
compiles the verifier with ``cc -O2 -mcx16 -pthread``, and runs it on four
threads with a limit of 300 seconds. It then builds three variants of the
message model, each of which must fail within the limit:

.. list-table::
   :header-rows: 1

   * - Target
     - Change
     - Expected failure
   * - ``no_hold``
     - no hold (``HOLD`` false)
     - starvation invariant
   * - ``hold_on_eviction``
     - the hold starts only on a full-set eviction (``HOLD_ON_REFUSAL`` false)
     - refusal invariant
   * - ``one_hold``
     - one hold per array, which the head's tag takes to another set of the
       array when it finds no free way there (``HOLD_PER_SET`` false)
     - starvation or refusal invariant

The target fails when a verifier reports an error, runs past the limit, or
ends without its summary, and when a variant passes or fails another
property. Build products and logs are written to ``build/model/``, or to the
folder given by ``BUILD``.
``make -C model no_eviction`` builds the message model without the full-set
eviction (``EVICTION`` false) and passes only when that model fails its
liveness property.

Message model
-------------

The core side is a reorder buffer of three slots. Each slot holds one load or
store with its tag, address and mask, and moves through the states ready,
issued, done and committed. The core issues ready operations in any order, up
to two in one cycle, commits in tag order, and makes committed stores visible
in tag order, sending the retire handle in the cycle in which the store becomes
visible. It flushes only in answer to a violation report, and the flush acts
in the first cycle after the core takes the report. The queue side is one bank
with one set of two load ways and two store ways. Each core cycle is one
atomic step in which the queue applies the arbitration, the allocation on S(c)
with the hold of the set (Interface, Held sets), the
ROB inputs of the cycle, the drain and the compares on S(c+1),
as the entry state rules of the specification give them. The drain frees the
draining entry of S(c) with the lower way, one in each array. Verdicts and
violation reports return through an ordered queue, with the load verdicts of a
cycle ahead of its report and its store verdict. The core takes them one at a
time, at any later step.

The set is held for the tag at ``rob_head`` from the step after the operation
of that tag finds no free way in it, whether or not it evicts, and the hold
ends in the first step whose ``rob_head`` differs or whose flush covers the
tag. With one set there is one hold per array. An operation of the head's tag
in another set of the array is an event of the ``one_hold`` variant only
(an idle cycle in which that operation finds no free way), because with a hold
per set it changes nothing in the modelled set.

.. list-table::
   :header-rows: 1

   * - Item
     - Size
   * - reorder buffer
     - 3 operations, tags modulo 6 (tags wrap after six operations)
   * - queue
     - one bank, one set, 2 load ways and 2 store ways
   * - addresses
     - 2, equal in bank, set and partial address, different in the upper bits
   * - masks
     - 2 bytes, loads read one byte or both, stores write one byte
   * - responses in flight
     - at most 3
   * - holds
     - one per array (the one set), with the tag that the set is held for
   * - replay bound (``REPLAYS``)
     - 3

A message that a state does not expect stops the run with an error: a verdict
for an operation that is not waiting for one, a store verdict with a load
status, or a report that names a committed operation.

.. list-table::
   :header-rows: 1

   * - Property
     - Check
   * - ownership
     - every done or committed operation holds a live entry with its own tag,
       live entries of one array have distinct tags, a retire handle frees
       only the entry of its own store, and a flush never removes a committed
       store
   * - data
     - a committed load holds, for each byte, the bytes of the youngest older
       store to the same full address that is not yet visible, and the cache
       otherwise; cache bytes read before an older store became visible count
       as wrong; forwarded bytes always come from the same full address
   * - order
     - when a store is accepted, every younger overlapping load that already
       has its data is covered by a report naming it or an older load, and
       the store verdict reaches the core only after the flush for that report
   * - starvation
     - after its first full-set eviction, the operation at ``rob_head`` gets
       ``REPLAY_FULL`` at most three more times while it stays at
       ``rob_head`` and no flush covers it (an invariant on a count)
   * - refusal
     - a load at ``rob_head`` gets ``REPLAY_FULL`` at most four times in all
       while it stays at ``rob_head`` and no flush covers it, whatever the
       entries that it first finds in its set (an invariant on a count,
       checked only with the eviction)
   * - deadlock freedom
     - from every reachable state there is a path on which the oldest
       operation is accepted (a rumur liveness property)

The liveness property asks for one path only, so it holds even where the
core can keep the oldest operation from its way for ever. The starvation
invariant covers every order in which the core issues the oldest operation
and the younger ones that a flush has returned to it. With the hold, the three
replays are the issue before the core takes the report, the issue in the cycle
of the flush and the issue while the flushed entry drains. The refusal bound
adds the first refusal to these three. It is not checked for stores, because a
committed older store holds its way until the core sends its retire handle,
which the core can delay for ever.

The model leaves out the filters and the pipeline timing, which the pipeline
model holds, and the latency at the ports. A response can reach the core in the
step after its cycle, so the bound of three replays is a figure of the model.
In the design the number of replays before the flush depends on how soon the
core flushes. The drain is that of a bank whose other sets hold no draining
entry, because draining entries of other sets, which delay the drain in the
design, are left out.

Stores write one byte, so a load never forwards two bytes from one store here
(the pipeline model covers that case). The model has no flush other than the
answer to a report, so a branch misprediction cannot hide a deadlock. Its flush
either drops every report still queued with a flushed tag or drops none of
them, which stands for the reports of cycles F+4 and later and of F+1 to F+3. A
load that needs two stores is draining from the step of its verdict instead of
one cycle later, so its way is free one cycle earlier than in the design. The
retire handle of a load, a handle that names a free entry and two handles in
one cycle are not sent, because the pipeline model covers the handle decode.

Two cases of the hold are left out, because they need more than one set or
more operations than the model holds. In the first, the head's tag has loads
in two sets of one array, and each set evicts and must stay held. The model's
second set is only the event of the ``one_hold`` variant, so the younger
operations of that set, its evictions with their reports and flushes, and two
holds standing together are left out. In the second, a younger load gets
``REPLAY_TWO`` again and again, and the load at ``rob_head`` finds one way
live and the other draining each time it looks, so it is refused without an
eviction. That needs two live stores, the younger load, a second younger load
in the other way and the load at ``rob_head``, which is five operations where
the model holds three. Its timing also rests on the cancelled entry being live
in S(c+1) and draining in S(c+2), while the cancelled entry of the model drains
one cycle early. The top testbench covers both cases
(``+test=head_two_sets`` and ``+test=head_replay_two``), and so do the matching
cases of the partition testbench.

Pipeline model
--------------

The pipeline model is one bank on ``core_clk``, one rule firing per edge. Each
edge takes stage A of the operations issued in cycle c with the ROB inputs of
cycle c, and the stage B registers of the operations of cycle c-1. Stage A
looks up the filter of the other array as it stands for S(c), allocates the
lowest free way, reads the tag row of the other array and writes its own row. The entry states
then step from S(c) to S(c+1) in the order of the specification: allocation,
retire handle judged on S(c), ``rob_head`` passage, flush, cancellation of the
load of cycle c-1 that needs two stores, and the drain of the lowest draining
index with its filter decrement. The stage B compare uses the row read in
stage A and the entry flops of S(c+1), which are the values present at the
next edge, so the model computes it in the same step and keeps in registers
only what acts at the next edge: the cancellation of a load that needs two
stores and the forwarded data row, which is read at the edge at which a later
store writes its own row.
The same-set arbitration of the west column is applied before stage A, and no
other stall or bypass is modelled.

.. list-table::
   :header-rows: 1

   * - Item
     - Size
   * - arrays
     - one set of two ways for loads and for stores
   * - entry state
     - free, live or draining; tag and mask in the tag row; tag and upper
       address in flops
   * - filters
     - one per array, two halves, counters of 2 bits saturating at 3, cleared
       when the array holds no live or draining entry
   * - tags
     - modulo 6, operations at ``rob_head`` or one younger, committed stores
       one older
   * - inputs per cycle
     - at most one load and one store, and one of: ``rob_head`` advance, flush
       at ``rob_head`` or one younger, or one retire handle (a live store, the
       way that a store of the same cycle allocates, or a live load)

.. list-table::
   :header-rows: 1

   * - Property
     - Check
   * - filter
     - a counter below saturation equals the number of live and draining
       entries that map to it, so a skipped lookup never hides a live entry;
       a skipped lookup is also checked against the set directly
   * - drain
     - an entry becomes free in the step that decrements its counters, never
       before, which the counter check above catches
   * - SRAM access
     - no tag row or data row is read at the edge that writes it, and no
       stage B compare uses a row that was not read
   * - forwarding and violation
     - status, forwarded bytes and reported tag equal those of a reference
       that looks at every live entry of the bank directly
   * - flush
     - after the step of a flush no live entry holds a tag at or after the
       flush tag

With one set, a load and a store never reach the bank in the same cycle, so
the tag row check only confirms that the arbitration keeps them apart, while
the data row check compares stage B of one cycle with stage A of the next.
The model leaves out the hash of two sets into one counter, the load's upper
address (every load uses one upper address and the stores use two), a retire
handle together with a flush or a head advance in one cycle, violation reports
after they leave the bank, the filter disable bit and the byte merge of the
data. It also leaves out the full-set eviction and with it the hold. A held
operation changes no entry, counter or row, as a replayed one does.

Decisions
---------

These points are not settled by the specification, and the models take them
as follows.

- A report in cycles F+1 to F+3 of a flush can name a tag that the flush
  removed and that a later operation may hold again. The model's core ignores
  a report whose tag no operation in flight holds, and otherwise flushes from
  it, which at worst removes operations issued after the flush once more. The
  integration notes should say that the ROB may do either.
- A store's bytes must be visible in the cache to a load issued in the cycle
  of the store's retire handle, because that load no longer sees the entry.
  The model makes the store visible in that cycle.
- The architecture plan says that a cancelled load entry stays visible to the
  violation check until it is freed, while the specification says that no
  compare ever sees it. The models follow the specification. The entry is
  live only in S(c+1), and the only store that compares against S(c+1) is one
  of cycle c, which is in another set, so no store can see it. The plan's
  sentence should be changed to match.
- A store allocated in the cycle of a flush that covers its tag reports
  nothing, because every younger load is flushed in the same step.

Findings and tests
------------------

Neither model finds a case in which the rules of the specification break a
property. Each counterexample below comes from a model with one rule removed
or replaced, and the testbench cases named with it cover it. Address A is
``0x0_0000_1000`` and address B is ``0x0_0400_1000``: both are in bank 0 and
set 0 with the same partial address, and they differ in bit 26. Cycles are
issue cycles. ``rob_head`` holds the stated value throughout unless given.

Without the full-set eviction, the message model fails its liveness property.
The oldest operation finds both ways of its set held by younger live entries
and is replayed for ever, because nothing frees them: younger loads are freed
only when ``rob_head`` passes them, and younger stores only by their retire
handle or a flush. The trace of the run below has 20 steps and ends with the
store of tag 3 at ``rob_head``, replayed with ``REPLAY_FULL``, and the stores
of tags 4 and 5 live in both ways, with no path on which tag 3 is accepted.
The case ``case_model_no_eviction`` of ``+test=directed`` sets up that final
state with loads, and is also run with stores.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Port
     - Address
     - Tag
     - Mask
     - Expected
   * - 0
     - ``ldi0``
     - A
     - 2
     - 0x01
     - ``ACCEPT`` in cycle 7, way 0
   * - 1
     - ``ldi0``
     - B
     - 3
     - 0x03
     - ``ACCEPT`` in cycle 8, way 1
   * - 2
     - ``ldi0``
     - A
     - 1
     - 0x01
     - ``REPLAY_FULL`` in cycle 9, ``viol_tag`` 3 in cycle 10
   * - F
     - ``rob_flush``
     -
     - 3
     -
     - flush from the reported tag, F of 10 or later
   * - F+2
     - ``ldi0``
     - A
     - 1
     - 0x01
     - ``ACCEPT`` in cycle F+9, way 1

``rob_head`` is 1 in every cycle. The store case issues the same sequence on
``sti0``.

With the allocation that has no hold, the message model fails its starvation
invariant. The trace has 18 steps. The loads of tags 1 and 2 take ways 0 and
1, and the load of tag 0 at ``rob_head`` is evicted, issued again before the
core takes the report, issued in the cycle of the flush from tag 2 and issued
while the flushed entry drains, each time with ``REPLAY_FULL``. The core then
issues tag 2 again, which takes the freed way, and tag 0 is evicted once more.
The cases ``+test=eviction_hold_load`` and ``+test=eviction_hold_store`` of
the top testbench, and the matching cases of the partition testbench, cover
this trace. The load case is below.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Port
     - Address
     - Tag
     - Mask
     - Expected
   * - 0
     - ``ldi0``
     - A
     - 41
     - 0x01
     - ``ACCEPT`` in cycle 7, way 0
   * - 1
     - ``ldi0``
     - B
     - 42
     - 0x01
     - ``ACCEPT`` in cycle 8, way 1
   * - 2
     - ``ldi0``
     - A
     - 40
     - 0x01
     - ``REPLAY_FULL`` in cycle 9, ``viol_tag`` 42 in cycle 10
   * - F
     - ``rob_flush``
     -
     - 42
     -
     - flush from the reported tag, F of 10 or later
   * - F+1
     - ``ldi0``
     - A
     - 40
     - 0x01
     - ``REPLAY_FULL`` in cycle F+8, the flushed entry is draining
   * - F+2
     - ``ldi0``
     - B
     - 42
     - 0x01
     - ``REPLAY_FULL`` in cycle F+9, way 1 is free but held
   * - F+3
     - ``ldi0``
     - A
     - 40
     - 0x01
     - ``ACCEPT`` in cycle F+10, way 1, and no ``viol`` in cycle F+11

``rob_head`` is 40 in every cycle. Without the hold, the load of cycle F+2 is
accepted into way 1, and the load of cycle F+3 gets ``REPLAY_FULL`` with
``viol_tag`` 42 in cycle F+11. The store case issues the same sequence as
stores on ``sti0``, each verdict one cycle later.

When the hold starts only on a full-set eviction, the message model fails its
refusal invariant. The trace has 21 steps. The loads of tags 0 and 2 take ways
0 and 1, and the load of tag 0 commits. The load of tag 1 is issued in the
cycle in which ``rob_head`` passes tag 0, while way 0 is still live, and again
while way 0 drains, and gets ``REPLAY_FULL`` both times without an eviction.
Because the set is not held, a new load of tag 3 takes the freed way 0, so the
load of tag 1 then finds both ways live and younger, evicts tag 3 and is
replayed until its fifth refusal. The case ``+test=head_replay_two`` of the top
testbench covers a refusal without an eviction, there caused by a cancelled
``REPLAY_TWO`` entry.

With one hold per array, the message model fails its starvation invariant.
The trace has 19 steps and begins as the one without the hold. Once the
entry of tag 2 that the flush removed has drained, an idle cycle carries the
head's tag to another set, where it finds no free way and takes the array's
hold. The flushed load of tag 2 then takes the freed way, and the load of tag
0 is evicted once more. The case ``+test=head_two_sets`` of the top testbench, and
the matching case of the partition testbench, cover this with two full sets.

Without the same-set arbitration, the pipeline model fails its forwarding
check. The store and the younger load reach stage A together, the load's
lookup finds the store filter empty, and the store written at that edge is
missed, so the load would take the cache's bytes.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Port
     - Address
     - Tag
     - Mask
     - Expected
   * - 0
     - ``sti0``
     - A
     - 1
     - 0x01
     - ``ACCEPT`` in cycle 8
   * - 0
     - ``ldi0``
     - A
     - 2
     - 0x01
     - ``REPLAY_BANK`` in cycle 7
   * - 1
     - ``ldi0``
     - A
     - 2
     - 0x01
     - ``FORWARD`` in cycle 8, byte 0 of the store's data in cycle 9

``rob_head`` is 1, and the store array is empty before cycle 0. The case is
``case_model_same_set``.

When an allocation in the cycle of a filter clear loses its increment, the
pipeline model fails its counter check, and a later load skips the tag read
of a live store.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Port
     - Address
     - Tag
     - Mask
     - Expected
   * - 0
     - ``sti0``
     - A
     - 0
     - 0x01
     - ``ACCEPT`` in cycle 8, into an empty store array
   * - 1
     - ``ldi0``
     - A
     - 1
     - 0x01
     - ``FORWARD`` in cycle 8, byte 0 of the store's data in cycle 9

``rob_head`` is 0. The case is ``case_model_filter_clear``.

When the flush misses the operation in stage A of its own cycle, the pipeline
model fails its flush check, and the flushed load stays live.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Port
     - Address
     - Tag
     - Mask
     - Expected
   * - 0
     - ``ldi0`` with ``rob_flush`` tag 5
     - A
     - 5
     - 0x01
     - ``ACCEPT`` in cycle 7, entry draining from the start
   * - 2
     - ``sti0``
     - A
     - 4
     - 0x01
     - ``ACCEPT`` in cycle 10 and no ``viol`` in cycle 10

``rob_head`` is 3. The case is ``case_model_flush_own_cycle``.

When a freed entry does not decrement its counters, the pipeline model fails
its counter check. Outcomes do not depend on the filters, so the port-level
test reads ``FILTER_SKIPS``. A load of tag 1 to A is issued in cycle 0 with a
flush of tag 1 and ``rob_head`` 1, so its entry is draining from the start and
free in S(2). A store to A issued in cycle 2 must then skip its tag read, and
``FILTER_SKIPS`` counts two (the load's lookup of the empty store filter and
the store's). A later store does not show the fault, because the empty array
clears the filter. The case is ``case_model_decrement``.

Run figures
-----------

The figures come from ``make model`` and ``make -C model no_eviction`` on
these models, on four verifier threads. The seconds of the two passing runs
are measured around each verifier run (translation and compilation excluded),
and those of the failing runs are as reported by the verifier. The machine was
shared, with a load average of 12 to 17.

.. list-table::
   :header-rows: 1

   * - Run
     - States
     - Rules fired
     - Seconds
     - Result
   * - ``lsq_messages``
     - 3,324,226
     - 15,065,292
     - 132
     - no error
   * - ``lsq_pipeline``
     - 109,326
     - 47,730,390
     - 148
     - no error
   * - ``lsq_messages`` without the hold
     - 441,158
     - 1,437,655
     - 4
     - starvation invariant failed, as expected
   * - ``lsq_messages`` with the hold only on an eviction
     - 638,787
     - 2,209,450
     - 7
     - refusal invariant failed, as expected
   * - ``lsq_messages`` with one hold per array
     - 435,094
     - 1,663,825
     - 9
     - starvation invariant failed, as expected
   * - ``lsq_messages`` without eviction
     - 3,250,474
     - 14,839,628
     - 127
     - liveness property violated, as expected

The message model spends 49 seconds in the search and the rest in the
liveness pass that follows it. A failing run stops at its first error, so its
count of states depends on the order in which the threads explore.
