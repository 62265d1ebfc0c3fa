CTRL.count_freeze and the revision byte, in metal on the base (release 1.3)
===========================================================================

Release 1.3 adds ``CTRL.count_freeze`` and sets the ``ID`` revision byte
to 0x01 (Interface, Registers and Counting). The change was made as a
metal-only change on the routed base of record 014: spare cells and the
revision byte's tie cells are joined to nets, and only those nets are
routed again. The partition takes no change.

RTL, model and testbench
------------------------

The base's RTL and testbench stay in ``rtl/`` and ``tb/``, so that make
rebuilds the base. ``eco/count_freeze.patch`` holds the change to both, and
``make eco-src`` applies it to a copy under ``build/eco/src``:

- ``lsq_top_apb``: ``request_data`` takes ``apb_pwdata[1:0]``, and the
  revision byte's parameter is 0x01.
- ``lsq_top_csr``: ``ctrl_count_freeze_q`` is written and reset exactly as
  ``ctrl_filter_disable_q``, and ``CTRL`` reads both bits.
- ``lsq_top_counter``: the gate enable is ``((|increment) || reset_q) &&
  !freeze``. The RTL was written in this form because it needs one AND
  for each counter's existing gate enable and no change of any counter's
  data path.

The reference model counts each event in its count cycle and drops those
whose count cycle is frozen. Four cases were added to the top's testbench
(``revision``, ``ctrl_bits``, ``freeze_reset`` and ``count_freeze``). They
run after the filter test in its run, because sign-off takes at most
twelve runs, and every existing test keeps its stimulus and checks. The
expected ``ID`` moved into the model, and the counter-read window of the
register monitor now starts one cycle before the setup cycle (ten before),
because the model now knows each count's cycle.

The new bench on the base's RTL (``signoff run ... --only design,bench``)
failed 7 of its 12 runs, as it must::

    ERROR at 4908.700 ns: revision: ID read 0x4c530100, expected 0x4C530101
    ERROR at 5118.700 ns: ctrl_bits: CTRL read 0x00000000 after a write of 0x00000002, expected 0x00000002
    ERROR at 6468.700 ns: freeze_reset: LOADS_ACCEPTED read 727, then 942 while frozen
    BENCH FAIL (21 errors)

On the changed RTL: bench 16 of 16 items, coverage 100% of lines and
branches, mutants 93.3% (28 of 30) and control 90% (18 of 20). Mutant 92,
drawn in the freeze register's write condition, is caught by ``random``
seed 2. The survivors are those of the release 1.2 list, renumbered.

The change in metal
-------------------

``flow/metal.tcl`` reads the base top's final database, applies the edit
list ``eco/count_freeze.tcl``, destroys the wires of the touched nets,
routes them again (incremental global route, then detailed route), and
stops if any cell of the base was added, removed, moved or resized. Cells
of the base are named as synthesis named them, and each is checked for the
kind that its edit needs. Every spare is taken from the nearest group.

====================================== ==================================================
Function                               Spare cells (a and b alike)
====================================== ==================================================
``request_data[1]``, APB side          flop, AO22 as the multiplexer (hold, load), inverter
``apb_pwdata[1]`` input buffer         buffer beside the pin
``count_freeze``, core side            flop, AO22, NOR2 with the core reset
nine counter gate enables              nine AND2, a buffer beside the flop and three among the gates
``CTRL`` read bit 1                    AND2, two NAND2, NOR2, inverter, NAND2 into ``read_data[1]``
``ID`` bit 0                           none: its loads move from the low tie cell to the high one
====================================== ==================================================

Each revision uses 26 spare cells from 11 groups. A first form drove the
nine gates from the freeze flop's output alone, and sign-off's electrical
check read 455 ps of slew against 320 ps on that net, so the buffers were
added. The router then re-routed 36 nets that the edits touched and moved
others beside them (sign-off's ``nets_rerouted``: 58 in revision a).

The new registers:

- ``request_data[1]`` is spare flop ``spare_56_flop_0`` (a) or
  ``spare_68_flop_0`` (b), clocked from ``request_data[0]``'s leaf net of
  ``apb_clk``. Like bit 0 it has no reset.
- ``count_freeze`` is ``spare_3_flop_0`` (a) or ``spare_7_flop_0`` (b),
  clocked from ``ctrl_filter_disable_q``'s leaf net of ``core_clk`` and
  cleared through a NOR2 with the same reset net.
- Both flops keep their scan inputs tied low and are on no scan chain, so
  scan tests neither. They are listed as untested by scan.

Sign-off's crossings check takes ``request_data[1]`` into the qualified
crossing of the register handshake by the pattern ``spare_*_flop_0``,
which also names the unused spare flops. Those have their clocks tied and
so start no crossing, but a later change that used one would be taken
into that entry without a look.

Timing of the new paths
-----------------------

Sign-off's slack at each endpoint that the change made or joined (func
mode, setup at SS and hold at FF, from its per-endpoint tables):

================================================ ============ ============ ============ ============
Endpoint                                         a setup      a hold       b setup      b hold
================================================ ============ ============ ============ ============
``count_freeze`` flop, D                         +324.0 ps    +50.8 ps     +486.1 ps    +64.7 ps
nine counter gates, ENA (worst)                  +414.2 ps    +123.0 ps    +428.7 ps    +129.5 ps
``read_data[1]``, D                              +454.2 ps    +53.7 ps     +380.8 ps    +83.5 ps
``request_data[1]`` flop, D (``apb_clk``)        +5,362.6 ps  +31.9 ps     +4,950.8 ps  +45.3 ps
================================================ ============ ============ ============ ============

