Revision b's base laid out to its plan (release 1.4)
=====================================================

Release 1.4 lays out revision b's base again from the frozen RTL, with the
APB unit in the west column that the floorplan gives it, and makes the
change of record 015 on it in metal with the same edit list. Revision a and
the partition keep their layouts. The same release names every exception's
instances, derives the exception table again, proves the counter gate on
the changed RTL and brings the flow's timing of the partitions' pins to
sign-off's.

The flow's timing of the partitions' pins
-----------------------------------------

Records 013 and 014 found register paths from the partitions' pins up to
25 ps worse in the flow than at sign-off. The worst of them on revision b's
release 1.3 layout, ``u_bank3/stv_handle[10]`` to
``u_verdict.store_handle_q[10]``, read 211.0 ps in the flow and 229.0 ps at
sign-off, on the same database and sign-off's SPEF, with one corner or two
loaded. The partition's timing view gave the same arc in both timers
(503.1 ps). Stage by stage the paths parted at one cell::

    _12540_/Y (AO332x1_ASAP7_75t_R)   flow 98.3 ps   sign-off's timer 80.4 ps   input slew 186.8 ps

``_12540_`` has B2 and B3 on one net, and A2 and A3 on another. The
router's timer times inputs that carry one signal as switching together,
and sign-off's timer times each input alone. Every conditional arc of the
cell gave the same delay in both timers (72.7 to 76.6 ps before derating).
The second path of the comparison, from ``u_bank7/viol_tag[4]``, parted at
``remap14611`` (AO332x1, C2 and a second pin on one net) by 4.4 ps.

The flow's hooks now time such inputs one at a time where a level's
settings ask for it, and revision b's settings do. On the release 1.3
layout the two paths then read 228.9 and 74.2 ps (sign-off 229.0 and 74.3).
Revision a and the partition keep the setting that their fixed layouts were
made with. ``make check-flow-paths`` compares the worst path from a
partition pin to each endpoint, as the flow reads it with sign-off's
extraction, with sign-off's own. On revision b's changed layout of the
clean build below (sign-off's run of ``lsq_top-b``, SS and FF):

=================== ============================ ============================
20 worst paths      flow less sign-off, 1.4      inputs timed together
=================== ============================ ============================
SS setup            -0.5 to +0.0 ps              up to 9.4 ps apart
FF hold             -0.1 to +0.1 ps
=================== ============================ ============================

The second column is ``make fault-flow-paths``, the same reading with the
inputs timed together, which fails the 3 ps bound.

Revision b's APB unit
---------------------

The floorplan places the APB unit in the west column in revision b.
Release 1.3's layout had 415 of its 419 registers in the channel between
``u_bank0`` and ``u_bank1`` (``scripts/check_apb_place.py`` on its final
DEF)::

    west column: (0.000, 34.560) to (51.192, 293.760) um
    419 registers: (45.090, 54.270) to (261.360, 214.110) um
    FAIL 415 of 419 registers of the APB unit lie outside the west column

The cause lay in the fence's member list. Release 1.1 (record 011) had the
fence hold only the unit's clock gates and reset synchronizers, because the
trials that held its registers missed setup by 185 to 259 ps at global
route. In those trials the fence also stayed in place while the clock trees
were built, which pulled the trees' root buffers out of the column, and the
flow has lifted the fence before the tree only since that record. The fence
now holds the unit's 435 cells (the registers and clock gates of ``u_apb``
and ``u_csr``, both synchronizers on ``apb_clk`` and the revision byte's
tie cells).

Three layouts were made of revision b, each from the floorplan with the
layout scripts of the moment (stages 1 to 11 take about five minutes):

============================================ ========== ========== ===========
Revision b                                   global     detailed   sign-off,
                                             route      route      SS setup
============================================ ========== ========== ===========
fence holds the unit                         -56.1      (stopped)
and the resolver's outputs in the north      -39.9      +10.1      +16.3
strip
and the ECO's setup margin 25 ps             -39.9      +10.1      +39.4
============================================ ========== ========== ===========

