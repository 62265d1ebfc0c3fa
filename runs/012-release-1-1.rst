Release 1.1 from one clean build
================================

Release 1.1 adds the timing of ``scan_en`` and of the reset pins in shift
mode (record 010), the partition's own testbench, and revision b's rebuilt
clock tree (record 011) to release 1.0. This record covers the clean build
of commit 0a07074, its own checks, the release runs and the hand-off views.

Clean build
-----------

``make signoff`` ran on a fresh clone of commit 0a07074 with an empty
``build/``, from 21:24 to 22:44. The layouts took 8 minutes, and every GDS
came out byte for byte as in the working build:

========== ================= ===============================================
Level      GDS (sha256)      Against release 1.0
========== ================= ===============================================
lsq_bank   ``a4d52e4b...``   the same
lsq_top a  ``ebe76022...``   the same
lsq_top b  ``79966617...``   rebuilt tree (release 1.0: ``c242f0c1...``)
========== ================= ===============================================

Sign-off ran the partition of revision a, then the top of revision a beside
the partition and top of revision b, each with ``--record``, from 21:31 to
22:31::

    SIGNOFF PASS lsq_bank-a: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS lsq_bank-b: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS lsq_top-a: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS lsq_top-b: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The lock is not applicable because the clean clone has no locked files
beside it. ``runs/signoff.csv`` holds the figures that these runs recorded
(commit 1280b72).

=============================== ============= ============= =============
Figure (sign-off)               lsq_bank-a/b  lsq_top-a     lsq_top-b
=============================== ============= ============= =============
setup slack, SS                 +35.6 ps      +14.3 ps      +6.1 ps
hold slack, FF, both modes      +7.9 ps       +1.7 ps       +0.3 ps
hold slack, FF, func mode       +7.9 ps       +1.7 ps       +9.3 ps
port register skew, func, SS    11.6 ps       47.0 ps       22.8 ps
port register skew, any mode    14.1 ps       47.0 ps       39.6 ps
clock skew, SS                  26.8 ps       83.2 ps       54.2 ps
static drop, VDD (VSS)          0.62% (0.59%) 0.74% (0.67%) 0.74% (0.67%)
power                           32.2 mW       270.8 mW      271.8 mW
placed cells                    46,393        18,894        21,461
wire length                     315,506 um    846,831 um    871,478 um
mutants, all and control        100%, 95%     93%, 90%      93%, 90%
coverage, lines and branches    100%, 100%    100%, 100%    100%, 100%
=============================== ============= ============= =============

Revision b's hold of both modes is the removal of ``apb_rst_n`` in shift
mode (record 010). The port register skew of shift mode spans every scan
flop, because ``scan_en`` is now timed there, under shift mode's bound of
500 ps. The partition's power comes from its own workload, one bank at full
rate, and the tops count it for each copy, so their power and drop rose
against release 1.0 (27.0 mW a partition, tops 229.6 and 231.1 mW, drop
0.62% and 0.70%) with no change to revision a's layout.

Own checks
----------

``make own-checks`` ran from 22:31 to 22:44 on the same build. Every check
passed but two of revision b:

- Flat timing's session of shift mode at FF was killed by the kernel for
  memory, because the release runs below had been started beside it. Run
  again alone (``make check-flat-timing REV=b``), it passed: setup +6.1 ps
  (func, slow), hold +0.3 ps (shift, fast), func hold +7.9 ps.
- The Liberty model check found sign-off's listed hold of the APB inputs at
  TT, +89.7 ps, above its own timing of the group, +87.2 ps. The group's
  worst path ends at ``u_apb.request_data``, where sign-off lists a worse
  path, +76.0 ps, from the register itself, so sign-off lists that endpoint
  under another start. The check's rule was mended at commit 102bf85 (the
  group's figure may be lower only where sign-off's row of its endpoint
  shows the worse path), and ``make check-model-timing`` then passed for
  both revisions, 54 figures within 6.3 ps (a) and 6.6 ps (b), and ``make
  check-faults`` passed.

The other results: scan shift of 8 and 69 chains in both revisions, SLVT
4.4% and 26.4% (block 5.5%) in a and 25.7% (block 5.6%) in b, drop across
the levels 1.36% on VDD and 1.26% on VSS in both, flat timing of a +20.4 ps
and +1.7 ps, and the checks of the abstract, pin order, kept edges, outline
and four-state reset.

Release runs
------------

At commit 1280b72, ``signoff run signoff/NAME.toml -D rev=REV --release``
ran on the same build for every level, into ``build/release``, the partition
then the top of each revision side by side, from 22:33 to 23:38, each
within the record of ``runs/signoff.csv``::

    SIGNOFF PASS lsq_bank-a: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS lsq_bank-b: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS lsq_top-a: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF PASS lsq_top-b: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

Hand-off views
--------------

``make handoff`` then built the views of both revisions from the same build
at commit 102bf85, with no error. The shift mode's constraints now carry
the input delays of ``scan_en`` and of both reset pins and the bounds of
record 010.

CI
--

``bash .ci/run`` on a clean clone of commit 0a07074, with the locked files
beside it and an empty home, printed ``ci: 8 passed, 0 failed`` in 18
minutes, the partition's bench, coverage and mutants (2 minutes) included,
and did the same on commit 102bf85 in 20 minutes while the release runs
shared the machine.
