Layouts of the 950 MHz grade
============================

The grade's partition and top were laid out from the released function with
the 900 MHz flow and its revision b settings, in the working build, after
the first timing of record 017. Each layout below decided something. The
sign-off figures at the end are those of the working build's whole runs;
the release build's are in record 019.

Partition
---------

The partition's settings fix the die to the 900 MHz outline, 130.896 x
112.320 um, because the top is built from it. Synthesis at 1,052.6 ps gave
34,402 cells (34,309 at 900 MHz) and 6,703 um2 with scan flops counted, so
the partition starts at 51.9%.

The first layout carried a setup false path from ``bank_id``, which the top
ties. It reached +14.2 ps after the ECO and sign-off's timing passed at
+14.3 ps, but two checks failed:

::

    FAIL  crossings    2 of 4 items passed
            fail unlisted/func: 663 crossings with no [[crossing]] entry: bank_id[1] (asynchronous) to u_store_pipe.stv_handle[9] (core_clk)
    FAIL  constrained  18 of 19 items passed
            fail inputs: 3 inputs are cut in every mode (give an asynchronous one a set_max_delay): bank_id[0], bank_id[1], bank_id[2]

A static crossing entry mended the first. The second asks for a bound, and
the only bound that means anything on these pins is the budget. Timed at
616 ps without the exception, that layout missed by 220.4 ps, because its
repair had left the paths alone. The exception was dropped, and the next
layout repaired them like any other input: +14.4 ps at global route, +17.9
ps after detailed routing, +17.8 ps after the ECO on sign-off's extraction.

The same run failed ``power``, because the workload ran at the design
description's 1.111 ns and sign-off wants the signed-off period. The
grade's descriptions (``build/designs``, made by ``scripts/grade_design.py``
from the 900 MHz ones) now give the bench 1.0526 ns.

Top
---

The top is revision b's floorplan, with the grade's partition views and its
own synthesis of the released function (7,531 cells, ``count_freeze`` and
the request's second data bit among its registers). Its pins are revision
b's, and the DEF's pins were found equal to release 1.4's revision b.

======================================= ============ ============ ============ ============
Layout                                  Clock tree   Global route Detailed     ECO, sign-off
                                                                  route        extraction
======================================= ============ ============ ============ ============
1, partition with the false path        +1.7         -42.7        +9.9         +27.3
2, partition without it                 +32.1        -71.2        stopped
3, verdict outputs held west            +28.1        -138.3       stopped
4, detailed routing from -80 ps         +32.1        -71.2        -26.1        +33.2
======================================= ============ ============ ============ ============

Setup at SS in ps, by the flow's timer. Layout 1 was signed off for timing
alone (+26.6 ps setup, +8.2 ps hold, clock skew 71.2 ps), and its run of
``crossings`` showed that the qualified entry's ``u_apb.request_data$*``
matched nothing, because the released function makes the request's data a
two-bit bus. The entry names the bus.

Layout 2 stopped at global routing under the -40 ps from which the flow
starts detailed routing. Its worst paths were the verdict outputs::

    Startpoint: u_verdict.ldv_handle[0]$_SDFF_PP0_
    Endpoint: ldv0_handle[0] (output port clocked by core_clk)
                          625.5  625.5   clock network delay (propagated)
                          502.4 1555.0   clock network delay (propagated)
                                -71.2   slack (VIOLATED)

The verdict output registers sit in the spine, as in release 1.4. Global
routing over the congested spine read their branch 60 ps slower than the
placement's estimate (``clkbuf_11_14__f_core_clk`` 87.7 ps against 27.6
ps), and the register's clock 123 ps after the budgets' reference, all of it
lost on the 683 ps output budget. Layout 3 held the 100 verdict output
registers in the west column beside their pins by an inclusive region, as
the plan places them. The placer then kept the issue registers out of the
column too, and global routing fell to -138.3 ps (``u_issue`` to the
partitions, and the reset synchronizers). The region was dropped.

Layout 4 is layout 2 with detailed routing started from -80 ps. Detailed
routing gave back most of the clock's lateness, and the ECO on sign-off's
extraction reached +34.1 ps in its first round and +33.2 ps after its
third. Sign-off's timing read +32.8 ps
setup and +10.1 ps hold, with the verdict registers 27.5 ps after the mean
and the top's clock skew at 50.0 ps at SS. The rebuilt layout was byte for
byte the same.

Sign-off in the working build
-----------------------------

``signoff run signoff/lsq_bank_950.toml`` on the partition of layout 4:

::

    figures: ... power_mw=28.525 period_ns=1.0526 setup_slack_ns=0.021218 hold_slack_ns=0.010776 ...
    SIGNOFF PASS lsq_bank_950: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``signoff run signoff/lsq_top_950.toml`` on the top of layout 4, which
needs the partition's whole run (``levels``):

::

    figures: ... power_mw=243.84 ... setup_slack_ns=0.03279 hold_slack_ns=0.010081 ... clock_skew_ns=0.04996 port_skew_ns=0.027513 ...
    SIGNOFF PASS lsq_top_950: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The worst setup path is the store verdict output ``u_verdict.stv_handle[15]``
to ``stv0_handle[15]`` (+32.8 ps), the worst input ``ldi2_addr[30]`` to
``u_issue.load_addr_q[117]`` (+36.1 ps). The worst hold path is the input
``ldi0_mask[7]`` to ``u_issue.load_mask_q[7]`` (+10.1 ps at FF). In the
partition the worst setup path runs from ``bank_id[2]`` to
``u_input_select.load_upper[3]`` (+21.2 ps), and the worst hold path is a
scan path in the load entries (+10.8 ps). ``make own-checks-950``, ``make
handoff GRADE=950`` and ``make check-handoff GRADE=950`` passed on these
runs.

Not checked here
----------------

- The flow's own extraction after the ECO reads the top 60 ps worse than
  sign-off's (-27.6 against +32.8 ps), as it did for release 1.4's
  revision b. The ECO and sign-off read the same extraction.
- Layout 3's region was judged at global route only.
