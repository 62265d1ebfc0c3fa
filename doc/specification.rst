Downshift-LSQ specification
===========================

Downshift-LSQ is the load-store queue of one core of a server processor. It
is unordered and banked by address. In every cycle of ``core_clk`` it takes up
to three loads and two stores from the scheduler, sends each one to the bank
that its address bits [5:3] select, and answers it at a fixed latency. A bank
keeps its live loads and stores in two-way set-associative tag arrays,
forwards store data to younger loads, and reports a store that executes after
a younger overlapping load as an ordering violation. Counting Bloom filters
let a bank skip a tag read when no live entry can match.

The design is built in ASAP7 for 900 MHz. It is hardened as one bank partition
``lsq_bank``, placed eight times as ``u_bank0`` to ``u_bank7``, under the top
level ``lsq_top``. The top holds the ports, the request broadcast and response
merge, same-bank arbitration, the retire and flush broadcast, the violation
resolver and the APB registers. The block has about 192,000 cells and 24
SRAMs. Everything seen at the ports and registers is specified in Interface.

Operation
---------

A load that reaches its bank takes a free way of its set in the load tag
array and writes its tag, partial address and byte mask there. When the store
filter reports a possible match, the load also reads the store tag array of
its set. Each byte that older stores write is taken from the youngest of
them that matches the load exactly. If one store supplies every such byte,
its data word is read from the store data array and the bytes are returned on ``fwd``.
Bytes without an older store are taken from the cache by the load aligner.

A store that reaches its bank takes a free way of its set in the store tag
and store data arrays. When the load filter reports a possible match, it
reads the load tag array of its set and reports the oldest overlapping
younger load. The violation resolver sends the oldest of all banks' reports
of a cycle to the ROB.

Load entries are freed when ``rob_head`` passes their tags, so loads need no
retire handle. A store entry is freed by its retire handle or by a flush. A
committed store that has not been retired keeps forwarding and is never
flushed. The exact outcomes, including the order of every pair of requests
that can meet, are given in Interface, Entries, Forwarding and Violations.

Pipeline
--------

Cycle 0 is the cycle in which an operation is valid at its port. The ROB
inputs of a cycle travel with the operations issued in that cycle, so that
both act in the same stage A.

===== =============== ================================== ==================================
Cycle Place           Load                               Store
===== =============== ================================== ==================================
0     west edge       port register                      port register
1     west column     arbitration, same-set check        arbitration, same-set check
2     spine           broadcast, input select            broadcast, input select
3     bank stage A    filter lookup, way allocation,     filter lookup, way allocation,
                      load tag write, store tag read     tag and data write, load tag read
4     bank stage B    compare, byte select, verdict,     compare, oldest younger load,
                      store data read                    verdict and report
5     stage C, spine  byte merge, verdict leaves the     verdict and report leave the bank
                      bank
6     spine, columns  data leaves the bank, verdict      verdict held, first level of the
                      output register                    resolver
7     edges           verdict at the port, data output   verdict and ``viol`` output
                      register                           registers after the second level
8     edges           forwarded data at the port         verdict and violation at the port
===== =============== ================================== ==================================

The ROB inputs of cycle 0 are registered in the north strip, held for cycle
1, broadcast with the operations in cycle 2, and update the entry states in
stage A, where each bank also frees one draining entry of each array. An
operation replayed with ``REPLAY_BANK`` is decided in cycle 1, and its
verdict waits in a delay line in the west column. The store verdict is held
one cycle longer than the load verdict, so that it reaches the port with the
store's violation report. Forwarded data goes to the east column, and the
violation resolver at the centre of the spine sends its result to the
``viol`` output register in the north strip.

Both tag arrays are written and read at the edge that ends stage A.
Operations of different cycles see each other only through the arrays and
the entry state flops. Where a stage cannot close timing a register may move
inside the top or the bank, but the cycles at the partition boundary and at
the ports stay as given.

Units
-----

===================================================================== ==========================
Unit of ``lsq_top``                                                   Place
===================================================================== ==========================
load and store port registers, arbitration, verdict output registers  west column
request broadcast and response merge                                  spine and channels
forwarded data output registers                                       east column
ROB input registers, retire and flush broadcast, ``viol`` register    north strip
violation resolver, two levels of age compare                         centre of the spine
APB slave, registers, clock-domain crossing, performance counters     south strip in revision a,
                                                                      west column in revision b
===================================================================== ==========================

The response merge is an OR of the eight banks' outputs, which is correct
because at most one bank answers a port in a cycle and every output group is
zero when not valid.

================= ==============================================================
Unit of lsq_bank  Content
================= ==============================================================
input select      picks the granted load and store whose bank bits equal
                  ``bank_id`` and computes their filter hashes