In the first layout the worst path was ``viol_tag[0]``, whose register
``u_resolver.viol_tag[0]`` lay in the spine at (403, 157). The tree gave it
563 ps at placement, and global routing stretched its branch to 760 ps
against a reference of 545 ps, as its buffers' wires detoured. An
inclusive region now holds the resolver's output registers in the north
strip, beside the ROB's, as the floorplan gives them. The second layout met
timing after detailed routing, but its ECO stopped at its 5 ps margin and
sign-off read +16.3 ps on four ``ldi2_addr`` inputs, each behind five hold
buffers, against the +20 ps that the release asks. Revision b's ECO repairs
setup to 25 ps now; revision a keeps 5 ps. The event sums into the column
(``u_csr.retires_ignored_q``, ``filter_skips_q``) missed by up to 28.5 ps at
global route and close with +115.9 ps at sign-off.

On the new base all 419 registers lie in the column, from (11.4, 82.6) to
(49.7, 149.6) um. In the changed layout the change's ``count_freeze``
register is ``spare_55_flop_0`` at (54.4, 151.7) um, 3.2 um east of the
column in the spine's mouth: the edit list takes the spare flop nearest
``u_csr.ctrl_filter_disable_q``, and the column's nearest one
(``spare_10_flop_0``) carries ``request_data[1]``. ``make check-apb-place``
holds the base to the column; the changed layout fails it by that one
register.

Results
-------

The release build is one ``make signoff`` on a fresh clone of commit
074667b with an empty ``build/`` and the locked files beside it (13:20 to
15:01). ``make base-check`` found all six base files equal to
``eco/base.sha256``: the partition and revision a as release 1.3's, and
revision b as the base of the third layout above. The changed layouts of
the partition and revision a are release 1.3's byte for byte too (GDS
``f91394474aa1ccc0`` for revision a's top), and revision b's changed layout
is the one whose whole sign-off run is in ``runs/runs.csv`` (GDS
``dc97dd8364a492a7``). The change took 26 spare cells in b as in a, and
sign-off's ``frozen`` found no cell added, removed, moved or resized, with
69 nets routed again.

``signoff run signoff/NAME.toml -D rev=REV --record`` gave SIGNOFF PASS for
``lsq_bank-a``, ``lsq_bank-b``, ``lsq_top-a`` and ``lsq_top-b``. ``make
own-checks`` passed every check but ``check-exception-counts``, which
stopped on sign-off's runs of the changed design because they name the
changed layout and the ``[frozen]`` start. The script was mended at
26a5420, and on the same build it then derived all 21 rows in both
revisions and failed its bad input as before.

Revision b's new base was signed off on the same build. ``signoff run
signoff/lsq_bank_base.toml -D rev=b --record`` gave SIGNOFF PASS. The whole
run of ``signoff/lsq_top_base.toml -D rev=b --record`` passed 26 checks and
stopped at power, ir and levels, which read the base partition's report
before that run had been made::

    power error run | macro.report: there is no file build/signoff/lsq_bank_base-b/report.json

After the partition's run, ``--only power,ir,levels`` passed all three,
and the whole run made again gave SIGNOFF PASS (30 checks, 16:32), with
setup +39.4 ps and hold +6.0 ps.

=============================== ============ ============ ============
Sign-off, SS setup / FF hold    partition    top a        top b
=============================== ============ ============ ============
release 1.3                     +20.1/+12.1  +47.9/+4.4   +74.1/+6.2
release 1.4                     +20.1/+12.1  +47.9/+4.4   +39.4/+6.0
func port register skew         8.3          42.9         30.1 (24.0)
clock skew, SS                  22.9         97.3         92.3 (38.8)
placed cells of the top                      21,902       21,753 (21,572)
SLVT share of the top (own)                  27.9%        26.3% (26.4%)
power, TT                       26.6 mW      227.4 mW     227.5 mW
drop VDD, with partition (own) 0.46%        0.61%, 1.07% 0.61%, 1.07% (0.73, 1.19)
spare reach (own)               22.4 um      22.8 um      22.3 um
=============================== ============ ============ ============

