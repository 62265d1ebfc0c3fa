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
``rob_head`` where that is older, to the youngest operation issued, and
``(youngest - oldest) mod 1024`` stays below 512. The core must stop issuing
rather than let it reach 512. A committed store whose retire handle is late
therefore holds back issue once the span is used up.

Two operations that the queue holds at once may share a tag only when they go
to different sets or different arrays.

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
  passing a load, a retire handle, a flush or the drain of a load cancelled
  with ``REPLAY_TWO``. When the replayed operation is
  the one at ``rob_head`` and both ways hold younger live entries, the block
  reports the younger entry on ``viol`` as a full-set eviction, and the flush
  from it clears the way. Whenever the operation at ``rob_head`` finds no free
  way, the block holds the set for its tag and replays every operation of
  another tag to that set of that array with ``REPLAY_FULL``, whatever is
  freed, until ``rob_head`` differs from that tag or a flush covers it
  (Interface, Held sets). The core must therefore keep issuing
  the oldest operation until it is taken. The younger operations that the
  flush removed may be fetched and issued again at any time.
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
is visible to later loads through the post-commit path. Stores become
visible, and their handles are sent, in tag order. A handle in cycle R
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

Registers and counters
----------------------

Software reaches the registers of Interface, Registers through the APB port.
``ID`` tells the layouts apart. Its bits [31:8] read 0x4C5301, and bits
[7:0] count the revisions of the metal layers, 0x00 for the layout of
release 1.3 without ``CTRL.count_freeze`` and 0x01 for every layout that has
it. Software must not rely on ``count_freeze`` where bits [7:0] read 0x00. There the bit is ignored on a
write and reads zero, and the counters never stop.

A counter read returns the counter's value at some core cycle of its own
transfer, so counters read one after another while they run come from
different cycles. To take a consistent set, software proceeds as follows.

#. Write ``CTRL`` with ``count_freeze`` set and ``filter_disable`` at the
   value in use.
#. Read the counters once the write has completed. Each read returns the
   value that the counter held when the freeze took effect, so every ratio
   of two of them is exact.
#. Write ``CTRL`` with ``count_freeze`` clear.

Every event whose count cycle falls while the bit is set is lost, so the
difference of two sets taken this way holds the events from the end of the
first freeze to the start of the second. The cut is made
at the count cycle of each event (Interface, Counting), not at an
operation. ``LOADS_ACCEPTED`` and ``FORWARDS`` count a load's verdict in
the same cycle and are therefore cut at the same load, but a load's
``FILTER_SKIPS`` event is counted three cycles before its verdict, and a
store's verdict one cycle after a load's of the same issue cycle. A core
reset clears ``count_freeze`` and every counter, so the counters run again
after it.

Placement
---------

The block comes in two revisions of the same RTL and the same partition
layout. Revision a is the full outline. Revision b is revision a without its
bottom strip, which is left to the data TLB. Revision b's north, east and west
edges lie where revision a's do, so the core around those edges is the same
for both.

.. list-table::
   :header-rows: 1

   * - Item
     - Revision a
     - Revision b
   * - outline
     - 646.272 x 293.760 um
     - 646.272 x 259.200 um
   * - area
     - 189,848.9 um2
     - 167,513.7 um2
   * - lower left corner, in revision a's coordinates
     - (0, 0)
     - (0, 34.560) um

The LEF abstract, the GDS and the pin order table of each revision count from
that revision's own lower left corner. A point (x, y) of revision b therefore
lies at (x, y + 34.560 um) in revision a's coordinates, and there every north,
east and west pin of revision b has exactly the shapes of the same pin in
revision a. The offset is the difference of the two layouts' die areas, and
``make check-kept-edges`` measures it on every run.

Below revision b lies a strip of 646.272 x 34.560 um, from revision a's lower
left corner up to revision b's south edge. The data TLB takes the bottom tenth
of revision a's height, 29.376 um of it. The gap of 5.184 um above the TLB is
left because the cut is rounded up to the 8.64 um grid of the outline (see
Floorplan, Outline), and it faces the block's south pins.

Pins
----