entry state       per entry of each array, the state, the sequence tag and the
                  two filter counter indices, and for stores address bits [47:26]
filters           one counting Bloom filter for loads and one for stores
load pipeline     allocation, store tag compare, age and byte select, data read,
                  byte merge
store pipeline    allocation, load tag compare, oldest younger load
retire and flush  decodes four retire handles, frees loads that ``rob_head`` has
                  passed, compares every entry's tag with the flush tag
event outputs     per-cycle counts for the performance counters
SRAM wrappers     ``fakeregfile_64x64`` for the two tag arrays,
                  ``fakeregfile_128x64`` for store data, each read clock
                  behind a clock gate on the read enable
================= ==============================================================

The bank's ID is an input tied at the top, because the eight instances are
one hardened layout.

Partition boundary
------------------

Every input of ``lsq_bank`` passes through the input select into a register
in the cycle in which it arrives, and every output leaves from a register. The cycle column counts from
the issue cycle c of the operations concerned. An output group is zero
whenever its port bits are zero.

======================== ==== ======= ===== ==================================================
Port                     Dir  Width   Cycle Meaning
======================== ==== ======= ===== ==================================================
``clk``                  in   1             ``core_clk``
``rst_n``                in   1             synchronized core reset
``bank_id``              in   3             constant, the bank number
``scan_en``              in   1             scan shift enable
``scan_in``              in   8             scan chain inputs
``scan_out``             out  8             scan chain outputs
``filter_disable``       in   1             ``CTRL.filter_disable`` from the core side
``req_ld_valid``         in   3       c+2   load p granted, one bit per load port
``req_ld_addr``          in   135     c+2   address bits [47:3] of each load, port p in slice p
``req_ld_tag``           in   30      c+2   tag of each load
``req_ld_mask``          in   24      c+2   mask of each load
``req_st_valid``         in   2       c+2   store p granted
``req_st_addr``          in   90      c+2   address bits [47:3] of each store
``req_st_tag``           in   20      c+2   tag of each store
``req_st_mask``          in   16      c+2   mask of each store
``req_st_data``          in   128     c+2   data of each store
``rob_head``             in   10      c+2   ``rob_head`` of cycle c
``rob_flush_valid``      in   1       c+2   flush of cycle c
``rob_flush_tag``        in   10      c+2   its tag
``rob_ret_valid``        in   4       c+2   retire handles of cycle c
``rob_ret_handle``       in   64      c+2   the four handles, K in slice K
``ldv_port``             out  3       c+5   port of the bank's load verdict, one-hot
``ldv_status``           out  3       c+5   its status
``ldv_handle``           out  16      c+5   its handle
``stv_port``             out  2       c+5   port of the bank's store verdict, one-hot
``stv_status``           out  3       c+5   its status
``stv_handle``           out  16      c+5   its handle
``fwd_port``             out  3       c+6   port of the bank's forwarded data, one-hot
``fwd_data``             out  64      c+6   forwarded bytes
``fwd_bytes``            out  8       c+6   byte valids
``viol_valid``           out  1       c+5   violation or full-set eviction report
``viol_tag``             out  10      c+5   tag of the reported operation
``ev_filter_skip``       out  2       c+4   tag reads that the filters skipped, 0 to 2
``ev_retire_ignored``    out  3       c+4   retire handles of cycle c that this bank ignored
======================== ==== ======= ===== ==================================================

A retire handle is judged only by the bank that its bits [10:8] name, which
counts it when it is ignored. A handle with nonzero bits [15:11] reaches no
bank, and the top counts it itself. The top adds the eight banks' event counts into the counters. The
operations that the top replays with ``REPLAY_BANK`` never reach a bank.

``rst_n`` must be held low for at least two cycles of ``clk``, because the
filter counters take their clear one cycle after the reset is first seen.
The top holds it low for as long as the core reset, at least 40 cycles. The
outputs are zero from the second edge at which ``rst_n`` is low. If ``rst_n``
is first sampled high at the edge that ends cycle k, inputs of cycle k+1 are
the first taken.

SRAMs
-----

Each bank has three 1R1W arrays, with both clocks on ``core_clk``. The two
tag arrays are ``fakeregfile_64x64``, with one row per set. The store data
array is ``fakeregfile_128x64``, addressed by ``{set, way}``, with one 64-bit
data word per row.

======= ===============================================
Bits    Field of a tag array row
======= ===============================================
[63:32] way 1, in the same layout as way 0
[31:22] way 0 sequence tag
[21:8]  way 0 partial address, address bits [25:12]
[7:0]   way 0 byte mask
======= ===============================================

