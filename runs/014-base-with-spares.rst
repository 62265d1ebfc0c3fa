A base for changes in metal: spare cells, the revision byte and shared timing (base of release 1.3)
===================================================================================================

Release 1.2 held no spare cell at either level, and synthesis folded the
``ID`` register's value into logic, so no function could change once the
base layers were fixed. This record builds a base that can take such a
change: spare groups over every standard-cell region, a revision byte
that a metal change can set, and a layout flow whose port timing agrees
with sign-off's, because a metal-only change has no sizing or threshold
swap to fall back on. The base's RTL functions as release 1.2's, and its
testbench files are release 1.2's. The base is commit 1952947. It is not a
release; record 015 makes the change of release 1.3 on it.

Port timing in the flow and at sign-off
---------------------------------------

The top's ECO read its constraints before the extraction, so the port
budgets' reference pin (the register nearest the mean clock arrival) was
chosen on unextracted arrivals. In revision b of release 1.2 that pin,
``u_forward.fwd_data[31]``, lay 17 ps ahead of the extracted mean at SS,
where sign-off chose ``u_issue.req_st_data[124]``::

    flow:      510.91 ^ u_forward.fwd_data[31]$_SDFF_PP0_/CLK     720.00  input external delay  slack 30.67
    sign-off:  530.09 ^ u_issue.req_st_data[124]$_DFF_P_/CLK      720.00  input external delay  slack 11.13

So the flow read the west inputs about 20 ps better than sign-off. This
was not a common-path credit: both timers show none on these paths. The
outputs differed for a second reason. Sign-off takes an output budget's
reference pin at its late arrival for setup and its early arrival for hold,
with no credit, while the flow's timer takes the pin as a capturing clock
pin (early for setup, late for hold, with credit), which read the verdict
outputs 12 to 25 ps worse than sign-off.

The ECO now reads the extraction first, and sets each output budget as a
number from the reference pin's late arrival at SS and early arrival at FF
(``flow/eco.tcl``). The constraints are unchanged, and sign-off's slack of
revision b's release layout was the same to the last digit at every
endpoint of its six mode and corner runs before and after. On the release 1.2 layouts, the 20 worst port
paths of each top as the ECO reads them (both corners in one session):

====================== ============================== ==============================
Flow less sign-off     before                         after
====================== ============================== ==============================
revision a, SS setup   -40.6 to +0.7 ps (outputs -25) -0.9 to +1.0 ps
revision a, FF hold    -2.4 to -2.3 ps                -0.1 to 0.0 ps
revision b, SS setup   +19.5 to +19.6 ps              +0.1 to +0.3 ps
revision b, FF hold    -8.2 to -8.1 ps                +0.5 ps
====================== ============================== ==============================

Timed at SS alone, revision a's outputs read 3.6 to 3.8 ps better than
sign-off, because the two timers' arrivals differ by 0.1 to 0.4 ps and so
they pick different registers at the mean, whose spreads from early to late
arrival differ by 7.6 ps. Over every port endpoint, no path read more than
4.1 ps better, and no register path more than 0.5 ps better. The ECO's setup
margin is therefore 5 ps (30 ps before), and each corner's margin still
grows by the reference pin's distance from that corner's mean.

Spare groups
------------

A group holds two each of NAND2x1, NOR2x1 and INVx1, and one each of
AND2x2, OR2x2, XOR2x1, AO22x1, AOI22x1, BUFx2 and SDFHx1 (the flop of the
reset registers), all RVT, with two TIELOx1 that tie every input. The kit
has no multiplexer cell, so AO22x1 with one of the group's inverters on
the select stands in for it. ``flow/spares.tcl`` puts the groups on a
lattice of diamonds of 21 um radius after the first legal placement of the
detailed placement stage, drops points on macros, halos and blockages,
adds groups where the lattice leaves rows uncovered (channels, spine,
columns and strips at the top), and places each cell in the free sites
nearest its group's point, so that nothing else moves. The cells are FIRM
and dont_touch, and the repair stages, the tree and the ECO rounds leave
them as they are (the threshold swap skips dont_touch cells, and the final
stage fails if a spare has lost dont_touch).

``scripts/check_spares.py`` (``make check-spares``) measures, for every
standard cell of a level, the largest distance to any cell of its nearest
complete group, and fails above 25 um or on an incomplete group
(``make fault-spares`` shows it failing on a group without its XOR2).

