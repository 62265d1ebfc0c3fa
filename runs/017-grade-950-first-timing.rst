First timing of the 950 MHz grade
=================================

The 950 MHz grade runs ``core_clk`` at 1052.6 ps and keeps every
``core_clk`` budget at its share of the cycle, 58.4 ps shorter than at
900 MHz. It will be a new layout in revision b's outline and with revision
b's pins. Before that layout exists, release 1.4's partition and revision
b's changed top were timed with the grade's constraints, and every endpoint
was sorted into a path class by its worst path. The same sessions with the
released constraints give the 900 MHz figures beside them.

What was timed
--------------

=========== ========================================= ========================================= =====================================================
Level       Layout                                    Parasitics                                Constraints, 950 and 900 MHz
=========== ========================================= ========================================= =====================================================
partition   ``build/lsq_bank/a/final/lsq_bank.def``   ``build/signoff/lsq_bank-a/parasitics``   ``constraints/lsq_bank_950.sdc``, ``lsq_bank.sdc``
top, b      ``build/lsq_top/b/metal/lsq_top.def``     ``build/signoff/lsq_top-b/parasitics``    ``constraints/lsq_top_950.sdc``, ``lsq_top.sdc``
=========== ========================================= ========================================= =====================================================

The top reads the partition as release 1.4's abstract
(``build/lsq_bank/a/abstract/lsq_bank.lef`` and ``lsq_bank_slow.lib`` or
``lsq_bank_fast.lib``). ``scripts/grade_timing.tcl`` reads each level as
sign-off's timing sessions do: the kit's libraries with sign-off's own
copies of the register libraries, the LEF and the DEF from which sign-off
exports its database, the SPEF before and again after the constraints,
propagated clocks, on-chip variation, and recovery, removal and clock
gating checks. It writes every endpoint's worst setup and hold path with
its startpoint to ``endpoints.tsv``. Each session is one level, one grade,
one mode and one corner, SS for setup and FF for hold, and
``scripts/grade_classes.py`` sorts the endpoints into the tables below.

All figures come from one ``make -j2 measure-950`` (``scripts/measure.mk``,
16 sessions of 4 threads, 9 minutes), in ``build/measure-950``. The 900 MHz
sessions reproduce sign-off's own reports of ``lsq_bank-a`` and
``lsq_top-b``. Worst slack in every mode and corner is the same as in
sign-off's ``sta.tsv``, and in func mode at SS and FF every endpoint is
within 0.005 ps of sign-off's (43,874 endpoints in the partition and
18,226 in the top).

============================= ============ ============ ============ ============
Worst slack (ps)              partition,   partition,   top b,       top b,
                              900          950          900          950
============================= ============ ============ ============ ============
func, SS setup                +20.1        +1.7         +39.4        +0.2
func, FF hold                 +12.1        +12.1        +6.0         +6.0
shift, SS setup               +8,909.1     +8,949.1     +386.0       +327.6
shift, FF hold                +12.1        +12.1        +6.0         +6.0
============================= ============ ============ ============ ============

No endpoint of either level fails at 950 MHz, in either mode, with the
grade's constraints. The only failing paths are the partition's three from
``bank_id`` when the false path is lifted (see below).

Classes
-------

At the partition, a path from or to a ``fakeregfile`` macro is a register
file stage, and port paths are classed by their port first. The 950 MHz
constraints of this run made ``bank_id``'s setup paths false (record 018
dropped that exception again). The sessions at both grades set that false
path themselves and list the other classes with it in place, so that each
class compares like with like, and then list the paths from ``bank_id``
alone without it. At the top, a path from or to a port is classed by its
port group (the scan, scan enable and reset pins form a group of their
own). Of the rest, a path starting or ending in ``u_resolver`` belongs to
the resolver, one from ``u_rob`` to a partition pin to the retire
broadcast, and any other path from or to a partition pin to the channels.

Setup at SS, func mode, partition (ps):

