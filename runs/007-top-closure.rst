Top drop, port register skew and the reset crossing
===================================================

The partition's layout was left as it was, and its whole sign-off gave
SIGNOFF PASS in both revisions (``signoff run signoff/lsq_bank.toml -D
rev=a -j 8 --record``, 18 minutes, and the same with ``-D rev=b``), with
every check in one run. The partition is laid out once, and revision b's
top and sign-off read revision a's partition build.

=============================== ============ ============
Figure (sign-off)               lsq_bank-a   lsq_bank-b
=============================== ============ ============
setup slack, SS                 +35.6 ps     +35.6 ps
hold slack, FF                  +7.9 ps      +7.9 ps
clock skew, port register skew  26.8, 11.6 ps
static drop                     0.62%        0.62%
power                           27.0 mW      27.0 mW
mutants, all and control        30 of 30, 17 of 20
=============================== ============ ============

The rest of this record is the top's. Its open items were the static drop
(2.11% against the 1.0% share), one setup miss of 0.7 ps on a load port path
and port register skew of 65.5 ps against 55.6 ps.

Static drop
-----------

Sign-off's drop analysis of the top (``--only power,ir``) feeds the top at
its 37 M7 supply straps, which it takes as ideal sources, and draws each
partition's 27.04 mW from the partition's M5 supply pins along the line
through the partition's centre. In the grid of run 005 the north row's
centre line lay 3.6 um from the nearest M6 strap, and the current ran along
the partitions' 0.12 um M5 pins to it::

    fail drop/VDD: 2.1066 % (at most 1), 14.7 mV at u_bank7 (545.028, 217.085)

The largest currents were in the M6-to-M7 vias on that line (up to 4.6 mA).
The south row's line lay 0.3 um from a strap and dropped 7.7 to 8.4 mV, and
the spine's repeaters, drawing current through M5 straps at an 8.64 um pitch,
dropped 8.4 mV.

Each candidate grid was judged by sign-off's analysis on the placed and routed
top of run 005, with the grid laid anew (``--only ir -D layout=irtrialN``),
and then by a build of the top to global routing, since the grid takes
routing tracks in the spine, the most crowded place of the die.

===== ============================================== ========= ================= ====================
Trial Grid                                           Drop      Worst place       Global route, last
                                                                                 of three rounds
===== ============================================== ========= ================= ====================
0     run 005                                        2.11%     u_bank7 centre    -1.3 ps
1     M6 pair on each row's centre line              1.20%     spine (8.4 mV)    -34.9 ps
2     1 and M7 at 8.64 um                            0.94%     spine (6.6 mV)    -36.8 ps
3     2 and two M6 pairs in the spine                0.84%     channel (5.9 mV)  -252.3 ps
5     1 with wide (0.576 um) pairs, M5 at 4.32 um    1.19%     u_bank3 centre    -3.3 ps
6     5 with the regular pairs centred on the spine  0.62%     u_bank7 centre    +11.4 ps
===== ============================================== ========= ================= ====================

Trials 2 and 3 take spine tracks on M7, and trial 3 on M6 as well. Global
routing then left 44,613 and 146,692 tracks of overflow after its last round,
against 7,698 for trial 0 (trial 2 was routed at six threads, the others at
eight). Trial 1 adds nothing in the spine, yet its repair rounds ended at
-34.9 ps with 35,833 tracks of overflow, so the spine's routing answers
strongly to small changes elsewhere, and each grid was judged by a build. In
trial 5 the south row's wide pair was dropped by the grid generator, because
it overlapped a regular pair, so that row stayed near 8 mV. Trial 6 centres
the regular pairs on the spine, midway between the two rows' lines, which
clears both wide pairs, and became the grid. Its drop above is on run 005's
placement; the whole run below gives the drop of its own build.

Port registers and the ECO margins
----------------------------------

The placement estimate put the ROB input registers within 8 ps of the mean
at the clock tree stage, but once routed and extracted they were 62 ps
ahead of it: their branch near the root was estimated about 50 ps slower
than it routed. The ECO stage, which reads sign-off's extraction, now puts
BUFx2 delay cells in front of the port registers that are more than 30 ps
ahead, as many on a leaf net as its earliest register needs at 20 ps a cell.

The ECO's hold margin was 20 ps, to cover the gap between the reference pin
that the flow's two-corner session chooses for the port budgets and the one
that sign-off's one-corner sessions choose. The stage now measures that gap
at each corner and adds it to a margin of 4 ps for hold and 0 for setup, and
repairs setup again after hold.

============================= ============== ==============
Figure (flow, sign-off RC)    Before the ECO After the ECO
============================= ============== ==============
setup slack, SS               +50.5 ps       +50.8 ps
hold slack, FF                +0.1 ps        +5.6 ps
port registers from the mean  -65.4, +20.8   -29.9, +25.6
============================= ============== ==============

Whole run
---------

The top rebuilt on the new grid (commit 88df8b5) had its first whole run
(``signoff run signoff/lsq_top.toml -D rev=a -j 8 --record``, 37 minutes).
Every check passed but one::

    fail reset/core_rst_n: core_rst_n to u_csr.ctrl_filter_disable_q: stage 1 of 2
    (u_csr.ctrl_filter_disable_q) must feed one flip-flop of its own clock and
    nothing else ... and 625 more

