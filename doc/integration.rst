Integration
===========

Downshift-LSQ sits between the core's scheduler, load aligner and ROB. It
never holds the core back. Every operation that it takes is answered at a
fixed latency, and an operation that cannot be taken is answered with a
replay. In return the core keeps the rules below, which make the block's tag
order and the freeing of its entries exact. The ports, verdicts and entry
rules themselves are given in Interface.

Tags
----

Sequence tags are 10 bits wide and are ordered by the sign of their
difference (see Interface, Addresses and order). That order is exact only
while every tag that the queue can still hold lies within a span of 512. The
span runs from the oldest store that has not yet been retired, or from
``rob_head`` where that is older, to the youngest operation issued. The core
must stop issuing rather than let the span grow past 512. A committed store
whose retire handle is late therefore holds back issue once the span is
used up.

Tags removed by a flush in cycle F may be reused by operations issued from
cycle F+1 on, which that flush never touches.

Verdicts and replays
--------------------

Every operation whose ``_valid`` is taken gets exactly one verdict at its
fixed latency, a flushed one included. Verdicts carry no tag, so the core
matches each one to its issue slot by port and cycle, and discards the
verdicts and forwarded data of operations that it has flushed since their
issue.

A replayed operation is issued again later with the same tag. No replay
needs a particular wait, but the causes differ.

- ``REPLAY_BANK`` comes from another operation of the same cycle, and the
  next cycle is as good as any.
- ``REPLAY_FULL`` lasts until a way of the set is freed, by ``rob_head``
  passing a load, a retire handle or a flush. When the replayed operation is
  the one at ``rob_head`` and both ways hold younger live entries, the block
  reports the younger entry on ``viol`` as a full-set eviction, and the flush
  from it clears the way. The core must therefore keep issuing the oldest
  operation until it is taken.
- ``REPLAY_TWO`` lasts until one of the two stores that supply the load's
  bytes has been retired, and its data then comes from the cache.

A load with ``FORWARD`` gets its bytes on ``fwdP`` one cycle after its
verdict. The load aligner takes the bytes that ``fwdP_bytes`` marks from
``fwdP_data`` and every other byte of the load from the cache.

Commit and retire
-----------------

``rob_head`` carries the tag of the oldest operation not yet committed and
moves only forward. Load entries are freed when ``rob_head`` passes their
tags, so no load needs a retire handle. A retire handle that names a load is
ignored and counted in ``RETIRE_IGNORED``.

The ROB commits a store no earlier than the cycle of its verdict, eight
cycles after issue, because any violation that the store causes is reported
in that same cycle. A younger load commits later still, so ``rob_head``
never passes a load while an older store can still report against it.

A store entry is freed only by its retire handle, the handle that its
verdict gave, or by a flush. The core sends the handle once the store's data
is visible to later loads through the post-commit path. A handle in cycle R
hides the store from every load issued in cycle R or later, while loads
issued up to cycle R-1 still forward from it. The store's data must
therefore be visible in the cache to every load issued from cycle R on. Until
its handle is sent, a committed store stays older than every later
operation, keeps forwarding and is never flushed. Up to four handles can be
sent in a cycle, which is enough for two stores a cycle.

Violations and flushes
----------------------

``viol`` carries two kinds of report, an ordering violation and a full-set
eviction. The port does not tell them apart, and the ROB flushes from the
reported tag for either, the reported operation included. At most one report
comes in a cycle, the oldest of the banks' reports, and the others are
covered by the flush from it.

The flush tag must be ``rob_head`` or younger, because a flush removes every
store from its tag on, committed or not. A flush in cycle F drops the reports
that would follow it from cycle F+4 on. Reports in cycles F+1 to F+3 are
sent as usual and can name tags that the flush has already removed (see
Interface, Flush). The core can ignore such a report when its tag is the
flush tag or younger. Acting on it is also safe, because it can only remove
operations issued after F, none of which can have committed by F+3.

Scan and test
-------------

The block has 69 scan chains. Chains 0 to 63 are the eight chains of each
bank, chains 64 to 67 the top's ``core_clk`` chains, and chain 68 the top's
``apb_clk`` chain. Each chain has its own port pair (``scan_in[n]``,
``scan_out[n]``), and no chain mixes clocks, so chain 68 must be shifted on
``apb_clk``.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Clocks
   * - mission (``func``)
     - 0
     - 0
     - ``core_clk`` 1.111 ns, ``apb_clk`` 10 ns
   * - scan shift (``shift``)
     - 1
     - 1
     - both 10 ns

``scan_en`` opens every clock gate during shift. ``test_mode`` bypasses the
two reset synchronizers, so that both resets follow their pins directly
under the tester's control. Both must be tied low in mission mode, where
``scan_out`` has no meaning.

Clocks, resets and port timing
------------------------------

``core_clk`` is 900 MHz, DDR5-7200's transfer rate over eight, ratio-locked
to the memory controllers, and enters at the centre of the north edge. The
block's clock insertion delay is given in its Liberty model, and the core's
clock tree must be balanced to it. ``apb_clk`` is 100 MHz and asynchronous
to ``core_clk``.

Both resets are active low and are synchronized inside the block, so the
core can assert and release them from any clock. Their minimum lengths are
given in Interface, Resets. Both clocks must run while a reset is asserted.

The core must meet these budgets, measured from the mean clock arrival at the
block's port registers.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Budget outside the block
   * - ``ldi`` load issue
     - west
     - input delay 720 ps
   * - ``ldv`` load verdict, ``stv`` store verdict
     - west
     - output delay 720 ps
   * - ``sti`` store issue
     - west
     - input delay 500 ps
   * - ``fwd`` forwarded data
     - east
     - output delay 555 ps
   * - ``rob_*`` ROB inputs
     - north
     - input delay 445 ps
   * - ``viol`` violation
     - north
     - output delay 610 ps
   * - APB
     - south
     - input and output delay 4 ns, on ``apb_clk``

Hand-off views
--------------

Both revisions are built by make from one clean build of the same RTL, and
``make handoff REV=a`` (or ``b``) collects them in ``build/handoff``. The
Liberty models are written from constraints without driving cells, one
corner a session, so that the fast model keeps the fast clock-to-output.
For each revision the core integration receives the following views.

.. list-table::
   :header-rows: 1

   * - View
     - Content
   * - GDS
     - the merged layout of the top and its eight partitions
   * - LEF abstract
     - outline, pins and routing blockages up to M7
   * - Liberty timing model
     - port timing at the slow and fast corners, with the clock insertion
       delay
   * - pin order
     - every signal pin with its edge, its order along the edge, layer and
       coordinate, north and south from west to east, east and west from
       north to south
   * - netlists and parasitics
     - the top's and the partition's final netlists and SPEF, for timing
       across the hierarchy
   * - constraints
     - the top's SDC as the final stage writes it

Revision a is the full outline. Revision b has the bottom tenth of the
height removed for the data TLB. North, east and west pins keep their
coordinates in both revisions, within the upper 90% of the side edges, and
south pins move up in their order. Every timing figure that rests on the
SRAMs' typical-only views is an estimate, derated by 10% at sign-off.
