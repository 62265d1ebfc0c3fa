Floorplan
=========

The bank partition ``lsq_bank`` is laid out once and placed eight times in the
top level ``lsq_top``, in two rows of four. Banks 0 to 3 form the south row and
banks 4 to 7 the north row, which is mirrored so that both rows turn their pin
edge to the spine between them. The top's own logic sits in a west column
(port registers, arbitration, verdict registers), an east column (forwarded
data registers), a north strip (ROB registers and the resolver output) and,
in revision a, a south strip that holds the APB unit. Revision b is revision a
without the south strip. Both revisions use the same partition layout.

Every size below is computed by the floorplan script from the netlist or from
the partition's abstract, so that it follows the design. The figures are those
of the floorplan of revision a (``make place-bank place-top``) from the
partition netlist with ``BLOOM_COUNTERS`` = 128 (34,406 cells) and the top
netlist of 7,469 cells.

Partition
---------

Size
~~~~

Utilization is the area of the standard cells, taps and macros over the core
area. The partition starts at 52%, with every flop counted as the scan flop
that replaces it after the floorplan (SDFHx1, 0.3645 um2, against 0.2916 um2
for DFFHQNx1). Taps are estimated as two end caps a row and one tap for every
50 um of row.

=========================================== ===============
Item                                        Value
=========================================== ===============
standard cells, scan flops counted          6,701.0 um2
register files (two 64x64, one 128x64)      749.1 um2
taps, estimated                             60.1 um2
core at 52%                                 14,442 um2
core, height over width                     0.85
die height, on a 2.16 um step               112.320 um
die width, on a 0.432 um step               130.896 um
core                                        130.032 x 111.240 um
core margins, x and y                       0.432 um, 0.540 um
=========================================== ===============

The outline was derived at RTL freeze from the cells of the first
synthesis, as above, and is fixed in the settings since (``die_outline``),
because the top's floorplan and the area goal are built on it. The cells of
the RTL with the held set take 6,735.5 um2, so the partition starts at
52.2%.

The height step of 2.16 um holds a whole number of rows (0.27 um) and of M4
tracks (0.048 um). The width step of 0.432 um holds a whole number of sites
(0.054 um) and of M5 tracks (0.048 um), so that every copy lands on the top's
tracks. The partition's area grows with ``BLOOM_COUNTERS`` through the
synthesized cell area alone.

Register files
~~~~~~~~~~~~~~

The store tag and store data arrays stand on the east edge, where the
forwarded data leaves towards the east column, and the load tag array stands
on the west edge. All three sit on the south edge of the core, away from the
pin edge, so that the input registers near the pins have the full width. The
kit's register files have every signal pin on their left edge on M4, so each
is turned to face the logic.

======================== ================== ========== =========== =====================
Instance                 Cell               Edge       Orientation Lower left (um)
======================== ================== ========== =========== =====================
``u_store_data.u_macro`` fakeregfile_128x64 east       R0          129.880, 0.576
``u_store_tags.u_macro`` fakeregfile_64x64  east       R0          129.880, 35.280
``u_load_tags.u_macro``  fakeregfile_64x64  west       MY          0.432, 0.576
======================== ================== ========== =========== =====================

Each macro keeps 2.16 um free of rows on its sides and 1.08 um above and
below. The register file pins need about 50 ps of hold at every corner, which
takes about five buffers an input. A 64x64 has 144 inputs and a 128x64 has 146,
so five BUFx2 (0.073 um2) an input need about 53 um2 beside each macro. A strip
5 um wide along each pin edge is held to 50% placement density, which leaves 70
to 84 um2 free there. A strip moves away from its macro, a site at a time, until
it clears the taps, because a tap under a partial blockage fails the placement
check.

Pins
~~~~

All 694 signal pins are on the north edge, the spine edge, on M5. They are
spread evenly over the edge less 2 um at each end, 0.194 um apart, which is
about four M5 tracks. From west to east they follow the data flow: load
requests and load verdicts near the load tag array, then the ROB inputs, the
controls and scan pins, the violation and event outputs, then the store
verdicts, store requests and forwarded data near the store arrays. ``clk``
enters at the centre of the north edge (x = 69.324 um).

Power grid
~~~~~~~~~~

=========== ================================ ======================================
Layer       Shapes                           Use
=========== ================================ ======================================
M1, M2      0.018 um rails, 0.27 um pitch    cell rails
M4, M5      ring, 0.12 um, 0.072 um apart    around the core, 0.084 um from it
M5          straps, 0.12 um, 4.32 um pitch   supply pins of the partition
=========== ================================ ======================================

