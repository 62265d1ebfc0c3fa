Revision b to sign-off, and both revisions from one build
=========================================================

Revision b's top had been routed but stopped at sign-off's extraction. This
record covers the causes found after that, the fixes, and the clean build of
both revisions by ``make signoff``.

Partition views of revision b
-----------------------------

The top's sign-off configuration took the partition's abstract, GDS and
Liberty from ``build/lsq_bank/$rev``, while the partition is laid out once,
as revision a, and the top's flow reads ``build/lsq_bank/a``. With ``-D
rev=b``, sign-off therefore read what an earlier partition build of revision
b had left, an abstract of another height. A mirrored (FS) copy moves every
pin when the height changes and an R0 copy moves none, which is why all 927
nets that the extraction could not order lay at the north row::

    [WARNING ODB-0395] cannot order _02230_
    [ERROR STA-1670] .../parasitics/SS.spef line 321535, syntax error

Every reader of the partition's views now takes the one partition build:
sign-off's ``[[macro]]`` entry, the outline check and the lookup of the
latest layout that the SLVT and scan checks use. The stale folder was
removed. Sign-off's extraction of the same routed revision b
(``signoff run signoff/lsq_top.toml -D rev=b -D layout=9_route_detail
--only parasitics``) then passed at all three corners::

    PASS  parasitics   3 of 3 items passed, 142 s

Fast-corner libraries
---------------------

The flow's fast corner globbed two versions of the RVT SIMPLE library,
``211120`` and ``250407``, where sign-off reads ``211120``. In this kit the
``211120`` file is a link to the ``250407`` one, so the flow read one file
twice. Each group's version is now named, as sign-off names it, and flat
timing reads the same list. The partition and revision a's top were rebuilt
with the named list and came out byte for byte as before (partition GDS
``a4d52e4b...``, top GDS ``ebe76022...``), so the hold figures before and
after are the same: the partition +8.2 ps at FF by the flow's extraction
after its ECO and +7.9 ps by sign-off, the top +6.4 ps and +1.7 ps.

Flat timing
-----------

The flat session sourced the top's constraints, whose port budgets count from
the register nearest the mean clock arrival. Flat, the mean took in every
partition register, and the reference moved to another pin. Flat timing now
reads the reference pins that the top's sign-off chose for the same mode and
corner, from that run's constraints, and the constraints take them when
given. On the signed-off layouts of revision a (func, FF), the hold miss
went from -0.4 ps to +1.7 ps, the figure of the top's own sign-off, on the
same path (``sti0_addr[7]`` to ``u_issue.store_addr_q[4]``).

Revision b's port register skew
-------------------------------

A whole run of revision b's top on its first ECO'd layout passed every check
but three (``signoff run signoff/lsq_top.toml -D rev=b``). The partition's
run of revision b predated the last RTL change (``levels``), revision b had
no recorded figures yet (``record``), and one port register was clocked late
at every corner::

    fail port_skew/func/SS/core_clk: 0.10473 ns (at most 0.05555),
      u_csr.read_data[16]$_DFF_P_/CLK at 0.6628, mean 0.558; 1 of 872 port registers over

The register is the first flop of scan chain 66, so ``scan_in[66]`` makes it
a port register in mission mode too. It lies behind its clock gate in the
APB unit's region of the west column, and the tree clocks it 102.5 ps after
the mean. The ECO's delay cells only make a register later.

Two fixes were tried. Taking every chain's ends at stitching from flops
that no clock gate drives changed the placement enough to move global
routing from -4.5 ps to -145 ps in revision b and from +6.7 ps to -27 ps in
revision a, so it was dropped. The ECO now walks each chain of the reference
clock on the routed database and, where an end lies more than 30 ps late,
swaps it with the nearest flop of the chain within 30 ps by moving three scan
input pins. In revision b, ``u_csr.u_violations.count[30]`` now starts
chain 66, and the flow's extraction puts the port registers between -26.9
and +22.7 ps of the mean. Revision a has no late end, and its layout is
unchanged. The scan shift check of revision b then failed to trace five of
the partitions' chains, because repair had buffered them with clock inverters
(``CKINVDC``), which the check did not follow. With those followed, all 69
chains of revision b shift exactly.

====================== =================== ====================
Revision b, flow       before the ECO      after three rounds
====================== =================== ====================
setup, SS              +47.6 ps            +49.9 ps
hold, FF               +5.0 ps             +4.7 ps
port registers         up to +102.5 ps     -26.9 to +22.7 ps
router violations      0                   0
====================== =================== ====================

