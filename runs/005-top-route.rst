Top routed to GDS
=================

Revision a of ``lsq_top`` was taken from detailed placement to GDS with the
routed partition's views (``make route-top final-top``). Five attempts
stopped before detailed routing. Each is listed with what stopped it and the
change that followed.

Clock tree stage stopped on a constraint gap
--------------------------------------------

Once the tree was built, the constraints were read again so that port
budgets count from the mean clock arrival. The check then stopped on::

    Warning: There are 48 unconstrained endpoints.
      apb_paddr[0] apb_paddr[1] apb_pwdata[1] ... ldi0_addr[0] ... sti1_addr[2]

These ports drive nothing (the byte offset of the addresses and the unused
APB bits). An input delay with a reference pin makes the timer list such a
port as an endpoint, though no path starts there. The stages after the tree
now leave out input ports without loads, count them, and stop on any other
gap. The constraints need no change for the flow, but the same list may come
up in sign-off's ``constrained`` check.

Partitions clocked 100 ps before the top's registers
----------------------------------------------------

Global routing ended without overflow, but setup repair added 12,600 cells
and the worst path still missed::

    693.2  clock network delay  u_issue.req_ld_addr[14]$_DFF_P_/CLK
    1488.6 ^ u_bank7/req_ld_addr[14] (lsq_bank)
    229.8  clock network delay  u_bank7/clk
    -114.9 slack (VIOLATED)

The tree builder balances a hardened block's clock pin against the latest
register inside it, the view's ``max_clock_tree_path`` (368 ps at SS), while
the port budgets of both levels count from the mean arrival (about 318 ps,
the middle of the view's minimum and maximum). The partitions' registers were
therefore about 100 ps earlier than the top's, which the broadcast paths lost.
The clock tree stage now puts delay cells (BUFx2) before each partition's
clock pin until its registers' mean lies within half a cell of the top's
mean: one or two cells a partition, leaving them within 15 ps.

A hold cell on a long wire
--------------------------

The next global route missed by 154 ps on the path from ``u_bank7``'s
``stv_handle[11]`` to the verdict registers. Hold repair at the clock tree
stage had put an HB1xp67 delay cell on it, whose output edge on the routed
wire was 290 ps and cost 148 ps. Hold repair at the top no longer uses the
delay cells.

Crosstalk buffering overflowed the spine
----------------------------------------

The following global route stopped::

    [WARNING GRT-9012] 6% of the die asks for more than detailed routing can fill, up to 256% near (441.2, 160.7) um.
    [ERROR GRT-0232] Routing congestion too high.

The design repair before it had inserted 17,562 buffers in 15,436 nets, of
which 9,549 the layout tool judged to need sharper edges against crosstalk
because they run into or over the partitions. No limit of the project asks
for this, and the buffers crowded the spine, the 11.88 um channel that all
5,552 partition pins face. With that buffering off (a setting of the tool,
kept with its invocation), the same database routed without overflow with
725 buffers and 21,620 cells, at -31.9 ps.

Port buffers and repair effort
------------------------------

Sign-off's partition run asked for a buffer at every port, so the clock tree
stage now runs ``buffer_ports``. With the tool also told to keep a buffer at
every port and block pin, the top fell to -117.9 ps, on a resolver path whose
launch clock read 720 ps against a capture of 604 ps. That setting was
dropped. Repairs now run at high effort, and the top's design repair keeps
slews 30% under their limits, which took the same start from -117.9 ps to
-48.7 ps in a trial.

With the final partition views, the first repair round at global route
reached -52.5 ps, just under the -50 ps from which detailed routing was then
allowed to start at the top. Global routing now repairs in rounds, each
timing the routes that the previous one changed: three at the top. With them
the top starts detailed routing from -30 ps, as the partition does.

=================================== ============ ============ ============
Figure at global route              Round 1      Round 2      Round 3
=================================== ============ ============ ============
setup slack, core_clk, SS           -52.5 ps     -20.8 ps     -18.6 ps
=================================== ============ ============ ============

Routed
------

With the second partition views, detailed routing ended with no violation at
-0.9 ps of setup by the flow's own extraction. The partition was then routed
once more (record 004), and the top was rebuilt from its third views. That
build met setup at global route after three rounds (-9.7, +6.3, +15.5 ps) and
routed clean. Sign-off's extraction of the routed top, read by the ECO stage
with both corners in one session, showed no miss, and the ECO only put a
buffer back in front of 18 input ports that a repair had joined to logic.

================================ ============== ==============
Figure                           Flow           Sign-off RC
================================ ============== ==============
setup slack, core_clk, SS        +39.3 ps       +40.8 ps
hold slack, FF                   +10.4 ps       +7.4 ps
insertion delay core_clk, SS     541 ps         544 ps
insertion delay apb_clk, SS      116 ps         117 ps
router violations                0
================================ ============== ==============

Sign-off
--------

The whole run (``signoff run signoff/lsq_top.toml -D rev=a -j 8 --record``,
40 minutes, most of it in DRC) passed routing, DRC (no marker beyond the
163,106 of the rules that stock blocks break), LVS, antenna, placement, grid,
power, clocks, electrical and setup. These items failed::

    fail hold/func/FF: -0.008125 ns (at least 0), sti0_data[30] to u_issue.store_data_q[30]$_DFF_P_/D; 39 of 8655 endpoints miss
    fail hold/func/TT: -0.004469 ns (at least 0), sti0_data[30] to u_issue.store_data_q[30]$_DFF_P_/D; 2 of 8655 endpoints miss
    fail unread_input: 48 unread inputs not listed under [[allow]] what = "unread_input": apb_paddr[0], apb_paddr[1], ...
    fail reset/core_rst_n: core_rst_n reaches u_csr.u_filter_skips.u_clock_gate.u_icg.ENA, which is no flip-flop, ... and 635 more
    fail drop/VDD: 2.1066 % (at most 1), 14.7 mV at u_bank7 (545.028, 217.085)
    fail drop/VSS: 2.0354 % (at most 1), 14.2 mV at u_bank7 (545.208, 217.085)
    fail lsq_bank: build/signoff/lsq_bank-a/report.json says FAIL

The hold misses are input port paths. Sign-off's timing of the routed
database before the ECO already showed them (-8.1 ps at FF), while the ECO
stage, reading the same SPEF with SS and FF in one session, saw +7.4 ps. The
port budgets count from a reference pin that ``at_mean_arrival`` picks as the
register nearest the mean at every loaded corner, so the flow's pin and
sign-off's pin of the FF session differ, and the flow read these paths about
15 ps better. The ECO stage now repairs hold to a margin of its own, 20 ps at
the top, at the endpoints under it only. The rebuilt top took 221 hold
buffers there and was judged by ``signoff run ... --only
slack,clocks,electrical,routing --out build/lsq_top/a/signoff-slack``, which
passed all four:

=============================== ============== ==============
Figure                          Whole run      After the fix
=============================== ============== ==============
setup slack, SS                 +38.0 ps       +39.2 ps
hold slack, FF                  -8.1 ps        +5.5 ps
hold slack, TT                  -4.5 ps        +14.3 ps
hold slack, SS                  +1.6 ps        +31.5 ps
clock skew                      82.5 ps        81.0 ps
port register skew, SS          54.0 ps        52.0 ps
largest clock pin slew, TT      29.5 ps        29.4 ps
wire length                     847,132 um     846,868 um
router violations               0              0
=============================== ============== ==============

While that was judged, the top's RTL changed (the counters' and the holding
register's clock-gate enables were taken off the asynchronously asserted
reset, which the crossing check had found), so the top was synthesized and
laid out again from the same partition views with the final flow. Global
route reached -2.9, -24.6 and -1.3 ps in its three rounds, detailed routing
ended with no violation, and the ECO stage found 107 hold endpoints under its
20 ps margin and 61 input ports to buffer again. It was judged by ``signoff run ... --only timing,routing --out
build/lsq_top/a/signoff-final``::

    fail setup/func/SS: -0.000665 ns (at least 0), ldi1_mask[3] to u_issue.load_mask_q[11]$_DFF_P_/D; 1 of 8678 endpoints miss
    fail port_skew/func/SS/core_clk: 0.065503 ns (at most 0.05555), u_rob.ret_handle_q[28]$_DFF_P_/CLK at 0.4994, mean 0.5649; 21 of 872 port registers over