An allocation writes its way's 32 bits under the write mask and leaves the
other way unchanged. A read returns both ways of the set.

The result of reading a row at the edge that writes it is undefined, and the
design never does so. A load and a store of one cycle in one bank have
different sets, because the arbitration replays the younger of a same-set
pair, so the row that one writes in a tag array is never the row that the
other reads. A load reads the data row of a store that was live before the
load's cycle, while the store of the next cycle writes a way that was free,
so no data row is read and written at one edge. The simulation model of the
arrays returns X for such a read, so any breach shows in the testbench. The
kit's behavioural model is not used, because it has a single port and ORs
each write into the row.

Entry state and clock gating
----------------------------

Each of the 128 entries of each array has flops for its state (free, live or
draining), its sequence tag and the two indices of its filter counters. A
store entry also holds address bits [47:26]. The tags are kept in flops
because every entry is compared with ``rob_head`` and the flush tag in every
cycle. The counter indices are kept because the partial address is held only
in the SRAM, and the decrement at the free must not read it.

The flops of each entry sit behind a clock gate of their own, and so do the
counters of each filter group, the performance counters and the read clock
of each register file. Every gate is an ASAP7
integrated clock gate behind one wrapper, with its test enable on
``scan_en``. The gate's enable includes the synchronized reset, because a
synchronous reset would otherwise never reach a row that is not written
during the reset (see Design review, R8). A register file's read gate is
enabled by its read enable alone, because its read data holds between reads
and needs no reset. The kit's register files draw the full energy of each
clock pin at every edge, and the workload reads the three arrays in 15%, 30%
and 42% of its cycles, so the gate takes about 5 mW of the partition's
power. The write clocks stay free, because the arrays are written in almost
every cycle of the workload.

Filters
-------

Each bank has a load filter and a store filter with ``BLOOM_COUNTERS`` 4-bit
counters each, in two halves indexed by two hashes of address bits [25:6].
The counters are kept in step with the entry states, and the hashes,
saturation and clear are defined in Interface, Filters. A saturated counter
stays at 15 until its array holds no live or draining entry, so a filter
with many saturated counters degrades to always reading. That costs power and
not correctness, and ``FILTER_SKIPS`` shows it.

``BLOOM_COUNTERS`` is a parameter of ``lsq_bank`` and is set by its default.
It was planned at 256 and may lie from 128 to 512. The entry and filter
flops below are derived from the widths above, and the other figures come
from the synthesis of the partition at the slow corner (run 003 in runs/).
The area includes the three arrays. About 600 port and pipeline registers
come on top of the derived flops at every size.

==================  ================  =========  ======  ==========  =======
``BLOOM_COUNTERS``  Entry and filter  Registers  Cells   Area (um2)  Choice
                    flops (derived)
==================  ================  =========  ======  ==========  =======
128                 9,984             10,584     34,408  6,663.2     chosen
256                 11,520            12,132     41,160  7,607.4     planned
512                 14,080            14,704     55,929  9,660.4
==================  ================  =========  ======  ==========  =======

No size reaches the planned 22,000 cells, because the count is set by the
flops, at about 3.3 cells per register. The value 128 comes nearest and is
the default. The filters then have 64 counters in each half, which only
raises the share of lookups that read the tag array.

The floorplan script derives the partition's outline from the synthesized
netlist (see Floorplan).

Collisions, full sets and flushes
---------------------------------

The top lets at most one load and one store into each bank in a cycle, and
the oldest operation of a cycle is never replayed for a collision. A full
set replays the operation before it allocates. When the operation at
``rob_head`` finds its set full of younger live entries, the bank reports the
younger of them on ``viol`` as a full-set eviction, so that the ROB flushes
it and the oldest operation finds a way. Every set in which the operation at
``rob_head`` finds no free way is held for its tag, and every operation of
another tag to that set of that array gets ``REPLAY_FULL`` until ``rob_head``
differs from the tag or a flush covers it, so that no younger operation takes a way that a flush or the
drain frees there first (Interface, Held sets). Each array keeps one held bit
for each of its 64 sets and the one tag that they are held for. A load whose
bytes would come from two stores is replayed, and its entry is cancelled and
drained.

The flush of cycle F reaches the banks with the operations of cycle F and
acts in their stage A, in cycle F+3. In that one cycle its tag is compared
with every entry, with the operations in stage A and with every violation
report held in stage B, at the bank outputs and in the resolver. Those
reports are the ones due at the port from cycle F+4 on, which is why reports
of cycles F+1 to F+3 are sent unchanged. Operations issued before F have all
allocated by then, and operations issued after F are still in the top, so no
operation can pass the flush between two stages.

Drain rate
~~~~~~~~~~

