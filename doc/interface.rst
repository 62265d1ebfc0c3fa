Interface
=========

Downshift-LSQ takes up to three loads and two stores in every cycle of ``core_clk``
and answers each of them at a fixed latency. Nothing at its ports waits: an
operation that cannot be taken is answered with a replay status, and the
scheduler issues it again later. This chapter gives what is seen at the ports
and registers, cycle by cycle, and is the reference for the testbench and the
reference model.

Cycles are counted on ``core_clk``. An input is sampled at the rising edge that
ends its cycle, and an output changes just after the rising edge that starts
its cycle. Cycle 0 of an operation is the cycle in which its ``_valid`` is high
at the port.

Ports
-----

Core ports
~~~~~~~~~~

Port p of a group is numbered from 0. All core ports are on ``core_clk``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``ldiP_valid``
     - in
     - 1
     - load P is issued in this cycle
   * - ``ldiP_addr``
     - in
     - 48
     - physical address of the 8-byte granule; bits [2:0] are ignored
   * - ``ldiP_tag``
     - in
     - 10
     - sequence tag
   * - ``ldiP_mask``
     - in
     - 8
     - bytes of the granule that the load reads, bit i for byte i
   * - ``ldvP_valid``
     - out
     - 1
     - verdict of the load issued on port P seven cycles earlier
   * - ``ldvP_status``
     - out
     - 3
     - outcome, see `Verdicts`_
   * - ``ldvP_handle``
     - out
     - 16
     - location handle of the allocated entry, zero for a replay
   * - ``stiP_valid``, ``stiP_addr``, ``stiP_tag``, ``stiP_mask``
     - in
     - 1, 48, 10, 8
     - store P, as for loads; the mask gives the bytes written
   * - ``stiP_data``
     - in
     - 64
     - store data, byte i in bits [8i+7:8i]
   * - ``stvP_valid``, ``stvP_status``, ``stvP_handle``
     - out
     - 1, 3, 16
     - verdict of the store issued on port P eight cycles earlier
   * - ``fwdP_valid``
     - out
     - 1
     - forwarded data for the load issued on port P eight cycles earlier
   * - ``fwdP_data``
     - out
     - 64
     - forwarded bytes; bytes not forwarded are zero
   * - ``fwdP_bytes``
     - out
     - 8
     - byte valids
   * - ``rob_head``
     - in
     - 10
     - tag of the oldest operation not yet committed
   * - ``rob_flush_valid``, ``rob_flush_tag``
     - in
     - 1, 10
     - flush from this tag on
   * - ``rob_retK_valid``, ``rob_retK_handle``
     - in
     - 1, 16
     - retire handle K, K = 0 to 3
   * - ``viol_valid``, ``viol_tag``
     - out
     - 1, 10
     - the ROB must flush from this tag
   * - ``core_clk``, ``core_rst_n``
     - in
     - 1, 1
     - core clock and its reset, active low

When a ``_valid`` output is low, every other output of its group is zero.

APB and test ports
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``apb_clk``, ``apb_rst_n``
     - in
     - 1, 1
     - APB clock and its reset, active low, asynchronous to ``core_clk``
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - APB3 control
   * - ``apb_paddr``
     - in
     - 12
     - byte address; bits [1:0] are ignored
   * - ``apb_pwdata``, ``apb_prdata``
     - in, out
     - 32 each
     - write and read data
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1 each
     - transfer done, transfer failed
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, low in mission mode
   * - ``test_mode``
     - in
     - 1
     - bypasses the synchronizers of both reset pins, low in mission mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 69 each
     - one pair for each scan chain, see `Scan`_

Addresses and order
-------------------

.. list-table::
   :header-rows: 1

   * - Address bits
     - Use
   * - [2:0]
     - byte within the granule, ignored; the mask names the bytes
   * - [5:3]
     - bank, 0 to 7
   * - [11:6]
     - set within the bank, 0 to 63
   * - [25:12]
     - partial address kept in the tag arrays
   * - [47:26]
     - upper address, kept for stores only

Two operations *overlap* when they have the same bank, set and partial address
and their masks share a bit. Two operations *match exactly* when they overlap
and bits [47:26] are equal too.

Tags are compared by the sign of their difference. Tag a is *older* than tag b
when ``(a - b) mod 1024`` is 512 or more, and *younger* when ``(b - a) mod 1024``
is 512 or more. Equal tags are neither. The core keeps every tag that the queue
holds within a span of 512 (Integration, Tags), so this order is exact.