===================== ========= ======== ======== ======== ======
Class                 Endpoints Failing  950 MHz  900 MHz  Loss
===================== ========= ======== ======== ======== ======
register to register  20,882    0        +1.7     +60.1    58.4
register files        631       0        +1.8     +60.2    58.4
input ports           282       0        +9.1     +33.5    24.4
output ports          142       0        +112.6   +135.0   22.4
===================== ========= ======== ======== ======== ======

===================== ==============================================================================================
Class                 Worst path at 950 MHz
===================== ==============================================================================================
register to register  ``u_store_entries.draining[3]`` to ``u_store_filter.pending_dec_index[0][1]``
register files        ``u_load_tags.u_macro/rdata_out[55]`` to ``u_violation.viol_tag[5]``
input ports           ``req_st_addr[1]`` to ``u_input_select.store_data[9]``
output ports          ``u_load_pipe.fwd_data[5]`` to ``fwd_data[5]``
===================== ==============================================================================================

Setup at SS, func mode, top of revision b (ps):

===================== ========= ======== ======== ======== ======
Class                 Endpoints Failing  950 MHz  900 MHz  Loss
===================== ========= ======== ======== ======== ======
``ldi``               192       0        +18.0    +39.4    21.4
``sti``               255       0        +143.2   +175.6   32.4
``ldv``               60        0        +24.4    +45.9    21.4
``stv``               40        0        +19.4    +40.8    21.4
``fwd``               219       0        +113.8   +143.2   29.4
``rob_``              87        0        +154.5   +189.9   35.4
``viol``              11        0        +33.1    +59.5    26.4
``apb_p``             46        0        +5,325.8 +5,325.8 0.0
scan and reset pins   146       0        +83.3    +141.7   58.4
channels              3,930     0        +57.5    +115.9   58.4
resolver              99        0        +0.2     +58.6    58.4
retire broadcast      552       0        +71.9    +130.3   58.4
top registers         3,481     0        +46.0    +104.3   58.4
===================== ========= ======== ======== ======== ======

===================== ==============================================================================================
Class                 Worst path at 950 MHz
===================== ==============================================================================================
``ldi``               ``ldi0_mask[1]`` to ``u_issue.load_mask_q[1]``
``sti``               ``sti1_data[55]`` to ``u_issue.store_data_q[119]``
``ldv``               ``u_verdict.ldv_handle[2]`` to ``ldv0_handle[2]``
``stv``               ``u_verdict.stv_status[5]`` to ``stv1_status[2]``
``fwd``               ``u_forward.fwd_data[28]`` to ``fwd0_data[28]``
``rob_``              ``rob_ret3_handle[8]`` to ``u_rob.ret_handle_q[56]``
``viol``              ``u_resolver.viol_tag[3]`` to ``viol_tag[3]``
``apb_p``             ``apb_paddr[5]`` to ``u_apb.request_data``
scan and reset pins   ``u_bank4/scan_out[3]`` to ``scan_out[35]``
channels              ``u_bank7/ev_retire_ignored[1]`` to ``u_csr.retires_ignored_q[3]``
resolver              ``u_bank5/viol_tag[0]`` to ``u_resolver.half_tag_q[4]``
retire broadcast      ``u_rob.bank_flush_tag[7]`` to ``u_bank3/rob_flush_tag[7]``
top registers         ``u_csr.u_retire_ignored.count[0]`` to ``u_csr.u_retire_ignored.count[31]``
===================== ==============================================================================================