Each bank frees one draining entry of each array in a cycle, the one with the
lowest index, and decrements its two filter counters. After a flush leaves n
entries of one bank's array draining, the last of them is free for
operations issued n+1 cycles later unless entries of lower index become
draining meanwhile, and a bank whose 128 entries of one array are all
flushed is empty after 129 cycles. Meanwhile a set whose ways
are draining replays with ``REPLAY_FULL``.

The drain keeps up with three loads and two stores a cycle. A bank allocates
at most one load and one store in a cycle, which equals its free rate, and
with operations spread over eight banks each bank allocates 3/8 of a load
and 1/4 of a store a cycle on average. The same holds for loads that
``rob_head`` passes in a burst and for four retire handles that name one bank
in one cycle, which drain in at most four cycles.

Model checking
~~~~~~~~~~~~~~

The ordering and replay rules are checked with two Murphi models, one of the
messages between the core and the queue and one of a bank's pipeline cycle by
cycle (see Protocol models). The message model checks ownership, data and
order, that the operation at ``rob_head`` gets ``REPLAY_FULL`` at most three
times after its first full-set eviction and, for a load, at most four times
in all, and that a path always remains on which the oldest operation is
accepted. Its hold starts whenever the head's operation finds no free way.
The model has one set, so it leaves out two holds of one array standing
together and the ``REPLAY_TWO`` cancel that keeps the head out without an
eviction, and it also leaves out the filters, the latency at the ports and
draining entries of other sets. The testbenches cover those two cases
(Verification). The pipeline model checks the filter counters, the SRAM
accesses and the flush of one bank, and its forwarding and violations
against a reference that looks at the entries directly. It leaves out the
full-set eviction and the hold. In ``make model`` neither model finds a
case in which the rules break these properties. Without the full-set
eviction the message model deadlocks as in review finding R1, without the
hold its replay bound fails as in finding E1, with a hold that starts only on
an eviction its bound on refusals fails, and with one hold for each array it
fails as in finding E3. Protocol models gives the omissions in full and the
run figures.

The models settle two points. A report in cycles F+1 to F+3 that names a
flushed tag may be ignored or acted on (see Integration, Violations and
flushes), and a store's data must be visible in the cache to loads issued in
the cycle of its retire handle.

Clocks, crossings and resets
----------------------------

``core_clk`` runs at 1.111 ns, which is DDR5-7200's 7200 MT/s divided by
eight, or 900 MHz. It is ratio-locked to the memory controllers and enters at
the centre of the north edge. The top's tree reaches the eight partition
clock pins and its own registers, and each partition builds its own tree
from its pin, so the top's tree must match the partition's insertion delay.
``apb_clk`` runs at 10 ns, asynchronous to ``core_clk``, and serves only the
APB unit. In shift mode both clocks run at 10 ns.

Register accesses cross between the clocks by a four-phase request and
acknowledge handshake, with two-flop synchronizers on the request and on the
acknowledge. The data travels beside the handshake and is held stable from
the request until the acknowledge is seen. ``STATUS.core_in_reset`` is the
inverse of the ``core_rst_n`` pin sampled by a two-flop synchronizer without
reset on ``apb_clk`` (``u_core_reset_apb_sync``). The APB side takes the pin
as a level and not as a reset, because its response registers are not reset
with the core and would take an asynchronous assertion as data.

Each reset is asserted asynchronously in its own domain and released there
through a two-stage synchronizer, ``u_core_reset_sync`` on ``core_clk`` and
``u_apb_reset_sync`` on ``apb_clk``, which ``test_mode`` bypasses. The bypass
is the synchronizer's output ORed with ``test_mode`` AND the pin, which
equals a select because a low pin clears the second stage at once. It is kept
as a net of its own, so that ``test_mode`` at 0 cuts the pin off in the
netlist too. ``u_core_reset_apb_sync`` has no clear, so its bypass is a
select of the pin by ``test_mode``, with the pin's AND term on a net of its
own as well. Every other flop that is reset takes its reset synchronously,
because ASAP7's scan flops have no reset. The minimum lengths in Interface,
Resets cover the following.

- Core domain. The synchronized reset may pass through two more registers
  on its way into the banks, and the clock gates pass it in their latches on
  the next low phase. Every entry, filter, pipeline register and output of
  the banks then clears at one edge, about five cycles after the pin falls.
  The pipeline depth adds nothing, because each stage is cleared directly and
  nothing has to drain.