============================= ========== ========== ==========
Base layouts                  Partition  Top a      Top b
============================= ========== ========== ==========
groups                        25         167        126
spare cells                   375        2,505      1,890
area                          39.7 um2   265.4 um2  200.2 um2
leakage, TT (Liberty)         41.9 nW    280.1 nW   211.3 nW
wire of their tie nets        248 um     1,330 um   1,015 um
largest distance to a group   22.44 um   22.84 um   22.41 um
============================= ========== ========== ==========

The spare flops' clocks are tied low, so they sit off the clock tree and
draw no clock power. On the tree, each SDFHx1 clock pin (0.48 fF, about
0.6 fJ of internal energy a cycle) would cost about 1 uW at 900 MHz with
its share of leaf wire, or about 0.2 mW for the 200 flops of the eight
partitions and 0.17 mW for the top's 167, with more tree buffers. A change
that uses a spare flop must then join its clock pin to a leaf net of the
right clock, which adds one sink to that leaf; record 015 does this twice.

The revision byte
-----------------

``ID`` bits 7:0 now come from ``rtl/lsq_revision.sv``: each bit has a
TIEHIx1 and a TIELOx1 cell, and only the one that the parameter names
drives the bit. Synthesis keeps every tie cell that the RTL instantiates
(dont_touch), and the floorplan keeps the 16 cells dont_touch through the
layout, so the read logic serves either value. The base reads 0x4C53_0100.

Sign-off of the base
--------------------

The base layouts were built from commit 1952947 with the build/ of the
working tree, and ``make signoff-runs`` (``signoff run signoff/NAME.toml
-D rev=REV --record`` for each level, the configurations that commit holds)
gave SIGNOFF PASS for ``lsq_bank-a``, ``lsq_bank-b``, ``lsq_top-a`` and
``lsq_top-b`` (07:22 to 08:27). ``make check-slvt`` and ``make
check-spares`` passed on the same layouts for both revisions. The layouts'
hashes are kept in ``eco/base.sha256`` (``make base-hashes``), and the clean
build of record 015 rebuilt all six files byte for byte.

.. list-table::
   :header-rows: 1

   * - Sign-off, SS setup, FF hold
     - Partition, 1.2
     - Partition, base
     - Top a, 1.2
     - Top a, base
     - Top b, 1.2
     - Top b, base
   * - setup slack
     - +38.4 ps
     - +20.1 ps
     - +55.5 ps
     - +48.0 ps
     - +10.3 ps
     - +74.0 ps
   * - hold slack
     - +11.4 ps
     - +12.1 ps
     - +4.3 ps
     - +4.4 ps
     - +12.8 ps
     - +7.1 ps
   * - port register skew, func SS
     - 7.2 ps
     - 8.3 ps
     - 20.1 ps
     - 42.9 ps
     - 41.5 ps
     - 23.9 ps
   * - clock skew, SS
     - 22.7 ps
     - 22.9 ps
     - 77.8 ps
     - 97.3 ps
     - 65.5 ps
     - 38.8 ps
   * - placed cells
     - 40,819
     - 40,841
     - 18,852
     - 21,902
     - 21,919
     - 21,572
   * - cell area (um2)
     - 7,290.5
     - 7,341.7
     - 2,414.7
     - 2,786.2
     - 2,807.9
     - 2,711.7
   * - wire (um)
     - 335,994
     - 342,637
     - 857,771
     - 848,961
     - 863,591
     - 888,866
   * - power, TT, workload
     - 26.7 mW
     - 26.6 mW
     - 227.5 mW
     - 227.4 mW
     - 229.1 mW
     - 227.2 mW
   * - static drop, VDD
     - 0.46%
     - 0.46%
     - 0.61%
     - 0.61%
     - 0.61%
     - 0.73%
   * - SLVT share (own)
     - 0.8%
     - 1.0%
     - 33.9%
     - 27.9%
     - 32.9%
     - 26.4%

Revision a's block holds 348,630 placed cells (limit 356,000), revision
b's 348,300. The partition holds 40,841 cells (limit 42,000) and draws
26.6 mW (limit 30.6 mW). The partition grew by 22 cells: 375 spares, and 353 fewer cells of
repair and tree than in release 1.2.