Every signal pin is one rectangle that reaches the die edge. Side pins
alternate between M4 and M6, and north and south pins between M5 and M7. The
rectangles are 0.084 x 0.024 um on M4, 0.070 x 0.032 um on M6,
0.024 x 0.084 um on M5 and 0.032 x 0.070 um on M7. The counts and places below
are those of revision a's hand-off views (``make handoff REV=a``).

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Layers
     - Stretch in revision a (um)
   * - west
     - ``ldi*``, ``ldv*``, ``sti*``, ``stv*``
     - 563
     - M4 282, M6 281
     - y 39.084 to 289.212
   * - east
     - ``fwd*``
     - 219
     - M4 110, M6 109
     - y 39.468 to 288.876
   * - north
     - ``rob_*``, ``core_rst_n``, ``viol_*``, ``core_clk``
     - 102
     - M5 52, M7 50
     - x 7.452 to 638.844
   * - south
     - ``apb_*``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - 223
     - M5 112, M7 111
     - x 5.772 to 640.524

The side pins lie above the cut, so they are the same in both revisions. In
revision b's own coordinates their y is 34.560 um less, and its south pins
keep their x and their order. The pin order table gives every signal pin with
its edge, its order along the edge (north and south from west to east, east
and west from north to south), its direction, its layer and the centre of its
rectangle.

Clocks
------

``core_clk`` is 900 MHz, DDR5-7200's transfer rate over eight, and is
ratio-locked to the memory controllers. It enters at the centre of the north
edge (x = 323.148 um, M5). ``apb_clk`` is 100 MHz, asynchronous to
``core_clk``, and enters at the west end of the south edge (x = 5.772 um, M5).
``apb_clk`` may stop while no transfer is in progress and neither reset is
asserted.

The port budgets count from the mean clock arrival at the block's port
registers. The core's clock tree must therefore reach each clock pin earlier
than the core's own registers by the block's insertion delay below. The
Liberty models give the insertion delay as the clock tree paths to the
earliest and the latest register, whose midpoint stands for the mean.

.. list-table::
   :header-rows: 1

   * - Revision, corner
     - ``core_clk``, models (ps)
     - ``core_clk``, sign-off (ps)
     - ``apb_clk``, models (ps)
     - ``apb_clk``, sign-off (ps)
   * - a, slow
     - 430.7 to 542.3
     - 502.3
     - 233.5 to 254.2
     - 254.3
   * - a, typical
     - 326.6 to 406.3
     - 378.6
     - 181.0 to 202.8
     - 194.3
   * - a, fast
     - 266.6 to 332.2
     - 308.1
     - 149.9 to 172.9
     - 159.6
   * - b, slow
     - 453.4 to 549.1
     - 496.6
     - 136.9 to 157.6
     - 163.9
   * - b, typical
     - 347.5 to 414.7
     - 376.4
     - 106.5 to 117.1
     - 123.6
   * - b, fast
     - 283.9 to 340.2
     - 308.2
     - 85.9 to 93.7
     - 100.4

The models' figures are the clock tree paths of each revision's Liberty
models, written from sign-off's extraction, at a clock pin without slew. The
sign-off figures are the mean arrival at the port registers in the whole
runs of the clean build of record 013 (``signoff run signoff/lsq_top.toml -D
rev=a`` and ``-D rev=b``). They include the BUFx2 that the constraints put at
each clock port, which the models leave out. Revision a's ``apb_clk`` tree
reaches the APB unit about 90 ps later than revision b's at SS, where
release 1.1 had it 60 ps earlier. Both trees meet their port budgets, and the
tree builder's reason was not analysed.

Port budgets
------------

The core must meet these budgets, measured from the mean clock arrival at the
block's port registers. Every budget has a minimum of 0.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Clock
     - Budget outside the block
   * - ``ldi`` load issue
     - west
     - ``core_clk``
     - input delay 720 ps
   * - ``ldv`` load verdict, ``stv`` store verdict
     - west
     - ``core_clk``
     - output delay 720 ps
   * - ``sti`` store issue
     - west
     - ``core_clk``
     - input delay 500 ps
   * - ``fwd`` forwarded data
     - east
     - ``core_clk``
     - output delay 555 ps
   * - ``rob_*`` ROB inputs
     - north
     - ``core_clk``
     - input delay 445 ps
   * - ``viol`` violation
     - north
     - ``core_clk``
     - output delay 610 ps
   * - APB
     - south
     - ``apb_clk``
     - input and output delay 4 ns
   * - ``scan_in[n]``, ``scan_out[n]``
     - south
     - the clock of chain n
     - input and output delay 200 ps
   * - ``scan_en``
     - south
     - both, each chain's enable on its own clock
     - input delay 200 ps
   * - ``core_rst_n``, ``apb_rst_n``, shift mode only
     - north, south
     - ``core_clk``, ``apb_clk``
     - input delay 200 ps