Latency
-------

.. list-table::
   :header-rows: 1

   * - Output
     - Cycle after issue
   * - load verdict ``ldvP``
     - 7
   * - forwarded data ``fwdP``
     - 8
   * - store verdict ``stvP``
     - 8
   * - violation ``viol`` caused by a store or a full set
     - 8

Every operation whose ``_valid`` is taken gets exactly one verdict at this
latency, whatever happens to it meanwhile, a flush included. Verdicts carry no
tag: the core matches them to its issue slots by port and cycle.

The ROB inputs (``rob_head``, the flush and the retire handles) act together
with the operations issued in the same cycle. Their effect on the entries is
given below in terms of that issue cycle.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - ``_status``
     - Name
     - Loads
     - Stores
   * - 0
     - ``ACCEPT``
     - accepted, no byte forwarded
     - accepted
   * - 1
     - ``FORWARD``
     - accepted, bytes on ``fwdP`` one cycle later
     - never
   * - 2
     - ``REPLAY_BANK``
     - replayed, bank or set collision
     - replayed, bank or set collision
   * - 3
     - ``REPLAY_FULL``
     - replayed, both ways of the set in use or the set held for another tag
     - replayed, both ways of the set in use or the set held for another tag
   * - 4
     - ``REPLAY_TWO``
     - replayed, the bytes would come from two stores
     - never

Codes 5 to 7 are never sent. An accepted operation's handle names its entry:

.. list-table::
   :header-rows: 1

   * - Handle bits
     - Field
   * - [15:11]
     - zero
   * - [10:8]
     - bank
   * - [7]
     - array, 0 for loads and 1 for stores
   * - [6:1]
     - set
   * - [0]
     - way

A replay carries handle zero.

Arbitration
-----------

In each cycle the block decides collisions among the operations issued in that
cycle, pair by pair. Operation x *beats* operation y when x's tag is older than
y's, or when the tags are equal and x comes first in the order ldi0, ldi1, ldi2,
sti0, sti1.

- A load is replayed with ``REPLAY_BANK`` if another load of the same cycle to
  the same bank beats it, or if a store of the same cycle to the same bank and
  set beats it.
- A store is replayed with ``REPLAY_BANK`` if the other store of the same cycle
  to the same bank beats it, or if a load of the same cycle to the same bank
  and set beats it.

An operation that is itself replayed still beats others. The oldest operation
of a cycle is never replayed for a collision, and each bank then takes at most
one load and one store a cycle, in different sets.

Entries
-------

Each bank holds 64 sets of two ways for loads and the same for stores. Each
entry is *free*, *live* or *draining*. A draining entry is on its way out: it
holds its way but is seen by no compare, and becomes free when the bank has
taken it out of its filter.

Entry states by issue cycle
~~~~~~~~~~~~~~~~~~~~~~~~~~~

For each bank and array, S(c) names the entry states that an operation issued
in cycle c finds when it allocates. S(c+1) is S(c) with these changes, which
never touch one entry twice except where noted:

#. each operation issued in cycle c that gets a way makes it live, or draining
   if the flush of cycle c covers its tag;
#. ``rob_head`` h of cycle c makes every live load older than h draining;
#. each retire handle of cycle c that names a store entry live in S(c) makes it
   draining;
#. the flush of cycle c with tag f makes every live load and store with tag f
   or younger draining;
#. a load issued in cycle c-1 that gets ``REPLAY_TWO`` makes its entry
   draining (a flush may cover it too, to the same result);
#. of the entries draining in S(c), the one with the lowest index
   ``2 * set + way`` becomes free, one in each array.

The compares of an operation issued in cycle c, forwarding for a load and the
violation check for a store, see the entries live in S(c+1). An operation of
cycle c and an entry allocated by another operation of cycle c are never in the
same bank and set, so this is the same as the entries allocated by operations
of earlier cycles and still live after the ROB inputs of cycle c.

Allocation
~~~~~~~~~~

An operation that is not replayed for a collision takes the lowest free way of
its set in S(c), in its own array (way 0 before way 1). If neither way is free,
or the set is held for another tag (see `Held sets`_), it is replayed
with ``REPLAY_FULL`` and takes nothing.