M4 and M5 straps over the rows were tried first. The M4 straps cut the
M2-to-M5 via stacks of the rails next to them, which left rail pieces without
a connection, so M4 carries the ring alone. The register files have their
supplies on M4, which the M5 straps cross and join. The partition routes on M1
to M5.

Top
---

Outline
~~~~~~~

Revision b is derived first. Its height holds two partition rows, the spine,
the north strip and the core margins, rounded up to 8.64 um, which is a whole
number of rows (0.27 um) and of M4 and M6 tracks (0.048 and 0.064 um). The
north strip takes what the rounding adds. Revision a adds the south strip, the
cut, which is the smallest multiple of 8.64 um that is at least a tenth of
revision a's height. Revision a's width is 2.2 times its height.

==================================== ==================================== ============
Item                                 Rule                                 Value
==================================== ==================================== ============
partition                            from its abstract                    130.896 x 112.320 um
spine                                at most 12 um                        11.880 um
channels between partitions          at most 12 um                        11.664 um
core margin                                                               2.160 um
revision b height                    2 x 112.32 + 11.88 + 12 + 2 x 2.16,  259.200 um
                                     rounded up to 8.64 um
north strip                          what the rounding leaves             18.360 um
cut (south strip of revision a)      at least 259.2 / 9, on 8.64 um       34.560 um
revision a height                                                         293.760 um
width                                2.2 x 293.76, on a 1.728 um step     646.272 um
west and east columns                the rest, 60% to the west            50.112, 33.264 um
==================================== ==================================== ============

Revision b's die runs from y = 34.56 um to 293.76 um in revision a's
coordinates, so every partition, and every pin on the north, east and west
edges, has the same coordinates in both revisions. The cut is 11.8% of
revision a's height.

Revision b places the APB unit in the west column. A fence over the column
below the spine (x up to 51.19 um, y up to the spine) holds the unit's 435
cells: the registers and clock gates of ``u_apb`` and ``u_csr``, the flops of
the synchronizers of both reset pins on ``apb_clk`` and the revision byte's
tie cells.
The fence is removed
before the clock trees are built, so that no root buffer is moved out of
it. Releases 1.1 to 1.3 held only the clock gates and synchronizers there,
because trials that held the registers missed setup by 185 to 259 ps at
global route (record 011). Those trials also kept the fence through the
clock tree, which pulled the trees' roots out of the column, and with the
fence lifted first the layout reached -39.9 ps at global route and met
timing after detailed routing (record 016). ``make check-apb-place`` holds
the unit's registers to the column.