Hold now reads +19.3 ps at FF, so the 20 ps margin overshoots on this build,
and two of its hold buffers sit on the 720 ps load port path that misses
setup by 0.7 ps. The ROB input registers in the north strip are clocked 66 ps
before the mean. Routing, parasitics, electrical, corners, constraints,
exceptions and the SDC passed. This build has had no whole run.

=============================== ============== ==============
Figure                          After the fix  Rebuilt top
=============================== ============== ==============
setup slack, SS                 +39.2 ps       -0.7 ps
hold slack, FF                  +5.5 ps        +19.3 ps
hold slack, TT                  +14.3 ps       +31.7 ps
clock skew                      81.0 ps        97.9 ps
port register skew, SS          52.0 ps        65.5 ps
largest clock pin slew, TT      29.4 ps        29.2 ps
wire length                     846,868 um     849,875 um
router violations               0              0
=============================== ============== ==============

Next: an ECO hold margin nearer the measured gap (about 12 ps) with setup
repaired again after hold, and a bound on the spread of the top's port
registers in the tree, or delay at the early north strip branch.

The other failures of the first whole run are not in the layout. The 48 unread inputs are the bits
that the RTL ignores, the reset check stops where ``core_rst_n`` reaches the
clock gates' enables, and the top's static drop of 2.1% over ``u_bank7``
exceeds its 1.0% share with the grid of the floorplan. The ``levels`` check
reads the partition's whole run, which fails only on the mutant score.

Not checked
-----------

Flat timing across both levels was not run. The merged mode of the flow,
which leaves ``scan_en`` free, times a path from ``scan_en`` (input delay on
``core_clk`` after the reference pin's 640 ps) to the APB unit's scan
enables against the 1,111 ps bound from ``core_clk`` to ``apb_clk``; it reads
-177 ps. Both sign-off modes hold ``scan_en`` constant, so the path does not
exist there, and the gate before detailed routing leaves out paths from
``scan_en`` and ``test_mode``.