A load that would need two stores (see `Forwarding`_) gets ``REPLAY_TWO`` and
handle zero, and its entry is cancelled: it holds its way in S(c+1), so that a
load of cycle c+1 to the same set may find the set full, and is draining from
S(c+2) on. No compare ever sees it.

Full-set eviction
~~~~~~~~~~~~~~~~~

If an operation with tag t issued in cycle c is replayed with
``REPLAY_FULL``, t equals the ``rob_head`` of cycle c, and both ways of its set
are live in S(c) with tags younger than t, the younger of the two entries is
reported on ``viol`` eight cycles after issue. The ROB flushes from that tag.

Held sets
~~~~~~~~~

If an operation with tag t issued in cycle c is not replayed for a collision,
t equals the ``rob_head`` of cycle c, the flush of cycle c, if any, does not
cover t, and neither way of its set is free in S(c), the set is *held* for t
in the bank's array that the operation uses
(the load array for a load, the store array for a store). A full-set eviction
is one such case. The others are sets in which a way is draining, whether
after a flush, after ``rob_head`` passed a load, after a retire handle or
after a ``REPLAY_TWO``, and sets that hold a committed store.

While the hold stands, an operation to that bank, array and set issued in a
cycle d whose tag is not t is replayed with ``REPLAY_FULL`` and takes
nothing, even if a way of the set is free in S(d). It allocates no way,
increments no filter counter and reports no eviction. An operation with tag t
takes a free way as usual.

The hold stands for an operation issued in cycle d exactly when, in every
cycle u from c+1 to d, the ``rob_head`` of cycle u equals t and the flush of
cycle u, if any, does not cover t. The first cycle in which ``rob_head``
differs from t, or a flush covers t, ends every hold of t, for the operations
of that cycle too. An array can hold any number of its sets for t at once,
because operations of one tag may go to several sets (Integration, Tags), and
a hold that starts in one set leaves the holds of other sets standing. The
core reset clears every hold.

The operation at ``rob_head`` therefore takes a way of its set on its first
issue that is not replayed for a collision after a way of that set has
become free (see `Freeing`_), whatever younger operations of the set are
issued meanwhile. In a set full of younger live entries the eviction and the
flush from it free the younger way, and the other ways of a held set are
freed by the drain or by retire handles. Only another operation of the
head's tag, on an earlier port, can replay it for a collision (see
`Arbitration`_). It then starts no hold in that cycle, and its set may be
taken by a younger operation until it reaches the bank.

Freeing
~~~~~~~

Load entries are freed only by ``rob_head``, and store entries only by their
retire handle or a flush. A retire handle that names a load, a free or
draining store entry, or has a nonzero bit in [15:11] does nothing except
count in ``RETIRE_IGNORED``. Two handles of one cycle that name the same live
store both count as naming a live entry. A handle of cycle c that names the
way that a store of cycle c allocates is judged on S(c), where that way is
free, so it is ignored and counted and the new entry stays live.

In terms of the port order this gives:

- a store retired by a handle in cycle R is seen by loads issued up to cycle
  R-1 and by no load issued in cycle R or later;
- a load passed by ``rob_head`` in cycle H is seen by stores issued up to cycle
  H-1 and by no store issued in cycle H or later;
- an entry made draining by a cause of cycle c is free for operations issued in
  cycle c+2 at the earliest.

Each bank frees at most one load entry and one store entry a cycle. After a
flush that leaves n entries of one bank's array draining, the last of them is
free for operations issued n+1 cycles later, if no entry of lower index
becomes draining meanwhile. Each such entry delays it by one more cycle. At
most one load and one store a
cycle are allocated in each bank, so in steady traffic the drain keeps up with
three loads and two stores a cycle to distinct banks; after a large flush, sets
whose entries are still draining replay with ``REPLAY_FULL``.

Forwarding
----------

A load issued in cycle c that gets a way looks at the two ways of its set in
the store array of its bank. A store entry is a candidate for a byte i of the
load when it is live in S(c+1), matches the load exactly, is older
than the load, and both masks have bit i. For each byte of the load's mask, the
youngest candidate supplies the byte. If the two ways have equal tags, way 0 is
taken.

- No byte has a candidate: ``ACCEPT``. The bytes come from the cache.
- Every byte with a candidate is supplied by the same store: ``FORWARD``.
  ``fwdP_bytes`` holds those bytes, and ``fwdP_data`` holds that store's data in
  them and zero elsewhere. Bytes of the load without a candidate are left to
  the cache.
- Otherwise: ``REPLAY_TWO``.