- Handshake. The APB side must see ``core_in_reset`` through its
  synchronizer, fail a transfer in progress and lower its request, and the
  core side must see that request low before it leaves reset. Otherwise the
  core answers a stale request after reset. That takes up to 4 ``apb_clk``
  cycles and two ``core_clk`` cycles. At 100 MHz, 4 ``apb_clk`` cycles are
  36 ``core_clk`` cycles, so 40 ``core_clk`` cycles cover both with margin.
- APB domain. Its own flops clear at the first edge that samples the
  cleared output of ``u_apb_reset_sync``. The core side must see the request
  fall through its synchronizer and lower its acknowledge before
  the APB side leaves reset, which takes up to three ``core_clk`` cycles.
  The 8 ``core_clk`` cycles only matter where ``core_clk`` runs slowly, as in
  shift mode.

Performance counters
--------------------

The nine counters of Interface, Registers are kept in the register block on
the core side. Each adds the events of one cycle, taken from a register of
event counts that is loaded in every cycle from the verdict output
registers, the ``viol`` output register, the banks' event outputs and the
top's count of retire handles with bits [15:11] set. These event registers
are one cycle behind their sources, so an event is counted at the edge that
ends the cycle after the one in which it is seen. Interface, Counting gives
the resulting count cycle of every event.

Each counter has a clock gate of its own. Its enable is high when the
counter's registered increment is nonzero or the registered core reset is
set, and is held low while ``CTRL.count_freeze`` is set. No counter
therefore changes in a cycle in which the bit is set. An event whose count
cycle falls in such a cycle is lost, because the event registers are loaded
again in the next cycle. The cut therefore lies one cycle before the freeze
takes effect. An event seen in the cycle at whose end the ``CTRL`` write
takes effect is lost, and one seen in the last frozen cycle is counted. Events of
one operation have different count cycles (a load's filter skip five cycles
after issue, its verdict eight), so a freeze can keep one of them and lose
the other.

``count_freeze`` is cleared at the first edge of a core reset, like
``filter_disable``. At that edge a counter clears only if it has an
increment and the freeze is clear. At the second edge the registered reset
opens every gate, the freeze being clear by then, and every counter clears.
The counters are therefore zero from the second edge of a core reset, as
they were before the freeze existed, well within the minimum of 40 cycles.

Bits [7:0] of ``ID`` are the revision of the layout's metal layers. Each bit
has a tie cell of each value beside it, and the metal connects one of them,
so a change of the metal layers alone sets the byte. It is 0x00 in the base
layout and 0x01 in the layout that adds ``count_freeze``.

Modes and scan
--------------

The modes are ``func`` (mission mode) and ``shift`` (scan shift). The design
is full scan, and every functional flop is a scan flop. The clock gates are
forced open by ``scan_en`` during shift.

================== ====== ===========
Level              Chains Clock
================== ====== ===========
each ``lsq_bank``  8      ``core_clk``
``lsq_top``        4      ``core_clk``
``lsq_top``        1      ``apb_clk``
================== ====== ===========

The block has 69 chains in all, each with its own port pair, and no chain
mixes clocks. A partition chain holds about 1,300 flops with 128 filter
counters and about 1,500 with 256.

Timing exceptions
-----------------

Every path from a ``core_clk`` register to a ``core_clk`` register is timed
at the full period of its mode. Mission mode holds ``scan_en`` and
``test_mode`` low by case analysis, as the core ties them, and bounds the two
asynchronous reset pins by ``set_max_delay -ignore_clock_latency`` with the
hold check removed. Shift mode holds ``test_mode`` high and leaves
``scan_en`` free, so that the change between shift and capture is timed on
each chain's clock, and times each reset pin as an input on its own clock
with its recovery and removal checks. Both modes bound the crossings between
``core_clk`` and ``apb_clk`` by ``set_max_delay -ignore_clock_latency`` with
the hold check removed. Neither level uses a multicycle path,
``set_min_delay``, clock groups or a disabled arc, and no exception acts
between two registers of one clock.

The top has 14 exceptions with 7,062 excepted endpoints in each revision's
layout of release 1.6, and the partition has one exception with no excepted
endpoint. A case analysis counts as an exception but excepts no
endpoint. The table gives the endpoints of each path exception per mode,
counted as sign-off's audit counts them (``covers`` rows of
``timing/MODE/SS/audit.tsv``), and the endpoints of each case analysis as the
pins that its constant removes. The layout flow's merged mode adds the last
two rows, which no sign-off mode reads. The counts are the same in both
revisions.