The resolver's output registers (``u_resolver.viol_tag``, ``viol_valid``)
are held in the north strip, across the whole width, by an inclusive region,
so the strip's other logic may stay. Placed freely, one of them settled in
the spine, where global routing stretched its clock 200 ps past the tree's
estimate. Revision a keeps its release 1.0 placement, with its APB unit in
the south strip except 17 registers that sit near the spine (the event sums
and the core reset's synchronizer on ``apb_clk``).

Partitions
~~~~~~~~~~

``u_bankN`` of bank N is found by name and placed at x = 52.272 + (N mod 4) x
142.56 um. The south row (banks 0 to 3) is R0 at y = 36.72 um, with its pin
edge on the north side. The north row (banks 4 to 7) is MX at y = 160.92 um,
with its pin edge on the south side. Each keeps 1.08 um free of the top's rows.

Pins
~~~~

Side pins alternate between M4 and M6, and north and south pins between M5
and M7. Side pins use only the stretch above the cut, which lies within the
upper 90% of revision a's side edges. Each edge keeps 4.32 um free at its ends.

===== ================================================ ===== ============ ===========
Edge  Ports                                            Pins  Stretch (um) Pitch (um)
===== ================================================ ===== ============ ===========
west  ``sti*``, ``stv*``, ``ldv*``, ``ldi*``, south to 563   250.56 of    0.446
      north                                                  293.76
east  ``fwd*``                                         219   250.56 of    1.149
                                                             293.76
north ``rob_*``, ``core_rst_n``, ``viol_*``,           102   637.63 of    6.313
      ``core_clk`` at the centre                             646.27
south ``apb_*``, ``test_mode``, ``scan_en``,           223   637.63 of    2.872
      ``scan_in``, ``scan_out``                              646.27
===== ================================================ ===== ============ ===========

On the west edge each layer takes every other pin, so pins of one layer are
0.892 um apart, about 18 M4 or 14 M6 tracks. ``core_clk`` enters at the centre
of the north edge (x = 323.148 um). In revision b the south pins keep their x
and order and move up to the new south edge.

Power grid
~~~~~~~~~~

=========== ================================ ======================================
Layer       Shapes                           Use
=========== ================================ ======================================
M1, M2      0.018 um rails                   cell rails of the top's rows
M5          0.12 um straps, 4.32 um pitch    carry the rails up to M6, outside the
                                             partitions
M6          0.288 um straps, 8.64 um pitch,  over the whole die, joined to the
            pairs centred on the spine       partitions' M5 supply pins
M6          0.576 um straps, one pair on     the current of each partition row
            each partition row's centre line
M7          0.544 um straps, 17.28 um pitch  over the whole die, supply pins of the
                                             top
=========== ================================ ======================================

The drop is judged with each partition's power drawn from its M5 supply pins
along the line through its centre, and with the top's M7 pins as ideal
sources. Each row's current therefore reaches M6 where that line crosses the
partitions' 31 supply straps, and the wide pair on the line carries it to the
M7 straps. The rows' centres lie 124.21 um apart, which is no multiple of the
8.64 um pitch, so the regular pairs are centred on the spine, midway between
the two lines, and keep at least 0.6 um clear of the wide pairs. The spine's
repeaters draw most of the top's own current, and the 4.32 um M5 pitch, as in
the partition, halves the run of the rails to their via stacks. A second M6
pair in the spine or an M7 pitch of 8.64 um both cut the drop further, but
overflowed the spine at global routing (run 007).

A direct M2-to-M6 via stack was refused on every rail, so the top's rows use
M5 straps as the partition does. Vias between M6 and M7 are cut at a pitch of
0.078 um, because the default array puts the cuts closer than the V6 spacing
rule. The top routes on M1 to M7 and crosses the partitions on M6 and M7.

Scan
----

After the power grid, every DFFHQN is replaced by the SDFH of the same drive
and threshold voltage. The SDFH has only QN as well, so each chain inverts at
every flop. Scan enables go to ``scan_en`` and scan inputs to one tie cell until
the first global placement. The flops are then cut by x into stripes of equal
count, one chain a stripe, and each chain runs out from its port edge in one
half of the stripe and back in the other, in bands of rows, which gives
placement and timing repair chains of a realistic length.

Once the clock trees are built, each clock's chains are stitched again in
the order of a walk of its tree. The walk takes a net's own flops nearest
first and then its branches, latest arrival first, so that neighbours in a
chain share a leaf buffer or a clock gate and a link between branches runs
from a later one to an earlier one. The walk is cut into the clock's chains
in equal counts, and each piece goes to the chain whose ports lie nearest.
Stitched by place, 4,313 scan inputs of the partition needed a delay cell at
FF (4,859 cells), because neighbours sat under different gated trees whose
skew and unshared clock path outweighed a link's clock-to-output delay. In
tree order about 20 do. Only a chain's own path to ``scan_out`` moves with
its last flop, since the last flop's output can be a net that logic shares.
A chain never ends on the first stage of a synchronizer, whose data comes
from the other clock or from a reset pin. The reset synchronizers
``u_core_reset_sync`` and ``u_apb_reset_sync`` keep their asynchronous reset,
have no scan twin, and are left off the chains.

========= ========== ======== =========================
Level     Clock      Chains   Flops a chain
========= ========== ======== =========================
lsq_bank  core_clk   0 to 7   1,323
lsq_top   core_clk   64 to 67 544 or 545
lsq_top   apb_clk    68       45
========= ========== ======== =========================

``scan_en`` gets a buffer tree from the first repair of the design. A
chain's first and last flops are port registers in mission mode, so the ECO
stage swaps an end that the routed clock tree reaches more than 30 ps after
the mean with the nearest flop of its chain within 30 ps (in revision b, the
start of chain 66).

Spare cells
-----------

Both levels carry groups of spare cells, so that a later change of function
can be made in metal alone. Every standard cell of a level must lie within
25 um (x plus y) of each cell of some complete group. A group holds the cells
below, all RVT, with every input tied low by one of the group's two TIELOx1
and every output unloaded. The kit has no multiplexer, so AO22x1 with one of
the group's inverters on its select serves as one. The flop is the scan flop
of the level's registers, and its clock is tied too, so it stays off the
clock trees and the scan chains.

========= ==================== =====
Kind      Cell                 Count
========= ==================== =====
nand2     NAND2x1_ASAP7_75t_R  2
nor2      NOR2x1_ASAP7_75t_R   2
inv       INVx1_ASAP7_75t_R    2
and2      AND2x2_ASAP7_75t_R   1
or2       OR2x2_ASAP7_75t_R    1
xor2      XOR2x1_ASAP7_75t_R   1
mux2      AO22x1_ASAP7_75t_R   1
aoi22     AOI22x1_ASAP7_75t_R  1
buf       BUFx2_ASAP7_75t_R    1
flop      SDFHx1_ASAP7_75t_R   1
tie       TIELOx1_ASAP7_75t_R  2
========= ==================== =====

The detailed placement stage adds the groups once the placement is legal,
before the clock tree. Their points lie on a lattice of diamonds of 21 um
radius, each row of points half a pitch from the next, which needs about
half the groups of a square grid. Points outside the core are clamped into
it, points off the rows or within a macro's halo or a placement blockage are
dropped, and further groups go where the rows are then left uncovered. Of 16
phases of the lattice, the one with the fewest groups is kept. Each cell of
a group takes the free sites nearest the group's point, which spreads a group
over about 5 um, within the 4 um left between the radius and the reach. The
cells are named ``spare_<group>_<kind>_<n>`` and their tie nets
``spare_<group>_low_<n>``. A tie net named as its tie cell left the tie's
loads without parasitics when the timer read sign-off's extraction.

Spare cells and their tie nets are under dont_touch, and the spare cells are
fixed, because the clock tree stage's repair moved ties under dont_touch and
the cells on their nets more than 20 um. The constraint checks of each stage
leave out the spare cells' pins by name, since their flops have no clock. The
revision byte's 16 tie cells (``u_apb.u_revision.g_bit[*].u_high`` and
``u_low``) are under dont_touch from the floorplan on. The final stage stops
if any of them or any spare cell has lost it.