Revision b's setup fell from +74.1 to +39.4 ps, within the +20 ps target.
The new base carries the APB unit's registers in the column and its ECO
repaired to 25 ps, where release 1.3's layout had reached the ECO clean;
the worst path is now an input of the west edge behind hold buffers::

    Startpoint: ldi0_mask[1] (input port clocked by core_clk)
    Endpoint: u_issue.load_mask_q[1]$_DFF_P_
         1    3.6987    0.0266    0.0128    1.3066 v ldi0_mask[1] (in)
         1    6.6152    0.0316    0.0560    1.3626 v rebuffer11725/Y (BUFx4_ASAP7_75t_R)
         1    0.5974    0.0150    0.0508    1.4134 v hold23857/Y (BUFx4_ASAP7_75t_R)
         1    0.9514    0.0158    0.0414    1.4548 v hold23858/Y (BUFx4_ASAP7_75t_R)
         1    0.5764    0.0150    0.0410    1.4958 v hold27846/Y (BUFx4_ASAP7_75t_R)
         1    0.6990    0.0112    0.0302    1.5260 v hold35656/Y (BUFx2_ASAP7_75t_R)
                                            1.5261   data arrival time
                                            1.5655   data required time
                                            0.0394   slack (MET)

Its hold fell from +6.2 to +6.0 ps, on a scan path in the ROB whose
capturing register the ECO delayed as an early port register::

    Startpoint: u_rob.ret_location_q[22]$_DFF_P_
    Endpoint: u_rob.ret_handle_q[42]$_DFF_P_
         1    0.5771    0.0051    0.0147    0.3396 v hold40500/Y (BUFx2_ASAP7_75t_R)
         1    0.6745    0.0054    0.0136    0.3436 ^ port_clock_delay40475/Y (BUFx2_ASAP7_75t_R)
                                            0.3336   data required time
                                            0.0060   slack (MET)

At commit 149b8f0, which records these figures, ``signoff run
signoff/NAME.toml -D rev=REV --release`` gave SIGNOFF PASS for every level
on the same build (15:49 to 17:37), and ``make handoff`` built both
revisions' views from it. The tops' netlists are the changed layouts' byte
for byte, their GDS the changed layouts' (revision b's moved to its own
origin), and ``make check-handoff`` passed for both.

The picture ``runs/lsq_top_b_units.png`` shows the changed layout with the
APB unit and the resolver's output registers in green and the spare groups
in red.

Clock skew
----------

Revision b's clock skew at SS is 92.3 ps (38.8 in release 1.3), the spread
of ``core_clk`` over the top's own 2,181 registers in func mode. The
earliest registers are ``u_rob.ret_location_q`` and ``u_forward.data_q``
near the spine's centre (474.5 ps), on a branch of 12 levels. The latest
are ``u_verdict.store_handle_q`` in the west column (566.8 ps), on a branch
of 14 levels whose buffers from level 7 to level 11 each drive one buffer,
so the builder lengthened that branch to meet the partitions' clock pins.
The port registers, whose spread the specification bounds, lie within
30.2 ps of their mean. Revision a's 97.3 ps is unchanged from record 014:
its resolver registers sit in the spine, 13 levels deep against 11.

Exceptions and proofs
---------------------

The qualified crossing of ``request_data[1]`` named ``spare_*_flop_0``,
which took 165 unused spare flops in revision a. Each revision's
configuration now includes a file of its own that names the change's flop
(``spare_56_flop_0`` in a, ``spare_10_flop_0`` in b). ``make
check-exceptions`` expands every crossing and SDC exception against the
changed layout and fails on a name that takes an unused spare or nothing;
the old pattern fails it (``make fault-exceptions``). ``make
check-exception-counts`` derives every row of the timing exception table
in timer sessions of its own and compares it with
``doc/timing_exceptions.csv``; an SDC whose ``apb_rst_n`` bound takes one
endpoint more fails it (``make fault-exception-counts``). With the change
the ``apb_clk`` to ``core_clk`` rows take one endpoint more each (the
``count_freeze`` flop): 35 in func and 2,231 in shift, 7,055 in all.

``formal/counter_gate.sby`` proves the changed counter, freeze term
included, against a reference written from the interface, and fails with
the base's gate enable (Verification, Counter gate).

Not done
--------

- Revision a's layout keeps the router's timing of inputs on one net, so
  its flow still reads paths from the partitions' pins up to 25 ps
  pessimistic, and its clock skew stays 97.3 ps.
- Revision a's APB unit has 17 of its 419 registers outside the south
  strip, near the spine (the event sums and the core reset's synchronizer
  on ``apb_clk``).
- The changed layout of revision b has ``count_freeze`` 3.2 um outside the
  west column.
- The filter gate proof was not rebuilt; the partition's RTL is unchanged.
