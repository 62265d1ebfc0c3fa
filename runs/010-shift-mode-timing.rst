Scan enable and resets timed in shift mode
==========================================

Release 1.0's shift mode held ``scan_en`` at 1 by case analysis, and func
mode holds it at 0, so no sign-off mode timed the change of ``scan_en``
between shift and capture. The path from the pin to the scan enables of the
top's 2,223 scan flops, 10 clock gates and eight partitions, and inside each
partition to 10,584 scan flops and 272 clock gates, was timed only by the
layout flow's merged mode. Shift mode also removed the hold check of both
reset pins with ``set_false_path -hold``, although the tester drives them on
their clocks there and ``test_mode`` passes them through the bypass.

Constraints
-----------

Shift mode now leaves ``scan_en`` free at both levels. At the top it keeps
the input delays of 200 ps on each clock, counted from the mean register
arrival like every port budget, and each reset pin gets the same budget on
its own clock, with no exception. Func mode is unchanged, and so is the
layout flow's merged mode, so no layout changed.

Three forms were run before the last. The merged mode's false paths on the
``scan_en`` delay of the other clock failed sign-off's check of constrained
crossings::

    fail crossings/shift: core_clk to apb_clk: no bound on the paths to u_apb.busy_q$_DFF_P_/SE, ...

Left to the crossing bound of 1,111 ps, the same paths missed by up to 390
ps, because the bound counts from the reference register's clock arrival
(597 ps at SS) and the input delay, and ``core_rst_n`` under its
``core_clk`` delay missed the same bound into ``u_core_reset_apb_sync`` by 82
ps::

    fail recovery/shift/SS: -0.082387 ns (at least 0), core_rst_n to u_core_reset_apb_sync.stage2_q$_DFF_PN0_/RESETN
    fail setup/shift/SS: -0.39013 ns (at least 0), scan_en to u_apb.pready_q$_DFF_P_/SE

The delay on the other clock need only settle within one shift period, so
these paths are bounded by ``set_max_delay -ignore_clock_latency`` of the
mode's period (10 ns), from ``core_clk`` and from ``apb_clk`` through
``scan_en`` and from ``core_rst_n`` to ``apb_clk``. A bound from
``apb_rst_n`` to ``core_clk`` matched no path and was dropped. The
specification's exception table gives every exception and its endpoints.

Results
-------

``signoff run signoff/lsq_top.toml -D rev=REV --only timing`` and the same
for ``lsq_bank`` on release 1.0's layouts, after the change, against the
clean build's whole runs of record 009. Slack is each endpoint's worst,
from ``timing/shift/CORNER/sta.tsv``, taken over the endpoints whose worst
path starts at the pin. The last column is the whole run of revision b's
rebuilt layout (record 011).

======================================= ========== ========== ========== ==========
Shift mode                              lsq_bank   lsq_top-a  lsq_top-b  lsq_top-b,
                                                                         rebuilt
======================================= ========== ========== ========== ==========
``scan_en`` endpoints, before           0          0          0          0
``scan_en`` endpoints, after            10,856     2,241      2,241      2,241
``scan_en`` setup at SS, after          +8,925 ps  +8,747 ps  +8,499 ps  +8,527 ps
``scan_en`` hold at FF, after           +20.4 ps   +36.2 ps   +73.0 ps   +45.3 ps
``core_rst_n`` removal at FF, after                +140.1 ps  +76.8 ps   +90.0 ps
``apb_rst_n`` removal at FF, after                 +50.1 ps   +17.8 ps   +0.3 ps
worst setup at SS, before and after     +8,925 ps  +498.1 ps  +237.2 ps  +436.4 ps
worst hold at FF, before and after      +7.9 ps    +1.7 ps    +2.4 ps    +9.3 ps
timed endpoints, both modes, before     43,868     18,230     18,230
timed endpoints, both modes, after      54,724     20,471     20,471     20,471
exceptions, before and after            2 and 1    12 and 14  12 and 14  14
excepted endpoints, before and after    0 and 0    1,716 and  1,716 and  7,051
                                                   7,051      7,051
======================================= ========== ========== ========== ==========

Before the change the resets had no removal check in shift mode, and their
recovery was bounded by the period alone. Both resets clear two
synchronizer flops each asynchronously, and through the bypass
``core_rst_n`` reaches 641 and ``apb_rst_n`` 23 registers that they clear
synchronously, whose setup and hold are now timed like any input. Every
check of both modes passed, and no worst figure of either mode moved on
release 1.0's layouts, so the margins of release 1.0 stand.

The removal of ``apb_rst_n`` at ``u_apb_reset_sync.stage2_q`` holds only
+0.3 ps at FF in the rebuilt revision b. The synchronizer's flops are on a
leaf of ``apb_clk`` 18 ps later than the reference register, and the pin
reaches them through two buffers in 49 ps. The layout flow's merged mode
keeps the mission mode's bound and false hold on the reset pins, so no
repair sees this check; it is left as it is and listed in the README.

In shift mode every scan flop is a port register through ``scan_en``, so
sign-off's port register skew of shift mode now spans all of the top's
registers (2,180 against 872 in func mode) under shift mode's bound of
500 ps. Its largest figure, 39.6 ps in the rebuilt revision b, comes from
shift mode. The func mode's figure, which the specification bounds at 55.6
ps, is 22.8 ps there.

The hand-off constraints of shift mode are written from the same
constraints and now carry these input delays and bounds.