In mission mode the resets have no budget, because they are asynchronous to
the core (see Resets). Shift mode times ``scan_en`` at the shift period,
setup at SS and hold at FF, so the change between shift and capture needs no
more than the scan ports' budget. Its delay on one clock must reach the other
clock's chains within one shift period.

Resets
------

Both resets are active low. In mission mode each is asserted
asynchronously in its own domain and released through a two-stage
synchronizer inside the block, so the core can assert and release them from
any clock. The APB side is not reset by ``core_rst_n`` and samples that pin
through a two-stage synchronizer on ``apb_clk`` (see Interface, Transfers).
Both clocks must run while a reset is asserted. Inside the block each pin
reaches its synchronizers within one ``core_clk`` period. The minimum lengths
are those of Interface, Resets.

In shift mode ``test_mode`` passes each pin straight to the registers that
it clears, and the tester drives ``core_rst_n`` on ``core_clk`` and
``apb_rst_n`` on ``apb_clk`` with the budget of the scan ports. Their
recovery and removal at the synchronizers' clears and their setup and hold
at the registers that they clear synchronously are timed like any input.
``core_rst_n`` also reaches the APB side's registers through the bypass of
its synchronizer on ``apb_clk``, within one shift period.

.. list-table::
   :header-rows: 1

   * - Reset
     - Pin
     - Minimum length
     - Released on
   * - ``core_rst_n``
     - north, x = 357.520 um, M7
     - 40 ``core_clk`` cycles and 4 ``apb_clk`` cycles, whichever is longer
     - ``core_clk``
   * - ``apb_rst_n``
     - south, x = 8.592 um, M7
     - 4 ``apb_clk`` cycles and 8 ``core_clk`` cycles, whichever is longer
     - ``apb_clk``

Scan and test
-------------

The block has 69 scan chains, each with its own port pair (``scan_in[n]``,
``scan_out[n]``) on the south edge. No chain mixes clocks, so chain 68 must be
shifted on ``apb_clk``. The lengths are those of revision a's layout, 87,171
flops in all, which ``make check-scan-top REV=a`` shifts through every chain.

.. list-table::
   :header-rows: 1

   * - Chains
     - Registers
     - Shift clock
     - Flops a chain
   * - 0 to 63
     - the partitions, bank b holding chains 8b to 8b+7
     - ``core_clk``
     - 1,327 or 1,328
   * - 64 to 67
     - the top's ``core_clk`` registers
     - ``core_clk``
     - 544 or 545
   * - 68
     - the top's ``apb_clk`` registers
     - ``apb_clk``
     - 48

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
   * - scan test (``shift``)
     - 1 to shift, 0 to capture
     - 1
     - both 10 ns

``scan_en`` opens every clock gate during shift. ``test_mode`` bypasses the
two reset synchronizers and the APB side's synchronizer of ``core_rst_n``, so
that both resets follow their pins directly under the tester's control. Both
must be tied low in mission mode, where ``scan_out`` has no meaning.

Supplies and power
------------------

``VDD`` and ``VSS`` are pins on M7, 37 straps of each, 0.544 um wide. The
straps stand in pairs at a pitch of 17.28 um, the first ``VDD`` strap at
x = 9.856 um and the first ``VSS`` strap at x = 10.560 um, and they run the
height of the outline less 2.151 um at each end. The core's grid joins them
from M8.

The static drop of the block is held to 3% of the supply, 2.0% in each
partition and 1.0% in the top (see Specification, IR drop). With its M7 pins
taken as ideal sources, the block uses 1.08% on ``VDD`` (0.46% in the
partition and 0.61% in the top) and 1.08% on ``VSS`` (0.45% and
0.63%) in revision a, and 1.08% and 1.01% in revision b
(top 0.61% and 0.56%), by ``make check-ir`` on the sign-off runs of
the clean build of record 013. Those runs draw each partition's current
from its own workload, which sends one bank a load and a store in every
cycle, so the top's share is pessimistic. The drop of the core's grid up to
those pins comes on top of these.