One clean build of both revisions
---------------------------------

``make signoff`` ran on a clean clone of commit aea5ad0 with an empty
``build/``, starting at 13:18. The partition and both tops were laid out in
10.5 minutes, the tops side by side at 8 threads each, and each came out byte
for byte as the working build's (partition GDS ``a4d52e4b...``, revision a
``ebe76022...``, revision b ``c242f0c1...``). Its sign-off runs then took 84
minutes at 7 jobs each, with the partition of revision a first and the top
of revision a beside revision b's partition and top, and each gave SIGNOFF
PASS::

    SIGNOFF PASS lsq_bank-a: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS lsq_bank-b: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS lsq_top-a: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS lsq_top-b: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

=============================== ============= ============= =============
Figure (sign-off)               lsq_bank-a/b  lsq_top-a     lsq_top-b
=============================== ============= ============= =============
setup slack, SS                 +35.6 ps      +14.3 ps      +59.8 ps
hold slack, FF                  +7.9 ps       +1.7 ps       +2.4 ps
port register skew              11.6 ps       47.0 ps       30.4 ps
clock skew                      26.8 ps       83.2 ps       137.5 ps
static drop, VDD (VSS)          0.62% (0.59%) 0.62% (0.57%) 0.70% (0.75%)
power                           27.0 mW       229.6 mW      231.1 mW
placed cells                    46,393        18,894        20,769
wire length                     315,506 um    846,831 um    892,764 um
mutants, all and control        100%, 85%     90%, 80%      90%, 80%
=============================== ============= ============= =============

The top's hold margin at FF and its port register skew in revision a are
those of record 007 (+1.7 ps, 47.0 ps), since its layout did not change.
Revision b holds +2.4 ps and 30.4 ps.

The run's own-checks stage, which ran the checks of commit aea5ad0, was
stopped after its first failures. Three of them lay in the checks: the
hand-off checks read views that nothing had built yet, the model check was
the one before its correction, and flat timing read -107.0 ps in func at SS
on a clock gate enable inside ``u_bank3``::

    FAIL func slow: setup slack -107.0 ps

The partition's own run passes the same path with +122.0 ps. Every cell on it
was about a third slower flat, because the flat session read the parasitics
before and again after the constraints with no timing in between, which the
reference pins given from sign-off had made possible. Read once, after the
constraints, the same session gives +20.4 ps at SS and +1.7 ps of hold at
FF, as before the change. The own checks were then run again at the later
commit named in the README, on the same build.

Own checks and release runs
---------------------------

``make own-checks`` on the same build at commit 40cd393 passed every check
but the Liberty model check of revision b, which had no figure for APB input
hold because sign-off lists each endpoint's worst path alone::

    FAIL apb_in hold SS: no path in sign-off's timing

The check now times each port group on sign-off's files and holds every
figure that sign-off lists to it within 0.5 ps. At commit f9987fe it gave 54
figures within 10 ps of the block's in each revision, and its bad model
still failed.

====================================== ==================== ====================
Own check (clean build)                Revision a           Revision b
====================================== ==================== ====================
scan shift, 69 chains                  PASS                 PASS
SLVT share, top and block              26.4%, 5.5%          28.2%, 5.7%
IR drop across levels, VDD and VSS     1.24%, 1.15%         1.32%, 1.34%
flat timing, setup SS and hold FF      +20.4 ps, +1.7 ps    +59.8 ps, +2.4 ps
abstract, pin order                    PASS                 PASS
Liberty model against the block        54 within 6.3 ps     54 within 6.3 ps
kept edges, south pin order            PASS (884 kept pins, 223 south pins)
four-state reset, outline, faults      PASS
====================================== ==================== ====================

The release runs (``make signoff-runs SIGNOFF_RECORD=--release``, every
level with ``--release``) ran on the same build at commit 0926f6a, from 15:33
to 16:54, and each compared its figures with the record written by the clean
build::

    SIGNOFF PASS lsq_bank-a: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS lsq_top-a: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS lsq_bank-b: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS lsq_top-b: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Their figures equal the clean build's but for the mutants, which the
testbench's later cases raised to 100% and 90% in the partition and 93% and
90% in both tops. ``--release`` refuses ``--record``, so the record is
written by a run of its own, here the clean build. ``make handoff`` then
built the views of both revisions from the same build.

Not checked
-----------

The clean build's own-checks stage was stopped after its first failures and
run again at later commits on the same build, as described above, rather
than a second clean ``make signoff``. Revision b's clock skew (137.5 ps at
SS, against 83.2 ps in revision a) was not analysed.