.. list-table::
   :header-rows: 1
   :widths: 24 8 24 10 22 12

   * - Constraint
     - Modes
     - Covers
     - Endpoints
     - Reason
     - Proof or check
   * - ``set_case_analysis 0`` on ``scan_en``, both levels
     - func
     - the scan enable of every scan flop and clock gate, and at the top
       the partitions' ``scan_en`` pins
     - top 2,245, partition 11,007
     - mission mode runs with scan shift off, and ``scan_en`` is tied low
       (Integration, Scan and test)
     - mode setting
   * - ``set_case_analysis 0`` on ``test_mode``
     - func
     - the bypass gates of the two reset synchronizers and of
       ``u_core_reset_apb_sync``
     - 684
     - mission mode keeps the synchronizers in the reset path, and
       ``test_mode`` is tied low
     - mode setting
   * - ``set_case_analysis 1`` on ``test_mode``
     - shift
     - the same gates, which then pass the reset pins on
     - 684
     - the tester drives both resets on their own clocks
     - mode setting
   * - ``set_max_delay`` of one ``core_clk`` period from ``core_rst_n``
     - func
     - the clears of ``u_core_reset_sync``, the data input of
       ``u_core_reset_apb_sync`` and the closed bypass inputs
     - 4
     - asserted asynchronously and released through ``u_core_reset_sync``,
       and sampled as a level by ``u_core_reset_apb_sync``, so the pin is
       bounded in place of a port budget
     - sign-off's crossing check, a reset crossing into
       ``u_core_reset_sync`` and a synchronizer into
       ``u_core_reset_apb_sync``
   * - ``set_false_path -hold`` from ``core_rst_n``
     - func
     - as above
     - 4
     - the synchronizer sets the release cycle
     - sign-off's crossing check
   * - ``set_max_delay`` of one ``core_clk`` period from ``apb_rst_n``
     - func
     - the clears of ``u_apb_reset_sync`` and the closed bypass input
     - 3
     - asserted asynchronously and released through ``u_apb_reset_sync``, so
       the pin is bounded in place of a port budget
     - sign-off's crossing check
   * - ``set_false_path -hold`` from ``apb_rst_n``
     - func
     - as above
     - 3
     - the synchronizer sets the release cycle
     - sign-off's crossing check
   * - ``set_max_delay`` of one shift period from ``core_rst_n`` to
       ``apb_clk``
     - shift
     - the data input of ``u_core_reset_apb_sync`` and the ``apb_clk``
       registers that the pin reaches through its bypass
     - 35
     - the pin is driven on ``core_clk``, and this crossing must settle
       within one period of the mode rather than one core cycle
     - crossing, hold removed by the crossing rows
   * - ``set_max_delay -ignore_clock_latency 1111`` from ``core_clk`` to
       ``apb_clk``
     - func, shift
     - ``u_csr.read_data`` into ``u_apb.prdata_q``, and the acknowledge
       into ``u_apb.u_acknowledge_sync``, in shift also the paths from
       ``scan_en`` and ``core_rst_n`` that the rows of those pins bound
     - 33 and 84
     - read data is held until acknowledged and the acknowledge is
       synchronized, so each path must only settle within one core cycle
     - sign-off's crossing check in func
   * - ``set_false_path -hold`` from ``core_clk`` to ``apb_clk``
     - func, shift
     - as above
     - 33 and 84
     - held data and synchronized handshakes have no hold relation
     - sign-off's crossing check in func
   * - ``set_max_delay -ignore_clock_latency 1111`` from ``apb_clk`` to
       ``core_clk``
     - func, shift
     - the request into ``u_csr.u_request_sync``, and the held request
       fields into ``u_csr.read_data`` and ``CTRL`` (``count_freeze`` among
       them), in shift also the paths from ``scan_en`` under its ``apb_clk``
       delay
     - 35 and 2,232
     - as in the other direction
     - sign-off's crossing check in func
   * - ``set_false_path -hold`` from ``apb_clk`` to ``core_clk``
     - func, shift
     - as above
     - 35 and 2,232
     - held data and synchronized handshakes have no hold relation
     - sign-off's crossing check in func
   * - ``set_max_delay`` of one shift period from ``core_clk`` through
       ``scan_en`` to ``apb_clk``
     - shift
     - ``scan_en`` under its ``core_clk`` input delay into the scan
       enables of the ``apb_clk`` chain
     - 48
     - each chain's enable is timed on its own clock, and the delay on the
       other clock must only settle within one shift period
     - crossing, hold removed by the crossing rows
   * - ``set_max_delay`` of one shift period from ``apb_clk`` through
       ``scan_en`` to ``core_clk``
     - shift
     - ``scan_en`` under its ``apb_clk`` input delay into the scan enables
       of the ``core_clk`` scan flops, clock gates and partitions
     - 2,197
     - as above
     - crossing, hold removed by the crossing rows
   * - ``set_false_path -setup`` from ``core_clk`` through ``scan_en`` to
       ``apb_clk``
     - merged
     - as the shift row of the same clocks
     - 48
     - repair need not meet the core cycle on this path
     - not a sign-off mode
   * - ``set_false_path -setup`` from ``apb_clk`` through ``scan_en`` to
       ``core_clk``
     - merged
     - as the shift row of the same clocks
     - 2,197
     - as above
     - not a sign-off mode