On the workload test at the typical corner in mission mode sign-off counts
227.5 mW for revision a and 229.1 mW for revision b (record 013), taking
each partition at the power of its own workload, 26.7 mW, so both are upper
bounds rather than the block's draw. Release 1.1 counted 270.8 and 271.8 mW
the same way, with 32.2 mW a partition. The difference is mostly the
register files' read clocks, which are now gated by their read enables.

Keep-outs and routing
---------------------

The LEF abstract blocks M1 to M7 and the threshold-voltage implant layers over
the whole outline. M8 and M9 are left free, and the core may route over the
block on them alone. The block keeps nothing outside its outline, and its
rows stop at least 2.16 um inside it. Each pin is reached from outside the
outline on its own layer.

Hand-off views
--------------

``make handoff`` builds the views of both revisions, one after the other,
from the same build of the RTL and of the partition, and ``make handoff
REV=a`` (or ``b``) those of one revision. The views of both levels come
from their final layouts (``build/lsq_bank/a/final`` and
``build/lsq_top/REV/final``). Each revision's views are collected
in ``build/handoff/REV``. The parasitics come from the revision's sign-off run,
so that run must come first.

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - Content
   * - layout
     - ``lsq_top.gds``
     - the merged layout of the top and its eight partitions
   * - LEF abstract
     - ``lsq_top.lef``
     - outline, pins and blockages up to M7
   * - Liberty timing models
     - ``lsq_top_slow.lib``, ``lsq_top_typical.lib``, ``lsq_top_fast.lib``
     - port timing, with the clock tree paths of both clocks
   * - pin order
     - ``lsq_top.pins.csv``
     - every signal pin with its edge, order, direction, layer and centre
   * - netlists
     - ``lsq_top.v``, ``lsq_bank.v``
     - the final netlists of the top and of the partition
   * - parasitics
     - ``lsq_top_CORNER.spef``, ``lsq_bank_CORNER.spef``
     - sign-off's extraction of each level at each corner
   * - constraints
     - ``lsq_top_func.sdc``, ``lsq_top_shift.sdc``
     - the top's constraints in each sign-off mode
   * - partition
     - ``lsq_bank.lef``, ``lsq_bank_CORNER.lib``, ``lsq_bank.gds``
     - the partition's views that the top reads

.. list-table::
   :header-rows: 1

   * - Corner
     - Process
     - Supply
     - Temperature
   * - slow
     - SS
     - 0.63 V
     - 100 C
   * - typical
     - TT
     - 0.70 V
     - 25 C
   * - fast
     - FF
     - 0.77 V
     - 0 C

Each Liberty model is written in a session of its own, from the constraints
without driving cells, so that the fast model keeps the fast clock-to-output
and no arc holds the driver of the clock port. The models are written in the
layout flow's merged mode, which leaves ``scan_en`` free, at the mission
period.

The parasitics are the files that sign-off timed. The kit has one set of
extraction rules, so the three corners hold the same extraction, with
sign-off's via resistance. A file is copied only when its sign-off run read
the final layout as it is now.

Each mode's constraints are written by a session that reads the final layout,
the three SPEF files and the constraints with the mode set. Every port budget
then names one register pin of its clock, the one nearest the mean arrival
at all three corners, and the file needs neither Tcl nor sign-off's own
procedures. The driving cells are left out as in the models, because the
constraints name the slow corner's and the core brings its own drivers.

The layout tool writes revision b's abstract and GDS in revision a's
coordinates, and sizes the abstract from revision a's origin, which would
claim the TLB's strip. The hand-off therefore moves both to revision b's lower
left corner. Revision a's are copied as they are written.

``make handoff GRADE=950`` builds the same views of the 950 MHz grade in
``build/handoff/950``, from its final layouts and its own sign-off runs
(``lsq_bank_950`` and ``lsq_top_950``). Its views are moved to
its own origin like revision b's, its pins are revision b's, and its models
and constraints are written at 1.0526 ns with the budgets of Grade 950,
Clock and budgets. ``make check-handoff GRADE=950`` runs the checks below
on them, with those budgets.

Checks of the views
-------------------

``make check-handoff REV=a`` (or ``b``) runs four checks of what sign-off
does not judge, and ``make handoff-faults`` runs each of them once on a bad
input, where it must fail with the expected line.