The worst setup path of each top is the base's, and every port path moved
by the same small amount (revision a, SS setup: ``ldi0_addr[37]`` to
``u_issue.load_addr_q[34]``, +47.96 ps in the base and +47.89 ps with the
change; revision b, FF hold: ``ldi0_tag[6]`` to ``u_issue.load_tag_q[6]``,
+7.13 and +6.16 ps). The port budgets count from the register nearest the
mean clock arrival at the port registers. The new clock sinks and the
re-routed wires moved that mean by 0.07 ps (a, SS) and 0.05 ps (b, FF), and
sign-off took another register as the reference
(``u_issue.req_st_data[49]`` for ``store_data_q[46]`` in a,
``u_issue.req_st_data[87]`` for ``load_mask_q[4]`` in b), whose spread from
early to late arrival differs by that much. No path got slower. In
revision b the freeze flop joins a leaf net that also clocks port registers
(``u_issue.store_data_q[68]`` among them), and a clock pin elsewhere would
move the mean by another amount. A metal change aimed at the choice of a
reference register would not recover timing on a path, so none was made.
Revision a's setup stays 0.07 ps under the base's, and revision b's setup
rose by 0.07 ps.

Clean build and sign-off
------------------------

``make signoff`` ran on a fresh clone of commit 835c8e4 with an empty
``build/`` and the locked limits beside it (08:43 to 10:09). It synthesized
and laid out the base, and ``make base-check`` found all six base files
(the partition's and both tops' final DEF and GDS) byte for byte as
``eco/base.sha256`` records them from record 014's build::

    same build/lsq_bank/a/final/lsq_bank.gds
    same build/lsq_top/a/final/lsq_top.gds
    same build/lsq_top/b/final/lsq_top.gds
    PASS base-check: 6 files byte for byte as the base

It then synthesized the changed RTL, made the change in metal on each top,
and signed off the changed design::

    SIGNOFF PASS lsq_bank-a: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS lsq_top-a: 30 passed; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS lsq_bank-b: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS lsq_top-b: 30 passed; not applicable: antenna, rebuilt, faults, record

At both tops, ``frozen`` passed its four items (base layers, pins, pin
order, outline: 0 changes, with 0 cells added, removed, resized or moved,
and 66 nets routed again in revision a, 80 in b), ``equiv`` compared the
layout with the resynthesized changed RTL, and ``rtl`` with the changed RTL.
The partition takes no change, and its final layout is the base's, so it
has no ``[frozen]`` table: sign-off refuses a start that is the final
layout itself (a first clean build, at commit 8bd38d7, stopped there with
``error run: frozen.start is the final layout itself``). The base check
above shows its DEF and GDS byte for byte as the base's. ``make own-checks``
then passed every check, the kept edges and pin order included.

============================== ============= ============= =============
Figure (sign-off)              lsq_bank-a/b  lsq_top-a     lsq_top-b
============================== ============= ============= =============
setup slack, SS                +20.1 ps      +47.9 ps      +74.1 ps
hold slack, FF, both modes     +12.1 ps      +4.4 ps       +6.2 ps
port register skew, func, SS   8.3 ps        42.9 ps       24.0 ps
clock skew, SS                 22.9 ps       97.3 ps       38.8 ps
static drop, VDD (VSS)         0.46% (0.45%) 0.61% (0.59%) 0.73% (0.71%)
power                          26.6 mW       227.4 mW      227.2 mW
placed cells                   40,841        21,902        21,572
wire length                    342,637 um    850,790 um    890,693 um
mutants, all and control       100%, 95%     93%, 90%      93%, 90%
coverage, lines and branches   100%, 100%    100%, 100%    100%, 100%
============================== ============= ============= =============

The change added 1,829 um of wire to revision a's top and 1,827 um to b's.
Own checks on the same build: SLVT 27.9% (a) and 26.4% (b) of the top's
cells; drop across the levels 1.07% (a) and 1.19% (b) of VDD; flat timing
+47.9 and +4.4 ps (a), +60.1 and +6.2 ps (b); scan shift through 8 and 69
chains in each revision; spare reach 22.4, 22.8 and 22.4 um on the base;
the model check of the hand-off views, 54 figures within their 10 ps.

Release runs
------------

At commit 82e5f3f, which adds this build's figures to ``runs/signoff.csv``,
``make signoff-runs SIGNOFF_RECORD=--release`` ran ``signoff run
signoff/NAME.toml -D rev=REV --release`` on every level of the same build
(10:10 to 11:23)::

    SIGNOFF PASS lsq_bank-a: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS lsq_bank-b: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS lsq_top-a: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS lsq_top-b: 31 passed; not applicable: antenna, rebuilt, faults

``make handoff`` then built both revisions' views from that build. The
top's GDS and netlist in them are the changed layouts' (``metal/``),
compared byte for byte.

Not checked or open: the change's two registers are on no scan chain; the
crossing entry names them by a pattern that also matches unused spare
flops; revision a's setup is 0.07 ps under the base's and revision b's hold
1.0 ps under, both by the choice of reference register above; the
partition has no ``[frozen]`` table, because sign-off refuses a start that
is the final layout itself, and the base check stands in; the exception
table's endpoint counts and the counter gate proof of the verification
document were not redone for the change.