==================================== ========== ========== ==========
Item                                 Partition  Top, a     Top, b
==================================== ========== ========== ==========
groups                               25         167        126
cells                                375        2,505      1,890
cell area                            39.7 um2   265.4 um2  200.2 um2
leakage, TT (Liberty)                41.9 nW    280.1 nW   211.3 nW
tie net wire                         248 um     1,330 um   1,015 um
largest distance to a group          22.44 um   22.84 um   22.41 um
==================================== ========== ========== ==========

Revision a's block, eight partition copies and the top, holds 5,505 spare
cells. The figures are from the final layouts.

Clock trees
-----------

Each level builds its own trees after detailed placement. Buffers are LVT
(BUFx16f at the root, BUFx4, BUFx8 and BUFx12f below it) for a short
insertion delay. In the partition, clusters hold at most 32 sinks within
60 um, and at the top at most 24 within 20 um. The tree
builder aims at 20 ps of skew and 50 ps of slew at SS, which keeps clock pins
well under sign-off's 60 ps at TT. Clock wires are estimated on M5 (19 ohm/um)
and routed on M4 and above. Once a tree is built, the constraints are read
again with the tree's arrivals, so that every port budget counts from the
mean arrival at the level's registers, and setup and hold are then repaired
at SS and FF in one session.

Partition
~~~~~~~~~

``core_clk`` enters at ``clk`` on the spine edge and reaches 10,584 flops,
9,472 of them behind 272 clock gates, and the three register files. The
gates' registers follow their logic across the partition, over a median of
55 by 35 um and 79 by 43 um for a store entry's 44 flops, while the filter
groups' 64 flops lie within about 10 by 13 um. With clusters of 20 um the
builder gave each gated net two to six levels and a leaf for every five
flops, 2,743 buffers in all, and the free-running tree carried the gated
trees' depth to every other register. Clusters of 60 um and 32 sinks follow
the measured spans.

Each register file's read clock comes from a clock gate in its wrapper,
enabled by the read enable, because the kit's register files draw their
clock pins' full energy at every edge whether or not they read. The gate is
an ordinary sink of the tree. The write clocks are taken off the clock net
before the tree is built, because the builder would give them a tree of
their own, clocked well before the flops. Each is then clocked by a BUFx8 of
its own, placed at its pins and driven from the input net of the nearest
leaf buffer that no clock gate feeds, so that it is clocked at the level of
the flops around it.