Sign-off's crossing check searches func mode alone and judges the
structure of each crossing, its synchronizer or the request and acknowledge
that qualify it. The stability of the held data rests on the handshake,
which the testbench's handshake runs check in RTL simulation.

The endpoints of a case analysis are the pins that end a timing path from
its port once its constant is removed, the other constants of the mode kept.
At the top the 2,245 are 2,227 scan flops, 10 clock gates and the eight
partitions' ``scan_en`` pins.

Every count of the table is held in ``doc/timing_exceptions.csv``, a column
for each revision, and ``make check-exception-counts REV=a`` (``REV=b``)
derives them again. It runs ``scripts/exception_endpoints.tcl`` in one
OpenSTA session for each level and mode (func, shift and merged) on the
layout that sign-off's configuration names, the final layout of each level,
with its netlist and slow parasitics. Path exceptions are counted there as
sign-off's audit counts them. It fails on any count that differs from the
file, and on a row that is missing or was not derived. It also compares its
counts with the ``covers`` rows of sign-off's audit in
``build/signoff/LEVEL-REV``, counted on the layout that the audit was made
of.

In shift mode ``scan_en`` is timed into all 2,245 endpoints at the top and
11,007 in the partition at the shift period, setup at SS and hold at FF. The
tester drives ``core_rst_n`` on ``core_clk`` and ``apb_rst_n`` on
``apb_clk`` there, with the input delays of the scan ports (Integration,
Port budgets), and the synchronizers' clears get their recovery and removal
checks. Record 010 gives the slack of these paths.

No ``core_clk`` to ``core_clk`` path of either mode is covered by an
exception. Sign-off's audit of the top lists, for each path exception, the
pairs of clocks between registers that it covers (``between`` rows of
``timing/func/SS/audit.tsv`` and ``timing/shift/SS/audit.tsv``). The four
crossing exceptions name only ``core_clk`` to ``apb_clk`` and ``apb_clk`` to
``core_clk``, the two ``scan_en`` bounds and the shift mode's reset bound
start at a port under the other clock's delay, and the func mode's reset
exceptions start at an unclocked port. The same files list the ``core_clk``
to ``core_clk`` endpoints before and after the exceptions are applied
(``before-pair`` and ``after-pair`` rows), the same pins in both: 8,582 in
func and 10,780 in shift at the top, 21,792 and 32,648 in the partition.

Budgets
-------

=============== ================================================================
Item            Budget
=============== ================================================================
cells           partition 22,000, top 16,000 of its own, about 192,000 in all,
                planned before the trial synthesis
SLVT            at most 35% of the cells of each level and of the whole block
utilization     partition 52% at the start of revision a, at most 56% in
                revision b
static IR drop  partition 2.0% and top 1.0% of the supply, 3% in all
macro power     1.5 mW for each 64x64 array and 2.5 mW for each 128x64 array
routing layers  partition M1 to M5, top M1 to M7
clock           ``core_clk`` 1.111 ns, setup uncertainty 30 ps, hold 8 ps,
                5% OCV, setup at SS 0.63 V 100 C, hold at SS and FF
latency         load verdict 7 cycles, forwarded data 8, store verdict 8,
                violation 8
throughput      three loads and two stores a cycle to distinct banks
=============== ================================================================

The locked cell settings are 44,000 for the partition and 32,000 for the
top, twice the planned counts. The corrected size counts placed cells, with
the scan flops, clock trees, repair buffers, taps and ECO cells that layout
adds. A partition holds 40,819 placed cells (34,306 from synthesis), the
top's own logic 18,852 in revision a and 21,919 in revision b (7,441 from
synthesis), so the block holds 345,404 placed cells in revision a (eight
partitions and the top) and 348,471 in revision b, against the 192,000
planned (release 1.2, record 013). Sign-off's figure ``all_levels_cells``
(281,802) counts the logic cells of synthesis alone, eight times 34,296 and
the top's 7,434.

Port budgets
~~~~~~~~~~~~

Port budgets are measured from the mean clock arrival at the port registers.
Every port is registered at the edge, so what is left inside the block is
the period less the delay outside.

=============================== ============= ============
Port group                      Outside (ps)  Inside (ps)
=============================== ============= ============
``ldi`` load issue, input       720           391
``ldv`` load verdict, output    720           391
``sti`` store issue, input      500           611
``stv`` store verdict, output   720           391
``rob_*`` ROB inputs            445           666
``fwd`` forwarded data, output  555           556
``viol`` violation, output      610           501
=============================== ============= ============

