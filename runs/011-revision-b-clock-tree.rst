Revision b's clock tree
=======================

Release 1.0's revision b read 137.5 ps of ``core_clk`` skew at SS against
83.2 ps in revision a, and its APB unit was clocked about 120 ps later. The
skew is the spread of the clock arrival over the top's own registers in func
mode. In revision b its late end was the 32 registers of ``u_csr.read_data``
behind ``u_csr.u_hold_clock_gate``, clocked 107 ps after the mean.

Cause
-----

Revision b's floorplan makes a fence over the west column below the spine
and put the APB unit's 419 registers into its group. The scan swap then
replaces every DFFHQN by a new SDFH instance of the same name, which joins no
group, so only the 10 clock gates of ``u_csr`` and the four flops of the APB
side's reset synchronizers stayed in it (``3_scan_swap.def``)::

    GROUPS 1 ;
        - apb_unit u_csr.u_violations.u_clock_gate.u_icg ... u_apb_reset_sync.stage1_q$_DFF_PN0_ + REGION apb_unit ;

The fence still kept every other cell out of the column, and the 405
registers settled in the channel between ``u_bank0`` and ``u_bank1``. It also
stayed in place while the clock trees were built. The ``apb_clk`` pin lies
in the fenced column, so legalization moved the root buffer of ``apb_clk``
112 um north to the spine, and the tree took six levels in place of four.
``u_csr.u_hold_clock_gate`` lies in the fence as well, and the root of its
gated tree was moved out to the spine and drove a 201 um wire back into the
channel. The builder's settings and the port positions play no part.

Fix
---

The clock tree stage now removes every fence before it builds the trees,
because placement is done by then. The scan swap keeps a replaced flop in
its predecessor's group, and revision b's fence lists its members by name:
the clock gates and the reset synchronizer flops that were its members when
revision b closed. The unit's registers stay out, because each layout that
held them in the column missed timing by far at global route. The trials ran
stages 1 to 8 of revision b, the first in the build with the flow as it then
stood and the others with four threads each on copies of the flow:

================================================ ==========================
Revision b, change                               setup at global route (ps)
================================================ ==========================
release 1.0                                      -4.5
fence holds the 419 registers (scan swap fixed)  -245.7
fence holds the 49 ``apb_clk`` registers         -184.9
fence holds the registers of both crossings      -258.7
no fence                                         -156.3
fence with no member                             -68.1
fence lifted before the tree, placement as 1.0   -33.2
================================================ ==========================

Holding the CSR counters in the column puts them about 500 um from the east
partitions whose events they count, and with no fence the top's logic fills
the column and lengthens the broadcast to the far partitions. The repair
rounds at global route swing by 30 to 50 ps from one round to the next in
every trial, so only the large differences are meaningful. The last change
keeps placement byte for byte as in release 1.0, and detailed routing took it
from -33.2 to -3.8 ps. Detailed routing only starts from -40 ps now, in
place of -30, as it has gained 29 to 52 ps over global route in revision b.

Results
-------

The tables come from ``scripts/clock_latency.py`` on the sign-off runs, from
sign-off's own register arrivals and a timer session on its files for the
partition pins. Before is the clean build of record 009, after is
``signoff run signoff/lsq_top.toml -D rev=b`` on the new layout (GDS
``79966617...``). Revision a's layout did not change.

============================================ ========== ========== ==========
``core_clk`` at SS, min / mean / max (ps)    a          b before   b after
============================================ ========== ========== ==========
``u_csr.read_data`` (32)                     567 / 568  666 / 667  580 / 581
other ``u_csr`` (328)                        550 / 595  538 / 584  569 / 595
``u_issue`` (923)                            550 / 594  546 / 581  566 / 592
``u_forward`` (438)                          573 / 627  539 / 563  567 / 592
``u_rob``, ``u_resolver``, ``u_verdict``     550 / 633  530 / 585  541 / 595
all 2,180 registers, mean                    585.7      560.2      580.7
spread (sign-off's clock skew)               83.2       137.5      54.2
partition clock pins                         285 / 302  275 / 300  261 / 271
============================================ ========== ========== ==========

============================================ ========== ========== ==========
Figure                                       a          b before   b after
============================================ ========== ========== ==========
``apb_clk`` registers at SS, mean            140.5      261.6      202.6
``apb_clk`` registers at FF, mean            88.5       155.1      132.9
``core_clk`` registers at FF, mean           365.1      352.0      371.2
``core_clk`` spread at FF                    56.8       84.1       37.6
partition clock pins at FF                   184 / 198  177 / 193  168 / 179
setup at SS (sign-off)                       +14.3 ps   +59.8 ps   +6.1 ps
hold at FF (sign-off)                        +1.7 ps    +2.4 ps    +9.3 ps
============================================ ========== ========== ==========

The APB registers still sit in the channel between the south partitions, so
``apb_clk`` arrives about 60 ps later than in revision a. That clock only
serves the APB port at 10 ns with 4 ns budgets, and the crossings ignore
clock latency. The worst setup path is the same input path in both
layouts, ``ldi2_tag[0]`` into ``u_issue.load_tag_q[20]``, which fell from
+59.8 to +6.1 ps. Its register sits at the mean arrival, as before, but the
hold repair of the new layout put two more delay buffers on the input, and
hold at FF rose from +2.4 to +9.3 ps.