A store whose upper address differs is never a candidate, even when it overlaps
and is younger than a true candidate.

Violations
----------

A store issued in cycle c that gets a way looks at the two ways of its set in
the load array of its bank. A load entry is reported when it is live in
S(c+1), overlaps the store (upper address bits are not compared) and is
younger than the store. If both ways qualify, the older
load is taken. A replayed store reports nothing.

In every cycle, ``viol`` carries the oldest of the reports that were due in that
cycle from all banks, store violations and full-set evictions alike. The others
are not sent, because the ROB's flush from the oldest covers them.

A report can name a load that forwarded correctly from a store between the
two. That costs only a flush.

Flush
-----

A flush in cycle F with tag f acts on everything issued in cycle F or earlier,
and on nothing issued later:

- every live entry with tag f or younger becomes draining (see `Entry states
  by issue cycle`_);
- an operation issued in cycle F with tag f or younger gets its verdict as
  usual, but its entry, if it gets one, is draining from the start and seen by
  nobody;
- a report that would appear on ``viol`` in cycle F+4 or later, for a store or
  an eviction from an operation issued in F or earlier, is dropped if its tag
  is f or younger. Reports in cycles F+1 to F+3 are sent as usual.

Operations issued after cycle F may reuse the flushed tags and are not touched.
A store whose tag is older than f, committed or not, is never removed.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - two loads, or two stores, to one bank in one cycle
     - the one that beats the other goes on; the other gets ``REPLAY_BANK``
   * - a load and a store to one bank in one cycle, different sets
     - both go on; they cannot overlap
   * - a load and a store to one bank and set in one cycle
     - the one that beats the other goes on; the other gets ``REPLAY_BANK``
   * - a store issued one or more cycles before a younger load to the same bytes
     - the load forwards from the store
   * - a store issued in a cycle after an older load to the same bytes
     - nothing; the load is older
   * - a store issued in a cycle after a younger overlapping load
     - violation naming the load, eight cycles after the store's issue
   * - retire handle of store S in cycle R, load L to S's bytes issued in R-1
     - L forwards from S
   * - retire handle of store S in cycle R, load L issued in R or later
     - L does not see S
   * - ``rob_head`` passes a load in cycle H, store issued in H-1
     - the store still sees the load
   * - ``rob_head`` passes a load in cycle H, store issued in H or later
     - the store does not see the load
   * - retire handle and allocation of one store entry in one cycle
     - the handle is ignored and counted; the new entry stays live
   * - retire handle naming a load, or an entry that is not live
     - ignored and counted in ``RETIRE_IGNORED``
   * - flush against operations in each pipeline stage
     - see `Flush`_: the cut is by issue cycle
   * - flush against violation reports in flight
     - see `Flush`_: reports from cycle F+4 on are dropped
   * - an operation of another tag to a set held for the head's tag
     - ``REPLAY_FULL``, even with a way free; it takes nothing (see `Held sets`_)
   * - filter clear and allocation in one cycle
     - the allocation's increment is kept; no outcome changes
   * - two reports due in one cycle
     - the oldest is sent
   * - filter disabled or enabled
     - no verdict, data or report changes; only ``FILTER_SKIPS`` does

Filters
-------

Each bank keeps a counting Bloom filter for each array, with
``BLOOM_COUNTERS`` counters of four bits in two halves. ``BLOOM_COUNTERS`` is
128, so each half has 64 counters and W is 6. With ``W`` =
log2(``BLOOM_COUNTERS`` / 2) and ``a`` = address bits [25:6], half 0 is indexed
by the exclusive OR of ``a``'s W-bit slices taken from bit 0 up, the last one
padded with zeros, and half 1 by the same fold of ``{a[9:0], a[19:10]}``.

The counters follow the entry states: step 1 of `Entry states by issue
cycle`_ increments an allocation's two counters, and step 6 decrements the
freed entry's two. A counter at 15 stays at 15. An increment and a decrement
of one counter in one step cancel. When S(c) holds no live or
draining entry of the array, the filter is cleared in the same step, and an
allocation of cycle c keeps its increment.

Every operation that reaches its bank (all but ``REPLAY_BANK``) looks up the
filter of the other array: a load the store filter and a store the load
filter, as it stands for S(c). When either of its two counters is zero, no
entry of the other array can match, the tag read is skipped, and
``FILTER_SKIPS`` counts one. With ``CTRL.filter_disable`` set, every lookup
reads the tag array and nothing is counted. No verdict, data or report depends
on the filters.

