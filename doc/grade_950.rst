Grade 950
=========

The 950 MHz grade runs ``core_clk`` at 1,052.6 ps, DDR5-7600's transfer rate
over eight, with the memory controllers still ratio-locked. Its function is
the 900 MHz design's: the same RTL, testbench and cycle latencies. A new
layout needs new masks, so the grade ships on the next stepping, in
revision b's outline and with revision b's pins, the data TLB south of it.
Both grades build from one checkout.

The grade has two levels, ``lsq_bank_950`` (one partition layout, placed
eight times) and ``lsq_top_950``, with the constraints
``constraints/lsq_bank_950.sdc`` and ``lsq_top_950.sdc``, the settings
``flow/lsq_bank_950.cfg.tcl`` and ``lsq_top_950.cfg.tcl`` (the 900 MHz
settings and the grade's changes) and the sign-off configurations
``signoff/lsq_bank_950.toml`` and ``lsq_top_950.toml``. ``make ... GRADE=950``
builds them in ``build/lsq_bank_950/a`` and ``build/lsq_top_950/b``.

Clock and budgets
-----------------

``core_clk`` keeps 30 ps of setup and 8 ps of hold uncertainty, so these take
a larger share of the shorter cycle. ``apb_clk`` stays at 100 MHz, and shift
mode at 10 ns. A register-to-register path loses 58.4 ps.

Every ``core_clk`` budget keeps its share of the period, because the core's
other units close at the same grade: the 900 MHz delay outside the block
times 1.0526/1.111, rounded up to the picosecond.

=============================== ========== ========== =========== =========== ======
Port group                      Outside,   Outside,   Inside,     Inside,     Loss
                                900 (ps)   950 (ps)   900 (ps)    950 (ps)    (ps)
=============================== ========== ========== =========== =========== ======
``ldi`` input                   720        683        391         370         21
``ldv``, ``stv`` output         720        683        391         370         21
``sti`` input                   500        474        611         579         32
``fwd`` output                  555        526        556         527         29
``rob_*`` input                 445        422        666         631         35
``viol`` output                 610        578        501         475         26
=============================== ========== ========== =========== =========== ======

The partition's own budgets follow the same rule. The top's broadcast takes
616 ps of the partition's input cycle (650 ps at 900 MHz) and its merge
664 ps of the output cycle (700 ps), which leaves the bank 437 and 389 ps
(461 and 411 ps).

The partition's ``bank_id`` pins are tied by the top to each copy's bank
number, so they never switch in mission mode, but they keep the partition's
input budget like every other pin. At 900 MHz they carried the partition's
worst path (+20.1 ps against 650 ps), and release 1.4's partition misses
the grade's 616 ps on three of them by up to 4.3 ps (record 017), which the
grade's layout repairs like any other path. A setup false path was tried
first. Sign-off then took the pins as asynchronous inputs without a bound,
and a bound tight enough to mean anything is the budget itself.
``make check-bank-ids`` holds the grade top's netlist to the ties that the
partition's bank number relies on, and fails on a netlist with two copies'
numbers swapped.

First timing
------------

Release 1.4's partition and revision b were timed with the grade's
constraints before any layout of the grade (record 017). No endpoint of
either level failed in either mode. The closest classes were the
partition's register-to-register paths (+1.7 ps), its register file stages
(+1.8 ps, an estimate on typical-only views) and the top's resolver
(+0.2 ps, on a capture clock about 270 ps later than its launch). Every
full-cycle class lost 58.4 ps and every port group its loss above, so the
grade's layouts start from the released floorplan and settings and need no
change of RTL.

Floorplan
---------

The grade takes revision b's outline, 646.272 x 259.200 um, with the die from
y = 34.56 um to 293.76 um in revision a's coordinates. Its north, east and west
pins stand at revision a's coordinates and its south pins at revision b's, in
the same order, so ``make check-kept-edges`` finds the grade's kept edges
equal to revision a's. The columns, spine, channels and north strip are
revision b's, and so are the APB unit's fence in the west column and the
resolver's output registers in the north strip.

The partition keeps the 900 MHz partition's outline, 130.896 x 112.320 um,
because the top's outline is built from it. Its settings fix the die to that
outline in place of deriving it from the netlist, and the floorplan stops
if the start utilization exceeds 56%. The grade's synthesis gives 6,734.1 um2
of cells against 6,735.5 at 900 MHz, so the partition starts at 52.1%.

Against revision b, the grade changes nothing in the floorplan. The spare
groups of both levels are placed as at 900 MHz.

Threshold voltage
-----------------

Both levels keep the 900 MHz plan. Synthesis maps RVT first, and the flow's
repair takes LVT and SLVT cells only where a path needs them, with the ECO
keeping each level under 34% SLVT. The partition's full-cycle paths had
+60 ps at 900 MHz, so the grade's partition needs little more SLVT than the
900 MHz one (1%). The top's long wires across the partitions and its port
paths take most of its SLVT cells, as at 900 MHz.

Results
-------

The results of the grade stand in the README beside the 900 MHz figures,
with the run that gave them.