The load port has the least, 391 ps at each end for the wire from the pin,
the register and 30 ps of uncertainty. Its verdict latency is fixed, because
the scheduler cancels speculatively woken dependents on it. The port
registers therefore stand at the west edge, and each crossing of the die to
or from the banks has a cycle of its own within the seven.

Clock and SRAM stages
~~~~~~~~~~~~~~~~~~~~~

Of the 1,111 ps period, 30 ps is setup uncertainty, and the 5% OCV derate
takes about another 50 ps of a full-cycle path. The SRAM views are typical
only, so sign-off derates them by 10%. Their 218 ps from clock to read data
becomes 240 ps and their 50 ps setup becomes 55 ps. Every figure that rests
on these views is an estimate.

===== ============================================== ===================================
Stage Path                                           Time for logic and wire (ps)
===== ============================================== ===================================
A     input register to tag array pins               1,111 - 30 - 55 = 1,026
B     tag array read data to data array pins         1,111 - 30 - 240 - 55 = 786
      and output registers
C     data array read data to output registers       1,111 - 30 - 240 = 841, less setup
===== ============================================== ===================================

Stage B is the tightest. The age and upper address compares use only flops
and are done in stage A, which leaves stage B with the partial address and
mask compare and the byte select.

Partition ports
~~~~~~~~~~~~~~~

The broadcast and the merge each have a cycle of their own. The top takes
650 ps of the broadcast cycle, from its register across the repeated spine
wire to the farthest partition, and leaves the bank 461 ps for the input
select and the filter hashes ahead of its registers. On the way back the top
takes 700 ps for the spine wire and the OR tree of the merge, and leaves the
bank 411 ps from its output registers to its pins. The bank's constraints set
these as its input and output delays. With the flow's M6 resistance of
11.9 ohm/um and capacitance of 0.176 fF/um, an unrepeated wire of 0.7 mm,
longer than the die is wide (see Floorplan), has a distributed delay of
0.38 RC = 0.39 ns. With repeaters it takes far less, so the top's shares hold
with the register, the fanout and the merge. These budgets are checked by flat timing across the hierarchy.

IR drop
~~~~~~~

The 3% limit is split between the levels, because the partition's drop and
the top's drop add. The partition takes 2.0%, because its grid on M1 to M5 is thin and carries
the current of every cell and array to its M5 supply pins. The top takes
1.0%, because its M6 and M7 grid is wide and only carries current from the
parent's feed points to the partitions' pins. Each partition's arrays draw
2 x 1.5 + 2.5 = 5.5 mW, and the eight partitions 44 mW.

Revision b
----------

Revision b takes the same RTL, the same limits and the same partition layout.
The bottom tenth of the height is removed with the south strip, and the APB
unit moves into the west column below the spine (Floorplan, Outline). North, east and west pins keep their
coordinates in both revisions, and south pins move up in their order. The
outline of both revisions is derived in Floorplan.

RTL freeze and outline
----------------------

The RTL was frozen at commit 14cbdde, whose last change took the reset
synchronizers' test bypass onto a net of its own after the crossing check
found the pin reaching the core's flops through the synthesized select. A
later RTL change needs a reason from a report, a review or a failing test.
Five have been made since. The register files' read clocks were gated at
commit 562ede4 (Design review, T5), because sign-off's power report showed
that the register files' clock pins drew 46% of the partition's power in
cycles without a read. Release 1.3 adds ``CTRL.count_freeze`` to the top's
register block (see Performance counters), because counters read one after
another come from different cycles, so that no ratio of two of them was
exact. The partition is unchanged. The change is made in the metal layers of
the existing layout with spare cells, so its RTL takes the form that needs
the fewest spare gates: one register beside ``filter_disable``, a second bit
of write data across the clocks, the freeze in each counter's gate enable,
and the second bit of the ``CTRL`` read. ``ID`` reads 0x4C53_0101. Release
1.6 holds the set of a full-set eviction for the operation at ``rob_head``
(Design review, E1), and takes ``core_rst_n`` into the APB side through a
data synchronizer (Design review, E2). Release 1.7 holds every set in which
the operation at ``rob_head`` finds no free way, each set on its own
(Design review, E3 and E4).

The outline derived in Floorplan is the goal on ``die_area_um2``.

========== ============ ============= ==============
Revision   Width (um)   Height (um)   Area (um2)
========== ============ ============= ==============
a          646.272      293.760       189,848.9
b          646.272      259.200       167,513.7
========== ============ ============= ==============