Every class of full-cycle paths loses exactly the 58.4 ps of the period,
and every port group the period less the cut in its budget, as the
architecture's table of port budgets states (Grade 950, 21 to 35 ps). The resolver's path is the
worst of the top. It leaves the partition 505 ps after its clock pin and
crosses 21 cells to the resolver's first compare stage, the last two of
them hold buffers::

    Startpoint: u_bank5 (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: u_resolver.half_tag_q[4]$_DFF_P_
     1    2.10   21.18  505.14  761.94 ^ u_bank5/viol_tag[0] (lsq_bank)
     1    0.61    8.94   18.66 1506.05 ^ hold31723/Y (BUFx2_ASAP7_75t_SL)
     1    0.56   13.29   31.58 1537.63 ^ hold40337/Y (BUFx4_ASAP7_75t_R)
                               1537.66   data arrival time
                               1537.82   data required time
                                  0.16   slack (MET)

Hold at FF does not depend on the period, and every class keeps its
900 MHz figure. The worst are the top's scan path in the ROB
(``u_rob.ret_location_q[22]`` to ``u_rob.ret_handle_q[42]``, +6.0 ps),
the ``rob_`` and ``ldi`` inputs (+7.2 and +8.9 ps) and the partition's scan
path in the load entries (+12.1 ps). Hold at SS is +34.9 ps in the
partition and +31.4 ps in the top at both grades.

In shift mode ``core_clk`` stays at 10 ns. The port groups gain by their
smaller budgets, and only the crossings between ``apb_clk`` and
``core_clk``, bound to one mission cycle in both modes, lose 58.4 ps
(``u_apb.request_index[2]`` to ``u_csr.read_data[1]``, +327.6 ps).

The ``bank_id`` false path
--------------------------

Without the false path, 225 endpoints are timed from ``bank_id`` at the
616 ps budget. Three of them fail, the worst by 4.3 ps, on the path that
is the partition's worst at 900 MHz (+20.1 ps at 650 ps)::

    Startpoint: bank_id[1] (input port clocked by core_clk)
    Endpoint: u_input_select.store_mask[6]$_DFF_P_
     1    1.18   23.01   59.07 1174.36 v _38444_/Y (AO32x1_ASAP7_75t_R)
     1    0.52   10.53   32.80 1207.16 v hold14811/Y (BUFx2_ASAP7_75t_R)
     1    0.47   10.20   27.78 1234.94 v hold15307/Y (BUFx2_ASAP7_75t_R)
     1    0.62   21.71   52.17 1287.11 v hold15308/Y (HB2xp67_ASAP7_75t_R)
                               1287.16   data arrival time
                               1282.90   data required time
                                 -4.26   slack (VIOLATED)

These three are the only failing endpoints among those that the exception
removes. The same pins keep their hold check, with +29.2 ps at FF. Three
hold buffers after the AO32 take 112.8 ps of the path.

What follows for the grade
--------------------------

Release 1.4's layouts already meet the grade at SS setup and FF hold, so
no class needs a change of RTL, and the grade's own layout must keep what
these layouts have. The architecture's bounds of -19 ps for the top's
full-cycle paths and -38 ps for the partition's (Grade 950) took each
level's worst path at 900 MHz for every class. The full-cycle classes had 58.6 ps and more at
900 MHz, so after their loss the resolver keeps +0.2 ps and the
partition's registers +1.7 ps. The classes within 20 ps of zero are the
work list for each level:

========== ================================================ ===============
Level      Class                                            950 MHz (ps)
========== ================================================ ===============
top        resolver, partition pins to the first compare    +0.2
top        ``ldi`` inputs                                   +18.0
top        ``stv`` outputs                                  +19.4
partition  register to register, entries to the filters     +1.7
partition  register file reads to the violation tag         +1.8 (estimate)
partition  input ports, ``req_st_addr`` to ``store_data``   +9.1
========== ================================================ ===============

The resolver's path spends 505 ps inside the partition, where its output
class keeps +112.6 ps against the 664 ps budget, so the work there is the
top's compare and placement. The figures of register-file stages rest on
the typical-only models with their 10% derate and are estimates. The
``bank_id`` exception is worth 4.3 ps on the partition's inputs, and
without it the partition would have to recover that on three paths.

The constraints were checked against the architecture (Grade 950). The
period, the top's seven port budgets and the partition's 616 and 664 ps
are its figures, and no fault was found. The scan ports keep 200 ps at the
top, in the constraints as in sign-off's configuration, because the test
budgets are the project's own and not among the budgets that scale.

Not checked
-----------

- The TT corner, revision a, and the layout flow's own timer.
- The top was timed with release 1.4's partition views. The grade's
  partition will bring views of its own.
- No layout of the grade was timed, and no sign-off run was made.