Why figures moved
-----------------

Both builds were compared stage by stage and path by path, with sign-off's
reports of the base and the flow's reports and databases of release 1.2.

- Partition setup, +38.4 to +20.1 ps. Both builds have the same netlist
  and the same slack through scan stitching (+27.9 ps), and part at
  detailed placement, where the spares go in. The worst path is now
  ``bank_id[1]`` to ``u_input_select.store_mask[6]``. Its decode was
  rebuilt before routing with a further buffer and a BUFx3 at fanout 15,
  which reaches ``_38444_`` 19 ps later (223.5 against 204.5 ps), and the
  partition's mean clock insertion rose from 289.9 to 306.9 ps, which
  sign-off's 5% derate turns into a wider gap between the capture register
  and the budgets' reference register. The same endpoint held +45.5 ps in
  release 1.2. A spare group lies 12 um from the capture register, but which
  group caused the rebuilt decode was not found.
- Partition port register skew, 7.2 to 8.3 ps in func mode (12.4 ps in
  shift mode, where every scan flop is a port register). The tree's spread
  is the same (22.7 and 22.9 ps). The mean lies elsewhere in it, for a
  reason not found.
- Top a setup, +55.5 to +48.0 ps. The worst path is now ``ldi0_addr[37]``
  to ``u_issue.load_addr_q[34]``. It carries four hold buffers (153 ps)
  inserted at the clock tree and global route stages, where release 1.2 had
  two (85 ps) and +104 ps. At +48 ps it lay above both the old and the new
  ECO margin, so the margin did not cause it.
- Top a port register skew, 20.1 to 42.9 ps, and clock skew, 77.8 to
  97.3 ps. The resolver's registers clock late: ``u_resolver.viol_tag[7]``
  was placed in the spine at (425, 157) instead of the north strip at (509,
  274), and its clock passes 13 tree levels instead of 11 (arrival 576.8
  against a mean of 530.0 ps). The placement parts from release 1.2's
  already at global placement, before any spare exists, so the cause is
  the change of netlist and floorplan (the 16 tie cells of the revision
  byte). The ECO can delay early port registers but not late ones.
- Top b setup, +10.3 to +74.0 ps, port register skew 41.5 to 23.9 ps and
  clock skew 65.5 to 38.8 ps. The layout reached the ECO with no setup miss
  at its 5.6 ps margin (104 in release 1.2 at 30.1 ps) and with its port
  registers from -22.9 to +8.5 ps of the mean (-24.6 to +32.7 ps), so the
  ECO added no hold buffers that cost setup and trimmed none. The paths
  themselves were not traced.
- Top b hold, +12.8 to +7.1 ps, now on ``ldi0_tag[6]`` to
  ``u_issue.load_tag_q[6]`` at FF. The ECO found no hold miss under its
  margin and changed nothing there. Not traced further.
- Static drop of top b, 0.61% to 0.73% of VDD, within its 1.0% share, at
  repair buffers in the spine. Not traced.

The comparison of the flow's port timing with sign-off's was repeated on
the base layouts, each top's final database timed as the ECO reads it with
sign-off's SPEF (flow less sign-off):

====================== ================= ====================== ====================
Base layouts           20 worst ports    every core_clk port    register endpoints
====================== ================= ====================== ====================
revision a, SS setup   +0.1 to +0.2 ps   -4.6 to +0.3 ps        -17.8 to +0.5 ps
revision a, FF hold    +0.1 to +0.2 ps   -0.3 to +0.3 ps        -11.9 to +0.3 ps
revision b, SS setup   -0.2 to +0.2 ps   -5.6 to +0.4 ps        -24.8 to +0.6 ps
revision b, FF hold    -0.5 to -0.4 ps   -0.6 to +0.7 ps        -12.4 to +0.9 ps
====================== ================= ====================== ====================

The ports that differ by more than 1 ps are APB inputs with about 5 ns of
slack. Register paths from the partitions' pins read up to 25 ps worse in
the flow than at sign-off, as on release 1.2, so the flow is pessimistic
there; the cause was not found. The largest optimistic register figure is
+0.9 ps, a little above the 0.5 ps that the flow's setting quotes from
release 1.2's layouts, and below the 5 ps margin.

The margin of the partition's setup over the +20 ps target is 0.1 ps.
