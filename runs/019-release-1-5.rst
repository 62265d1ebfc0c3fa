Release 1.5
===========

Release 1.5 adds the 950 MHz grade beside release 1.4. Its figures come
from one ``make signoff`` on a fresh clone of commit 91b829f with an empty
``build/`` and the locked files beside it (19:55 to 21:33).

The build
---------

``make base-check`` found all six base files equal to ``eco/base.sha256``.
The change in metal gave both 900 MHz tops release 1.4's changed layouts
byte for byte (GDS ``f91394474aa1ccc0`` for revision a and
``dc97dd8364a492a7`` for revision b), and the grade's layouts are those of
record 018's working build byte for byte (partition GDS
``b39da7c824aef056``, top GDS ``e733b4bec69b8a3c``).

``signoff run signoff/NAME.toml --record`` gave SIGNOFF PASS for
``lsq_bank-a``, ``lsq_bank-b``, ``lsq_top-b``, ``lsq_bank_950`` and
``lsq_top_950``. The run of ``lsq_top-a`` was killed by the kernel for lack
of memory two minutes in, at 8.0 GB, while it ran beside this build's
partition run of revision b, a CI run on another clone, and the own checks
and hand-off of the working build::

    /bin/bash: line 1: 16488 Killed                  signoff run signoff/lsq_top.toml -D rev=a -j 7 --record > build/logs/signoff-lsq_top-a.log 2>&1
    Out of memory: Killed process 16488 (python3) total-vm:11917956kB, anon-rss:8012284kB

It was run again whole on the same build, beside the partitions' release
runs, with ``make signoff-level LEVEL=lsq_top REV=a`` (21:27 to 22:12), and
gave SIGNOFF PASS (30 checks) with release 1.4's figures: setup +47.9 ps,
hold +4.4 ps.

``make own-checks-950`` passed every check of the grade and caught every
bad input. ``make own-checks`` passed every check but the five of revision
a that read the top's sign-off run, which did not exist yet
(``check-ir``, ``check-abstract``, ``check-pin-order``,
``check-model-timing`` and ``check-exception-counts``). After the second
run of ``lsq_top-a``, revision a's checks that read sign-off's runs
(``check-ir``, ``check-flat-timing``, ``check-abstract``,
``check-pin-order``, ``check-model-timing``, ``check-exceptions`` and
``check-exception-counts``) were run again on the same build, and each
passed (22:17 to 22:48). The other checks of revision a and of ``make
own-checks`` had passed in the first run.

The grade against release 1.4
-----------------------------

=============================== ============= ============= ============= =============
Sign-off                        partition,    grade         top b,        grade top
                                900 MHz       partition     900 MHz
=============================== ============= ============= ============= =============
period                          1.111 ns      1.0526 ns     1.111 ns      1.0526 ns
setup at SS                     +20.1 ps      +21.2 ps      +39.4 ps      +32.8 ps
hold at FF                      +12.1 ps      +10.8 ps      +6.0 ps       +10.1 ps
func port register skew         8.3 ps        12.3 ps       30.1 ps       26.8 ps
clock skew at SS                22.9 ps       27.3 ps       92.3 ps       50.0 ps
placed cells                    40,841        41,873        21,753        21,331
SLVT (own)                      1.0%          1.8%          26.3%         26.5%
power at TT, workload           26.6 mW       28.5 mW       227.5 mW      243.8 mW
IR drop, VDD (own, together)    0.46%         0.49%         1.07%         1.14%
=============================== ============= ============= ============= =============

The grade's block holds 356,315 placed cells against revision b's 348,481.
Each partition has 1,032 more: 220 more clock buffers (1,843 against 1,623,
from the same tree settings on a different placement), 235 more hold
buffers (1,006 against 771), and repair at the shorter cycle. The top has
422 fewer.

The partition's power rose by 1.93 mW: the register files by 0.84 mW
(their Liberty energy at 950 MHz and the specification's figures of 1.59
and 2.64 mW), the clock network by 0.53 mW (the frequency and the 220
buffers), the registers and logic by 0.56 mW with the frequency, and
leakage by 0.01 mW. The top's power counts each partition at its own
workload's 28.5 mW, which gives 15.4 mW of the top's 16.3 mW rise, and its
own logic 0.9 mW with the frequency.

The worst paths are those of record 018: the store verdict output
``u_verdict.stv_handle[15]`` to ``stv0_handle[15]`` (+32.8 ps) and the
input ``ldi0_mask[7]`` to ``u_issue.load_mask_q[7]`` (+10.1 ps at FF) at the
top, and ``bank_id[2]`` to ``u_input_select.load_upper[3]`` (+21.2 ps) and
a scan path in the load entries (+10.8 ps at FF) in the partition.

Release runs and hand-off
-------------------------

``signoff run signoff/NAME.toml --release`` on the same build gave SIGNOFF
PASS for ``lsq_bank-a``, ``lsq_bank-b`` and ``lsq_bank_950`` (21:42 to
22:06). The release runs of the tops were started at 22:09 and 22:56, and
stopped at 23:02 when the machine's disk filled (a third, older build on
it was then removed); the run of ``lsq_top-a`` beside them had already been
killed for lack of memory at 22:43. All three were started again at 23:12
and gave SIGNOFF PASS (``lsq_top_950`` and ``lsq_top-b`` at 00:27,
``lsq_top-a`` at 00:31), so every level of the release passed its release
run on this build.

``make handoff-views`` built the views of revisions a and b and of the
grade (``GRADE=950``) from the same build (22:47 to 22:48, most of them made
by the own checks before), and ``make check-handoff`` passed for all three
(abstract against the final DEF, pin order, the Liberty models within 10 ps
of sign-off at every corner, and the kept edges).

Not checked
-----------

- The grade's Liberty models are checked against its sign-off run at the
  grade's budgets; the core's own timing at 950 MHz is not.
- The register files' power and timing rest on the specification's figures
  and their typical-only views, and are estimates.
