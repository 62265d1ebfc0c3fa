Power and area recovery of the partition (release 1.2)
======================================================

Release 1.1 placed 46,393 cells in each partition, 34,405 of them from
synthesis, and drew 32.2 mW at TT on the partition's workload. This record
finds where that went, and gives the changes of release 1.2: the register
files' read clocks gated, leaf clusters set from the gates' spans, scan
chains stitched again in clock tree order, the partition's hold margin set
from measured timing, the resets timed in the layout flow's merged mode as
in shift mode, and global routing's best repair round kept.

Where the power went
--------------------

``scripts/power_groups.tcl`` (``make power-groups-bank``) reads the routed
partition at TT in func mode with the activity that sign-off's power check
simulated, and splits ``report_power`` by group, the clock network by gate
and tree level, and tabulates each gate's leaves and the span of its flops.
On release 1.1 (clean build of commit 0a07074) its groups match sign-off's
``instances.tsv`` within 0.66%, all of it in switching power from the
flow's extraction against sign-off's (with sign-off's SPEF, 0.00%).
Sign-off adds 1.5 mW for each 64x64 array and 2.5 mW for the 128x64 array
from the specification's figures, 5.5 mW that Liberty does not hold.

================= ============ ===========
Group             report_power Sign-off
================= ============ ===========
clock network     2.224 mW     2.193 mW
registers         3.959 mW     3.949 mW
combinational     5.707 mW     5.574 mW
register files    14.962 mW    20.460 mW
total             26.85 mW     32.18 mW
================= ============ ===========

The register files are 56% of the Liberty power. Each of their two clock
pins carries 1.345 pJ for every rising and falling edge in the kit's model,
so each file takes 4.84 mW at 900 MHz whether or not it is read or written.
In the workload the read enables are high in 15% (load tags), 42% (store
tags) and 30% (store data) of the cycles, and the write enables in 97%.

The clock network's 2.2 mW splits by level as follows.

=============================== ===== ======== =====
Level                           Cells Power    Share
=============================== ===== ======== =====
free-running root               1     0.011 mW 0.5%
free-running intermediate       76    0.346 mW 15.5%
free-running, to clock gates    66    0.744 mW 33.5%
free-running, to register files 3     0.077 mW 3.5%
free-running leaves             104   0.525 mW 23.6%
clock gates (ICGx1)             272   0.110 mW 4.9%
gated intermediate              719   0.134 mW 6.0%
gated leaves                    1,777 0.277 mW 12.5%
=============================== ===== ======== =====

The gated clocks run at 3.6% of the clock's rate on average (1.1% for the
entry rows, 42% for the filter groups), so the 2,496 buffers of the gated
trees cost cells and area more than power. The free-running tree has nine
levels for 1,112 flops, 272 gates and the register files' clocks.

Clock tree
----------

The tree builder gave the 9,472 gated flops 1,777 leaves, 5.3 flops a leaf,
against a cluster size of 24, and each gate 9.2 buffers in 2.6 levels on
average (up to 6 for a store entry). The leaves were bounded by the cluster
diameter of 20 um, not by the size: each gate's flops follow their logic,
and their spans are wide.

=========================== ===== ======= ================ =============
Gates                       Count Flops   Span (mean, um)  Leaves a gate
=========================== ===== ======= ================ =============
store entry rows              128      44 79.4 x 42.6      8.5
load entry rows               128      22 34.9 x 22.0      4.9
load filter groups              8      64 10.4 x 12.2      3.9
store filter groups             8      64 10.1 x 14.3      4.6
=========================== ===== ======= ================ =============

The median gate spans 55 by 35 um. Trials ran the clock tree stage and
global routing from release 1.1's placement, all but the first and the last
three with the tree-order restitch below:

============================================================= ======= ====== ============= =========== ===========
Trial                                                         Buffers Leaves Latency at SS Cells at GR Setup at GR
============================================================= ======= ====== ============= =========== ===========
release 1.1: 24 sinks, 20 um                                  2,743   1,947  324-343 ps    46,392      +8.1 ps
24 sinks, 20 um                                               2,743   1,947  324-343 ps    42,813      +11.4 ps
24 sinks, 40 um                                               2,210   1,543  316-331 ps    41,854      +17.5 ps
32 sinks, 60 um (adopted)                                     1,816   1,247  317-334 ps    41,355      +17.7 ps
44 sinks, 80 um                                               1,614   1,097  309-324 ps    41,092      +15.6 ps
a gate copy for each 16 flops in 20 um                        1,520   1,359  253-281 ps    not routed
the same, gated nets unbuffered                               398     367    269-296 ps    not routed
a gate copy for each 32 flops in 40 um, gated nets unbuffered 338     291    256-285 ps    not routed
============================================================= ======= ====== ============= =========== ===========