Synthesis had built the reset synchronizers' test bypass, ``test_mode ?
rst_n : stage2_q``, as an OA222 that holds the consensus term ``rst_n |
stage2_q``. With ``test_mode`` held at 0 the cell's output no longer depends
on ``rst_n``, but the term still reads it, and the crossing check, which
follows cell arcs under case analysis, traced the raw pin to every core flop
with a synchronous reset. The bypass is now ``stage2_q | (test_mode &
rst_n)``, with the AND kept as a net of its own (commit 14cbdde); a low pin
clears ``stage2_q`` at once, so the function is unchanged.

That change removed the bypass from the flow's merged mode, which holds
``test_mode`` at 0, and the next check (``--only
slack,clocks,electrical,crossings``) found shift mode's path from
``core_rst_n`` through the bypass to the core flops 116 ps over its 1,111 ps
bound. The bound is now one ``core_clk`` period of the mode, 10 ns in shift.
The same check found six pins over the 320 ps slew limit: wires that the
ECO routed again had taken detours through the spine (a BUFx6f drove 182 um
to two partitions and a buffer, 392 ps at SS). The ECO stage now repairs
slew, capacitance and fanout where they are over, and the top takes three
rounds of it, the later ones on the flow's own extraction of the round
before; the third round found nothing over. The merged mode also held the
core-clocked delay on ``scan_en`` to the crossing bound into ``apb_clk``,
a path that no sign-off mode has, and the repair rounds at global routing
spent buffers on it in the spine; that path is now left out in the merged
mode alone.

With the partition's whole run repeated on the changed testbench files
(PASS, 19 minutes), the second whole run of the top passed every check but
``levels``, which had read the partition run from before the change::

    fail lsq_bank: build/signoff/lsq_bank-a/report.json says PASS, but changed since: rtl/lsq_reset_sync.sv

The third whole run, with the partition's run repeated on the current files,
gave SIGNOFF PASS for ``lsq_top-a`` (29 checks passed, 43 minutes). The
project's own checks of revision a then passed::

    PASS IR drop across levels: VDD 0.62% + 0.62% = 1.24%, VSS 0.59% + 0.57% = 1.15% (limit 3.0% of the supply)
    PASS scan shift of lsq_top: 69 of 69 chains shift exactly (45 to 1323 flops, 86895 flops in all), 1375 cycles, 2 s
    PASS SLVT share: lsq_bank 4.4%, lsq_top 26.4%, block 5.5% of 390038 cells (limit 35%)

Flat timing (``make check-flat-timing``) first matched the top's tie cells
named after the partitions (``u_bank0_9237``) as partition copies and read
the partition's SPEF onto each, writing 10 GB of warnings before it was
stopped. It now picks the copies by cell. Its run in func mode then read::

    flat func slow setup 20.4 ps, hold 18.3 ps
    flat func fast setup 196.4 ps, hold -0.4 ps
    flat shift slow setup 736.0 ps, hold 22.9 ps
    flat shift fast setup 935.5 ps, hold 3.6 ps

The miss is the input port path ``sti0_addr[7]`` to
``u_issue.store_addr_q[4]``, whose budget counts from a reference pin that
the flat session chooses among all registers, the partitions' included,
here one in ``u_bank7``. It stands in ``signoff/pending``.

=============================== ============== ==============
Figure (sign-off)               Run 005        This run
=============================== ============== ==============
setup slack, SS                 -0.7 ps        +14.3 ps
hold slack, FF                  +19.3 ps       +1.7 ps
port register skew, SS          65.5 ps        47.0 ps
clock skew                      97.9 ps        83.2 ps
static drop                     2.11%          0.62%
power                           230.5 mW       229.6 mW
wire length                     849,875 um     846,831 um
mutants, all and control        27/30, 16/20   27/30, 16/20
=============================== ============== ==============

Revision b
----------

Revision b's first build overflowed global routing (-156 ps after the three
rounds): without the south strip, the APB unit's 419 registers and their
logic had spread into the channels between the south partitions (4,115
cells in the channels against 2,606 in revision a). The floorplan now holds
those registers in a region of the west column below the spine, as the plan
places the unit, and global routing ended at -4.5 ps. Detailed routing ended
with no violation, at +47.6 ps of setup and +5.0 ps of hold by the flow's
extraction.

The ECO stage then stopped: sign-off's extraction of the routed revision b
(``signoff run ... -D rev=b -D layout=9_route_detail --only parasitics``)
cannot order 927 nets, every one of them at a pin of the north row's
partitions, and writes SPEF nets without connections that its own timer
rejects::

    [WARNING ODB-0395] cannot order _02230_
    [ERROR STA-1670] .../parasitics/SS.spef line 321535, syntax error

The flow's own extraction of the same layout connects every net. The north
row is mirrored (FS) in both revisions, and revision b's die starts at
y = 34.56 um, where revision a's starts at 0; the cause was not found.
Revision b therefore has no ECO, GDS, hand-off views or whole run.

Not run
-------

The partition's run of revision b (PASS) was made before the change to the
reset synchronizer, which its testbench files hold, and was not repeated.
``make signoff`` from a clean checkout was not run.