Hold is repaired to a margin of 3 ps. Flat timing of both levels reads hold
at every register inside each partition copy within 0.005 ps of the
partition alone, because the top's tree above ``clk`` is common to both ends
of such a path and the top drives ``clk`` with the partition's own driving
cell, so the margin covers the flow's reading against sign-off's (at most
0.7 ps optimistic) on top of the 2 ps that sign-off must keep. The register
file inputs need about 50 ps of hold at every corner, and the delay cells
HB1xp67 to HB4xp67 are allowed for hold repair alone.

============================================ ====================
Item                                         Value
============================================ ====================
sinks                                        10,584 flops, 3 register files
clock gates                                  272 of registers, 3 of read clocks
clock buffers, of them leaves                1,812, 1,293
levels                                       10
insertion delay (mean arrival), SS, TT, FF   289, 213, 170 ps
skew by the builder, at placement            18.9 ps
clock skew, SS (sign-off)                    22.7 ps
port register skew, SS (sign-off)            7.2 ps
largest clock pin slew, TT (sign-off)        29.8 ps
hold cells                                   769
============================================ ====================

Top
~~~

``core_clk`` enters at the centre of the north edge and reaches the eight
partition clock pins and the top's 2,180 registers through 258 buffers in
15 levels. ``apb_clk`` has a tree of its own, of four levels, which reaches
the 49 registers of the APB unit. The builder balances a partition's pin
against the latest register inside it, by the ``max_clock_tree_path`` of the
partition's view, while the port budgets of both levels count from the mean
arrival. The clock tree stage
therefore puts BUFx2 delay cells before each partition's clock pin until the
mean of the partition's registers (the pin's arrival plus the middle of the
view's minimum and maximum clock tree path) lies within half a cell of the
mean of the top's registers at SS.

Hold is repaired to a margin of 2 ps, without delay cells, because a delay
cell on a long wire from a partition slowed its edge to 290 ps.

============================================ ====================
Item                                         Value
============================================ ====================
core_clk insertion delay, SS, FF             584, 362 ps
apb_clk insertion delay, SS, FF              141, 89 ps
delay cells before each partition            one
partition registers from the top's mean, SS  -1 to +7 ps
port registers from the mean, SS (sign-off)  within 47.0 ps
============================================ ====================

The top's registers wait about 580 ps at SS for the partitions' own 310 ps
and the way to the farthest pin, so on-chip variation on the top's tree
takes about 60 ps from every path between registers whose branches part
near the root.

Routing
-------

The partition routes signals on M2 to M5 and the top on M2 to M7. The
partition's abstract blocks M1 to M5 over its whole area, so the top crosses
the partitions on M6 and M7 and reaches their pins from the spine. Global
routing capacity is cut by 25% on every layer, and the global route stage
stops on any overflow. Setup and hold are then repaired on the global routes
in rounds, each timing the routes that the previous one changed: one round
for the partition and three for the top, whose long wires over the
partitions also have their slews kept 30% under their limits. A round can
end worse than it began, by 30 to 50 ps at the top, so the layout goes on
from the round with the best worst slack, and then total slack, not from the
last. Detailed routing starts only when setup at SS is within 30 ps (the
partition) or 40 ps (the top) of met, leaving out
paths from ``scan_en`` and ``test_mode``, which every sign-off mode holds
constant. Fill and decaps of each threshold voltage
fill the rows before detailed routing. The kit's technology LEF has no
antenna rules, so the antenna check counts none.

After detailed routing, the ECO stage reads sign-off's extraction of the
routed layout at SS and FF, puts a buffer back in front of any input port
that a repair joined to logic, repairs setup, repairs hold only at the
endpoints under its margin, and repairs setup once more. New and resized
cells are legalized around the locked old ones, and the changed nets are
routed again. The margins are 3 ps of hold in the partition and 4 ps at the
top, and 5 ps of setup at the top, where each grows by the distance of the
port budgets' reference pin from the mean arrival at that corner. Sign-off
times each corner in a session of its own and finds a pin at that corner's
mean, while the flow chooses one pin for SS and FF together.

The ECO reads the extraction before the constraints, because the port
budgets' reference pin is the register nearest the mean clock arrival when
the constraints are read. Chosen on the unextracted database, revision b's
pin lay 17 ps ahead of the mean at SS, and the ECO read its west inputs
20 ps better than sign-off. Sign-off times an output budget from the
reference pin's late arrival for setup and its early arrival for hold, with
no common path credit, while this flow's timer takes the pin as a capturing
clock pin. The ECO therefore sets each output budget as a number, from the
pin's late arrival at SS and its early arrival at FF. Output setup at FF and
output hold at SS then read too well, by the difference in insertion delay
between the corners, but sign-off's slack there is at least 184 ps and
126 ps on both revisions. On the release layouts the ECO then read no port
path more than 1.3 ps better than sign-off, and no register path more than
0.5 ps better. The setup margin covers the rest. The registers nearest the
mean differ by up to 8 ps in their spread from early to late arrival, and
the two timers need not pick the same one: timed at SS alone, revision a
read its port paths up to 4.1 ps better than sign-off.