Registers
---------

The APB port is an APB3 slave on ``apb_clk``. Registers are 32 bits wide at
word addresses. Core-side registers live in the ``core_clk`` domain and are
reached by a request and acknowledge handshake across the clocks.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Side
     - Content
   * - 0x000
     - ``ID``
     - RO
     - APB
     - 0x4C53_0101; bits [7:0] are the metal revision
   * - 0x004
     - ``CTRL``
     - RW
     - core
     - bit 0 ``filter_disable``, bit 1 ``count_freeze``; other bits read zero
   * - 0x008
     - ``STATUS``
     - RO
     - APB
     - bit 0 ``core_in_reset``, high while the APB side sees ``core_rst_n``
       low (see `Transfers`_)
   * - 0x010
     - ``LOADS_ACCEPTED``
     - RO
     - core
     - load verdicts ``ACCEPT`` or ``FORWARD``
   * - 0x014
     - ``STORES_ACCEPTED``
     - RO
     - core
     - store verdicts ``ACCEPT``
   * - 0x018
     - ``FORWARDS``
     - RO
     - core
     - load verdicts ``FORWARD``
   * - 0x01C
     - ``REPLAY_BANK``
     - RO
     - core
     - load and store verdicts ``REPLAY_BANK``
   * - 0x020
     - ``REPLAY_FULL``
     - RO
     - core
     - load and store verdicts ``REPLAY_FULL``
   * - 0x024
     - ``REPLAY_TWO``
     - RO
     - core
     - load verdicts ``REPLAY_TWO``
   * - 0x028
     - ``FILTER_SKIPS``
     - RO
     - core
     - tag reads skipped by a filter
   * - 0x02C
     - ``VIOLATIONS``
     - RO
     - core
     - cycles with ``viol_valid`` high
   * - 0x030
     - ``RETIRE_IGNORED``
     - RO
     - core
     - retire handles that named no live store entry

Counters are 32 bits, wrap, and are cleared by the core reset alone.

Bits [7:0] of ``ID`` count the revisions of the layout's metal layers. They
read 0x00 in the base layout and 0x01 in the layout that adds
``count_freeze``.

Counting
~~~~~~~~

Every event is counted in one core cycle, its count cycle, at the rising
edge that ends it. The count cycles follow from the cycle c in which the
operation, the retire handle or the ``viol`` report is at the port.

.. list-table::
   :header-rows: 1

   * - Event
     - Counters
     - Count cycle
   * - load verdict, at ``ldvP`` in cycle c+7
     - ``LOADS_ACCEPTED``, ``FORWARDS``, ``REPLAY_BANK``, ``REPLAY_FULL``,
       ``REPLAY_TWO``
     - c+8
   * - store verdict, at ``stvP`` in cycle c+8
     - ``STORES_ACCEPTED``, ``REPLAY_BANK``, ``REPLAY_FULL``
     - c+9
   * - tag read skipped by an operation issued in cycle c
     - ``FILTER_SKIPS``
     - c+5
   * - retire handle of cycle c with bits [15:11] zero, ignored by its bank
     - ``RETIRE_IGNORED``
     - c+5
   * - retire handle of cycle c with a nonzero bit in [15:11]
     - ``RETIRE_IGNORED``
     - c+3
   * - ``viol_valid`` high in cycle c
     - ``VIOLATIONS``
     - c+1

In a cycle in which ``CTRL.count_freeze`` is set no counter changes, and
the events whose count cycle it is are lost. They are never counted later.
A ``CTRL`` write takes effect at the edge that ends one core cycle w, and
both bits hold their new values from cycle w+1 on (see `Transfers`_). A
freeze that holds from cycle w+1 therefore loses every event counted from
w+1 on, which includes the verdicts at the ports in cycle w. While
``count_freeze`` is set, every counter keeps the value that it had at the
end of cycle w.

Transfers
~~~~~~~~~

- ``ID``, ``STATUS`` and every write to a read-only register complete in the
  first access cycle (``apb_pready`` high with ``apb_penable``), without error.
  Writes to read-only registers change nothing. A read of ``STATUS`` returns
  its value in the setup cycle.
- An address that names no register completes in the first access cycle with
  ``apb_pslverr`` high and ``apb_prdata`` zero.