.. list-table::
   :header-rows: 1

   * - Target
     - Holds
   * - ``check-abstract``
     - the LEF's outline and every pin's name, direction, layer and rectangles
       to the final DEF
   * - ``check-pin-order``
     - the pin order table to the LEF, pin by pin, with edges and order
   * - ``check-kept-edges``
     - revision b's die, and its north, east and west pins, to revision a's in
       revision a's coordinates, and the order of its south pins, on the
       final DEFs (``KEPT_EDGES_LATEST=1`` takes the latest stage where a
       final DEF is missing)
   * - ``check-model-timing``
     - the worst slack of each port group in the Liberty models to
       sign-off's, at each corner

The models are timed in ``sta`` with the budgets of the constraints, the
constraints' loads, uncertainty and 5% derate, and their BUFx2 driving cell on
every input, the clock ports included. The clocks are propagated at the
model's pins, because an ideal clock takes the model's clock tree paths out
of its arcs. The derate is set on cell delays alone, because the layout tool
writes the models' setup and hold arcs derated and their clock-to-output arcs
not. The models are characterised on sign-off's extraction, the SPEF files
handed off beside them, so the check and sign-off time the same wires.

Sign-off counts the budgets of each clock from one register, the one nearest
the mean arrival, which its effective constraints name for each mode and
corner. The outside registers launch and capture at that register's late
arrival for max paths and at its early arrival for min paths. The check times
these arrivals again in a short ``sta`` session on the sign-off run's own
netlist, extraction and Liberty files (the partition's model included), with
the constraints in func mode. The arrivals count from the clock's edge at the
port, where the model's clock starts behind the same driving cell, so the
check sets the input and output delays on the clock itself at these times and
names no reference pin. The check fails when a file is missing, when a line
naming a reference pin cannot be read, or when a Liberty file that sign-off
recorded has changed since.

Sign-off lists each endpoint's worst path alone, so a group whose paths end
where another path is worse has no figure there, or a figure above the
group's worst. The same session therefore times each group's worst setup
and hold on sign-off's files, and the model is compared with these figures.
Every figure that sign-off lists must agree with the session's within 0.5
ps, unless the group's worst path ends at an endpoint where sign-off lists a
worse path from another start. In revision b's rebuilt layout the APB
inputs' hold at TT is such a case: +87.2 ps timed, +89.7 ps listed, and the
worst path ends at ``u_apb.request_data``, where sign-off lists +76.0 ps from
the register's own output.

.. list-table:: Reference registers of revision a's sign-off run, func mode
   :header-rows: 1

   * - Corner
     - ``core_clk`` register
     - early, late (ps)
     - ``apb_clk`` register
     - early, late (ps)
   * - slow
     - ``u_issue.load_addr_q[21]``
     - 546.9, 624.4
     - ``u_apb.prdata_q[8]``
     - 129.2, 151.8
   * - typical
     - ``u_verdict.load_handle_q[41]``
     - 416.9, 473.8
     - ``u_apb.busy_q``
     - 99.1, 115.8
   * - fast
     - ``u_issue.req_ld_addr[47]``
     - 342.1, 388.0
     - ``u_apb.failed_q``
     - 82.0, 95.1

Sign-off's figure of a group is the worst slack of the endpoints whose worst
path in func mode starts (inputs) or ends (outputs) at a port of the group.
Each figure of the model must lie within 10 ps, about 1% of the period, of
sign-off's. With the frame, the drivers and the extraction taken from
sign-off, the terms below remain, and they leave 2.8 ps of the tolerance
spare.

.. list-table:: Error budget of the model check
   :header-rows: 1

   * - Term
     - Size (ps)
     - Measured on
   * - the model's setup and hold tables, read at the clock and data slews
       of the check, against the paths themselves
     - 6.7
     - ``apb_paddr[11]`` setup at the slow corner (599.4 against 592.7)
   * - the port drivers, loaded by the model's pin capacitance in place of
       the top's nets
     - 0.5
     - the ``core_clk`` driver at the fast corner (6.55 against 6.97)
   * - the reference arrivals, timed again on sign-off's files
     - 0.01
     - ``u_issue.req_ld_addr[47]`` at the fast corner
   * - total
     - 7.2
     -

A figure outside the tolerance therefore points at the model's arcs, or at
views and a sign-off run that were not made from the same layout. Agreement
in setup says nothing of hold, because the two read different ends of the
tables and different arrivals of the reference register. The hold gaps of 15
to 25 ps at the ``ldi``, ``sti`` and ``rob`` inputs that the check once
reported were its own, and the models' arcs were right. At ``sti0_addr[7]``
at the fast corner the gap of 17.2 ps came from the missing driving cell at
the clock port (7.6 ps), from models characterised on the layout flow's
extraction (6.0 ps), from outside registers placed at 0.95 and 1.05 times the
models' mean insertion delay (1.9 ps) and from the hold table (2.1 ps), less
the port driver (0.4 ps).

.. list-table:: Worst setup slack of revision a, model against sign-off (ps)
   :header-rows: 1

   * - Group
     - slow
     - typical
     - fast
   * - ``ldi``
     - +82.4, +81.6
     - +168.6, +168.1
     - +217.2, +217.2
   * - ``sti``
     - +153.7, +151.9
     - +296.3, +296.0
     - +374.8, +376.4
   * - ``rob``
     - +323.2, +322.5
     - +425.4, +424.9
     - +480.4, +480.1
   * - ``ldv``
     - +69.5, +69.7
     - +162.0, +161.8
     - +207.9, +208.0
   * - ``stv``
     - +72.1, +72.2
     - +157.3, +157.2
     - +197.3, +197.3
   * - ``fwd``
     - +159.5, +159.4
     - +282.1, +282.3
     - +340.9, +341.1
   * - ``viol``
     - +108.8, +109.0
     - +215.6, +215.6
     - +269.9, +270.0
   * - APB inputs
     - +5021.9, +5027.8
     - +5338.9, +5342.9
     - +5517.0, +5519.9
   * - APB outputs
     - +5716.2, +5716.3
     - +5804.9, +5805.0
     - +5854.4, +5854.5

.. list-table:: Worst hold slack of revision a, model against sign-off (ps)
   :header-rows: 1

   * - Group
     - slow
     - typical
     - fast
   * - ``ldi``
     - +36.6, +35.6
     - +15.5, +14.5
     - +6.1, +5.3
   * - ``sti``
     - +33.2, +30.1
     - +14.9, +13.6
     - +6.3, +5.1
   * - ``rob``
     - +29.8, +28.8
     - +14.4, +13.6
     - +6.3, +4.4
   * - ``ldv``
     - +152.0, +151.9
     - +106.8, +106.6
     - +77.0, +77.1
   * - ``stv``
     - +156.4, +156.3
     - +114.5, +114.5
     - +86.7, +86.8
   * - ``fwd``
     - +195.0, +195.2
     - +139.8, +139.7
     - +101.8, +101.9
   * - ``viol``
     - +196.7, +196.5
     - +138.7, +138.2
     - +98.8, +98.6
   * - APB inputs
     - +68.3, +66.9
     - +40.8, +39.7
     - +27.8, +26.5
   * - APB outputs
     - +126.4, +125.9
     - +80.8, +80.5
     - +55.2, +54.9

The figures are those of ``make check-model-timing REV=a`` on revision a's
views and its sign-off run in the clean build of record 013, which takes
about a minute. Every one of the 54 figures lies within 5.8 ps of
sign-off's, and every hold figure within 3.1 ps. The widest gap is APB input
setup at the slow corner, where the model reads 5.8 ps pessimistic.

Estimates
---------

The register files have only a typical Liberty view, which sign-off derates
by 10% at every corner (see Specification, Clock and SRAM stages). Every
figure of a path through them is therefore an estimate, which takes in the
partition's own setup and hold slack, its models' minimum period and flat
timing across both levels. The port figures above are not estimates, because
every port is registered in the top and no port path reaches a register
file. The register files drew 15.3 mW of each partition's 26.7 mW in the
runs of record 013, 9.8 mW from their Liberty and 5.5 mW from the
specification's figures, and that share of the power is an estimate too.

Revision b
----------

Revision b's layout was measured by ``make check-kept-edges`` on both
revisions' final DEFs. Its lower left corner lies at (0, 34.560 um) in
revision a's coordinates, its 884 north, east and west pins have revision a's
layers and shapes there, and its 223 south pins keep their order and their x.
Its abstract and GDS are handed off with their origin at that corner, as
Hand-off views describes. Revision b passes the same checks of its views as
revision a, and its model check gives 54 figures within 5.8 ps of its
sign-off run (record 013).