Hold buffers that the clock tree and global route stages strung on a path
still under the setup margin are then taken off, one at a time from the
register, while the path keeps its hold margin and 25 ps more at FF, because
global routing's estimate read hold on some of revision b's west inputs
tens of ps short of the extracted layout (six buffers on
``ldi1_mask[6]``, whose hold sign-off read as +64.7 ps).

At the top, the ECO stage also puts BUFx2 delay cells in front of the port
registers that the extracted layout clocks more than 30 ps ahead of the
mean, as many on each leaf net as its earliest register needs at 20 ps a
cell. These are the ROB input registers beside the clock root, whose branch
the placement estimate at the clock tree stage read about 50 ps slower than
it routes.

The final stage writes the database, DEF, netlist, SPEF and constraints of
the level, and the GDS is streamed from the final DEF with the kit's cell
layouts and, at the top, the partition's GDS. The register files have no
layout and stay empty cells, as sign-off takes them. Pins are written on
datatype 251 of their metal, as the kit's layer map gives them, with their
labels on datatype 2.

========================== ============ ============
Item                       Partition    Top
========================== ============ ============
global route overflow      0            0
router violations          0            0
wire length                335,994 um   857,771 um
setup slack, SS            +38.4 ps     +55.5 ps
hold slack, FF             +11.4 ps     +4.3 ps
placed cells               40,819       18,852
========================== ============ ============

Setup and hold are from sign-off's extraction and timing. Paths at the
register files rest on their typical-only views with the 10% derate, so they
are estimates, and the top's paths into and out of the partitions rest on
the partition's Liberty views, not on flat timing.

Results at placement
--------------------

Timing is at the slow corner (SS, 0.63 V, 100 C) with the register files'
typical view derated by 10%, ideal clocks and wires estimated from the
placement. The partition's timing at the top comes from its placed abstract,
so the top's figures are estimates until the partition is routed.

========================== ====== ======= ============ =========== ======== =========
Level and stage            Cells  SLVT    Cell area    Utilization core_clk Worst
                                          (um2)                    slack    slack (ps)
                                                                   (ps)
========================== ====== ======= ============ =========== ======== =========
lsq_bank, scan stitched    37,329 5.1%    6,944.9      53.54%      +29.6    +29.6
lsq_bank, detailed         37,329 5.1%    6,946.1      53.55%      +30.2    +30.2
lsq_top a, scan stitched   16,378 15.3%   2,108.8      64.63%      +79.4    +79.4
lsq_top a, detailed        16,090 20.1%   2,068.4      64.61%      +71.1    +71.1
========================== ====== ======= ============ =========== ======== =========

The figures are those of the placement of revision a that preceded the
routing of run 005. The top's utilization counts the partitions as macros.

Checks
------

Every timed stage stops on a constraint that matches nothing or an endpoint
without a constraint, the floorplan stops on a macro that is not fixed, lies
outside the core, is off the manufacturing grid, overlaps another or has an
orientation other than the planned one, and the grid, scan and repair stages
stop on a supply pin that is not on its net or a grid that is not connected.
``scripts/check_floorplan.py`` reads the placed DEF and the flow's settings and
holds them to the targets of this chapter: start utilization, keep-outs, pin
edges and layers, macro orientation, the top's outline and the comparison of
the kept edges between revisions, chains, and routing layers. ``make
floorplan-check`` runs it on the partition, and once on a copy whose load tag
array is turned back to R0, where it must fail.

``scripts/check_spares.py`` reads a level's final DEF and finds, for every
standard cell other than spares, taps and fill, the distance to its nearest
complete group, taken as the largest distance from the cell's centre to any
cell of the group. It fails above 25 um, on a group that lacks a cell or
whose inputs are not on the group's ties, and on a DEF that it can't read.
It also reports the spares' cells, area, leakage at TT (from Liberty) and the
wire of their tie nets. ``make check-spares`` runs it on both levels, and
``make fault-spares`` on a case with one spare removed, where it must fail.