Copying the gates per cluster of their flops took the buffers out of the
gated trees, but put 441 to 1,322 more gates on the free-running tree,
whose clock pins switch in every cycle and whose branch to the gates was
already a third of the clock power, and left clusters with clock slews of
149 to 214 ps where the gated nets were not buffered. Placement that lines
registers up by clock (the placer's power weighting at 1 and 2) moved the
buffer count by about 3%. Clusters of 60 um and 32 sinks follow the
measured spans. The builder's largest estimate of a register's clock slew
is 45 to 51 ps against its 50 ps aim, and sign-off reads 29.8 ps at TT
against its limit of 60 ps.

Scan hold
---------

The chains were stitched by place after global placement, before the tree
existed, so neighbours often sat under different gates. A link from entry
row 26 to row 78 at FF, release 1.1::

    u_store_entries.gen_row[26].gen_upper.row_upper[3]/CLK   167.9  (launch, early)
      .../QN (SDFHx1_ASAP7_75t_R)                   33.9   201.8
      hold17105/Y (HB1xp67_ASAP7_75t_R)             15.2   217.0
    u_store_entries.gen_row[78].gen_upper.row_upper[3]/CLK   197.0  (capture, late)
      clock uncertainty                              8.0
      clock reconvergence pessimism                 -9.6
      library hold time                              8.0   202.7 required
    slack (with the delay cell)                             14.3

The capture flop is clocked 29 ps after the launch, and the two branches
share only the free-running tree above the gates, so the link needs a delay
cell. 4,313 scan inputs had one, and 4,859 of the 5,454 hold cells stood on
those chains. By the same figures, a link between two flops of one leaf, whose clock
paths are common to the leaf, holds about 18 ps without a cell.

After the tree, the clock tree stage now stitches each clock's chains again
in the order of a walk of its tree (``flow/scan_order.tcl``): a net's own
flops nearest first, then its branches latest arrival first, so that
neighbours share a leaf or a gate and a link between branches goes from a
later one to an earlier one. The walk is cut into equal pieces, each given
to the chain whose ports lie nearest. From release 1.1's placement the
clock tree stage then inserted 431 hold cells instead of 4,384.

The first form moved the first pin on the last flop's output that led to
``scan_out``. In one chain that pin was a repair buffer that also fed logic,
which then followed the new last flop: sign-off's equivalence check of the
trial found 387 registers and one register file input changed, and the
testbench on the netlist failed on ``fwd_data`` bit 61. The pin is now found
from the port backwards, while a net feeds nothing else, and both checks
pass.

Hold margin
-----------

The partition repaired hold to 6 ps because flat timing was thought to read
hold inside it 4 to 6 ps worse than the partition alone. On release 1.1's
layouts, at FF, flat timing (``scripts/flat_timing.tcl``'s reading of both
levels) and the partition alone (its constraints, sign-off's SPEF) were
compared endpoint by endpoint over the 11,976 register endpoints of each of
the eight copies, in both modes and both revisions:

===================================== ====================================
Paths                                 Flat less alone
===================================== ====================================
register to register, every copy      under 0.005 ps, worst +7.88 ps in both
into the partition (a, b)             at least +34.9 ps, +62.2 ps
out of the partition (a, b)           at least +29.9 ps, +43.3 ps
===================================== ====================================

The top's tree above ``clk`` is common to both ends of a path inside a copy,
and flat timing credits it back in full. The top drives ``clk`` from a
BUFx2 beside the pin, the partition's own driving cell, so the slews agree
within 1.2 ps. Paths that cross the pins read better flat, because the top's
registers launch later than the partition's input budget assumes. So there
was no difference to cover: the headline of flat timing (+1.7 ps in
revision a) is the top's own input path ``sti0_addr[7]`` to
``u_issue.store_addr_q[4]``. The flow's hold reading was at most 0.7 ps
more optimistic than sign-off's on the same SPEF at the ten worst endpoints
of each stage, so the margin is now 3 ps (2 ps of target and that
difference). The partition's constraints needed no change.

Register file read clocks
-------------------------

With the tree and scan changes, trial layouts of the partition reached
41,355 cells and 7,351 um2 at global route. Their power was not measured,
but in release 1.1 the hold cells drew 0.21 mW in all and the gated trees'
buffers 0.41 mW (sign-off's ``instances.tsv``), so those changes could not
recover the 1.6 mW that the power target asks, while the register files'
clock pins drew 14.5 mW. The RTL change below was made for that, as the
specification allows for a change with a report behind it.

Each SRAM wrapper now gates its register file's read clock with the
project's clock gate, enabled by the read enable, with its test enable on
``scan_en``. The register file's read data holds between reads, so nothing
changes at the ports. The write clock stays free, because the workload
writes in 97% of cycles. The clock tree stage holds back only the register
file clocks on the root net. A trial of the partition with every change of
this record gave, in a whole sign-off run, every check but the run record
passing: 26.72 mW, setup +38.4 ps, hold +11.4 ps and 40,819 cells.

Reset removal in the merged mode
--------------------------------

Revision b's removal of ``apb_rst_n`` at ``u_apb_reset_sync.stage2_q`` held
+0.3 ps at FF in shift mode, because the layout flow's merged mode kept the
mission mode's ``set_false_path -hold`` on both reset pins. The merged mode
now takes the shift mode's input delays on each pin's own clock, under the
mission bound for setup, and keeps hold and removal. In the working build's
timing of revision b by sign-off, hold at FF in both modes was then +12.8 ps
(review T4).

Repair rounds at global route
-----------------------------

Release 1.1's logs show the swing: revision a went -3.4, -23.4 and +6.7 ps
over its three rounds and kept the last, revision b -64.3, -30.4 and
-33.2 ps and kept the last. The flow now keeps the round with the best worst
slack, then total slack, as the detailed-routing gate measures it, and goes
back to it with a copy of the design taken after that round. In the working
build revision a kept round 2 (-2.2 ps, against -8.7 ps for round 3) and
revision b round 3.

Power after
-----------

The same script on the clean build below, against that build's sign-off
activity (the partition's Liberty power within 0.78% of sign-off's
``instances.tsv``):

================= =========== ===========
Group             Release 1.1 Release 1.2
================= =========== ===========
clock network     2.193 mW    2.252 mW
registers         3.949 mW    3.985 mW
combinational     5.574 mW    5.174 mW
register files    20.460 mW   15.306 mW
total             32.18 mW    26.72 mW
================= =========== ===========

The register files' Liberty power fell from 14.96 to 9.81 mW. The clock
network rose by 0.06 mW: the gated trees lost 985 buffers (2,496 to 1,511)
and their leaves drive 8.9 flops (5.3), but the free-running tree grew from
250 to 301 buffers in ten levels, and its branch to the 275 clock gates
from 66 to 109 buffers (0.80 mW against 0.74 mW). Synthesis of the changed
RTL placed the registers anew, and the store entry rows still spread over
72 by 45 um on average.

Cells by class
--------------

``scripts/count_cells.py`` on the final DEF of each release, classes as in
record 008 (``make fault-count-cells`` shows it failing on a malformed DEF):

==================================== =========== ===========
Class                                Release 1.1 Release 1.2
==================================== =========== ===========
synthesized cells that remain        30,378      29,617
hold cells                           5,454       769
  on chains that end on a scan input 4,859       24
rebuilt logic (``remap``)            4,480       4,770
setup repair buffers (``rebuffer``)  2,559       2,964
slew buffers (``load_slew``)         7           116
clock tree (with register files')    2,746       1,815
port buffers                         693         692
tie cells                            76          76
placed cells                         46,393      40,819
==================================== =========== ===========

Synthesis gave 34,306 cells (34,405), three of them the new read clock
gates. The hold cells that remain sit on register file inputs (459 chains
end there or on other non-register pins) and on data inputs (248).

Clean build
-----------

The first clean build, of commit dc40e9c with the locked files beside the
checkout, gave SIGNOFF PASS at all four levels, but ``make own-checks``
failed one check: revision a's top had 6,621 SLVT cells of 18,876, 35.1%
against the 35% of the specification, after the ECO's setup margin of
30 ps. The ECO now swaps SLVT cells with 60 ps of setup slack or more back
to RVT until the level is under 34% (commit 54fe0a5): 204 cells on that top.

``make signoff`` then ran on a fresh clone of commit 54fe0a5 with an empty
``build/`` and the locked files beside it, from 03:32 to 04:49. The layouts
took 8 minutes. The partition and revision b came out byte for byte as in
the first clean build (GDS ``ad7e3fd7...`` and ``2803d6e8...``), and revision
a's ECO swapped 231 SLVT cells (GDS ``2a010492...``). Sign-off ran from
03:40 to 04:40, each run with ``--record``::

    SIGNOFF PASS lsq_bank-a: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS lsq_bank-b: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS lsq_top-a: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS lsq_top-b: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The lock passed in each run: none of the 7 locked files missing or changed. ``make
own-checks`` then passed every check, from 04:40 to 04:49: scan shift of 8
and 69 chains in both revisions, SLVT 0.8% and 33.9% (block 2.6%) in a and
32.9% (block 2.9%) in b, drop across the levels 1.08% on ``VDD`` and 1.08%
(a) or 1.01% (b) on ``VSS``, flat timing +60.7 and +4.3 ps (a) and +10.3
and +11.4 ps (b), the model checks (54 figures within 5.8 ps in each
revision), the abstract, pin order, kept edges, outline, four-state reset
and every check on its bad input.

=============================== ============= ============= =============
Figure (sign-off)               lsq_bank-a/b  lsq_top-a     lsq_top-b
=============================== ============= ============= =============
setup slack, SS                 +38.4 ps      +55.5 ps      +10.3 ps
hold slack, FF, both modes      +11.4 ps      +4.3 ps       +12.8 ps
hold slack, FF, func mode       +11.4 ps      +4.3 ps       +17.3 ps
port register skew, func, SS    7.2 ps        20.1 ps       41.5 ps
port register skew, any mode    11.6 ps       50.5 ps       41.7 ps
clock skew, SS                  22.7 ps       77.8 ps       65.5 ps
static drop, VDD (VSS)          0.46% (0.45%) 0.61% (0.63%) 0.61% (0.56%)
power                           26.7 mW       227.5 mW      229.1 mW
placed cells                    40,819        18,852        21,919
cell area                       7,290.5 um2   2,414.7 um2   2,807.9 um2
wire length                     335,994 um    857,771 um    863,591 um
mutants, all and control        100%, 95%     93%, 90%      93%, 90%
coverage, lines and branches    100%, 100%    100%, 100%    100%, 100%
=============================== ============= ============= =============

Against release 1.1 (record 012) every setup and hold figure rose. Removal of ``apb_rst_n``
in shift mode at FF is now +13.0 ps in a (+50.1 before) and +12.8 ps in b
(+0.3 before). Revision b's port register skew in func mode rose from 22.8
to 41.5 ps, at the verdict output registers, and its clock skew from 54.2 to
65.5 ps: the top's tree was rebuilt for the partition's insertion delay,
which fell from 309 to 289 ps at SS, and why this branch came out late was
not analysed. Both stay within their bounds (55.6 ps, none set). Revision
a's port register skew fell from 47.0 to 20.1 ps. The partition's wire grew
6.5%, from 315,506 um, with the chains in tree order. The block holds
345,404 placed cells in revision a and 348,471 in revision b (390,038 and
392,605).

Release runs
------------

At commit 9a23acf, which adds the figures above to ``runs/signoff.csv``,
``signoff run signoff/NAME.toml -D rev=REV --release`` ran on the same build
for every level, into ``build/release``, the partition then the top of each
revision side by side, from 04:50 to 05:50, each within the record::

    SIGNOFF PASS lsq_bank-a: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS lsq_bank-b: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS lsq_top-a: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS lsq_top-b: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Hand-off views
--------------

``make handoff`` built the views of both revisions from the same build at
commit 9a23acf, with no error, ending at 04:52. Their own checks had passed in
``make own-checks`` on the same build.

CI
--

``bash .ci/run`` on clean clones of commit 54fe0a5 (18 minutes) and of
commit dbbebac (21 minutes, beside the release runs), with the locked files beside each and an empty
home, printed ``ci: 8 passed, 0 failed``. Later commits change the README
and this record only.

Not checked, and weaknesses
---------------------------

- The flow's hold reading was compared with sign-off's at the ten worst
  endpoints of each stage, at FF, and the flat comparison covered FF alone.
- The power of the trials before the read clock gates was not measured.
- Revision b's rise in port register skew and clock skew, and revision a's
  later ``apb_clk`` tree (about 90 ps after revision b's at SS), were not
  analysed.
- The ECO's first round at revision a's top swapped 230 SLVT cells, where
  243 were over the cap, and its second round one more. The level ended at
  33.9%.
- The free-running part of the partition's clock tree grew from 250 to 301
  buffers, so the clock network drew 0.06 mW more. The register files'
  power is what their Liberty and the specification's figures give.