- A read of a counter or of ``CTRL``, and a write of ``CTRL``, hold
  ``apb_pready`` low while the request crosses to the core and back, at most 12
  ``apb_clk`` cycles while ``core_clk`` runs at 100 MHz or more. A counter read
  returns the counter's value at some core cycle between the setup cycle of the
  transfer and its completion. A ``CTRL`` write takes effect in the core at
  the edge that ends one core cycle w (see `Counting`_), before the transfer
  completes. Operations issued in cycle w or later see the new
  ``filter_disable``, and earlier ones the old value.
- With ``test_mode`` low, the APB side samples ``core_rst_n`` at every
  ``apb_clk`` edge through a two-stage synchronizer. ``STATUS.core_in_reset``
  rises two ``apb_clk`` edges after ``core_rst_n`` falls and falls two
  ``apb_clk`` edges after it rises. A change of ``core_rst_n`` inside the
  setup window of an ``apb_clk`` edge may be sampled at that edge or the next
  one.
- A core-side transfer whose setup cycle starts at ``apb_clk`` edge S and
  whose completing cycle starts at edge C completes with ``apb_pslverr`` high
  and ``apb_prdata`` zero exactly when ``core_rst_n`` is sampled low at one of
  the edges S-1 to C-2. Otherwise it completes without error, and a read
  returns the value read. A ``CTRL`` write that ends with an error may or may
  not have taken effect. One that starts after ``core_rst_n`` has risen can
  take effect after the reset, so software writes ``CTRL`` again once
  ``STATUS.core_in_reset`` reads zero.
- ``apb_prdata`` is zero except in the completing cycle of a read, and
  ``apb_pready`` and ``apb_pslverr`` are low outside the completing cycle.

Resets
------

Each reset is asserted asynchronously in its own domain and released there
through a two-stage synchronizer. The APB domain is not reset by
``core_rst_n``. It samples that pin through a two-stage synchronizer on
``apb_clk`` (see `Transfers`_).

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Clears
     - Leaves alone
   * - ``core_rst_n``
     - 40 ``core_clk`` cycles and 4 ``apb_clk`` cycles, whichever is longer
     - every entry, filter, pipeline stage, output, counter, hold of a set and
       ``CTRL``
     - the APB domain, which reports ``core_in_reset`` and fails core-side transfers
   * - ``apb_rst_n``
     - 4 ``apb_clk`` cycles and 8 ``core_clk`` cycles, whichever is longer
     - the APB outputs and a transfer in progress
     - the core domain, its counters, ``CTRL`` and ``STATUS``

Every core output is low from the second ``core_clk`` edge after
``core_rst_n`` falls until the reset ends, and the block takes no ``_valid``
and no ROB input while ``core_rst_n`` holds the core in reset. If
``core_rst_n`` rises in cycle k (first sampled high at the edge that ends
cycle k), operations and ROB inputs of cycle k+2 are the first to be taken.

``apb_pready``, ``apb_pslverr`` and ``apb_prdata`` are low from the second
``apb_clk`` edge after ``apb_rst_n`` falls until the reset ends, and no
transfer is taken while ``apb_rst_n`` holds the APB domain in reset. If
``apb_rst_n`` rises in ``apb_clk`` cycle k, a transfer whose setup cycle is
k+2 or later is served. A ``CTRL`` write cut by ``apb_rst_n`` may or may not
take effect.

With ``test_mode`` high the synchronizers are bypassed. A domain then leaves
reset at the first edge of its clock that samples its pin high. The core
takes the operations and ROB inputs of the cycle that ends at that edge, and
``STATUS.core_in_reset`` is the inverse of ``core_rst_n``.

The core reset clears ``CTRL``, ``count_freeze`` included, at the first
rising edge of ``core_clk`` that samples ``core_rst_n`` low, and every counter
is zero after the second such edge, whether ``count_freeze`` was set or not.

Clocks are running during both resets. Both resets may be asserted at once, in
either order, and released in either order.

Scan
----

Scan chain n runs from ``scan_in[n]`` to ``scan_out[n]``. Chains 0 to 63 are
the eight chains of each bank partition, bank b holding chains 8b to 8b+7.
Chains 64 to 67 hold the top's ``core_clk`` registers and chain 68 its
``apb_clk`` registers. With ``scan_en`` high every register shifts one place
along its chain on each edge of its clock. In mission mode ``scan_en`` and
``test_mode`` are low, and ``scan_out`` is then of no meaning.
