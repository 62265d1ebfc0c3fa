ECO stage on a routed partition
===============================

Neither level needed the ECO stage's repair at first, since sign-off's
extraction showed no miss, so the stage's repair and reroute had not run. It
was run once on a copy of the partition's routed database (second partition
run of record 004), with sign-off's extraction of that database and the hold
margin raised from 6 ps to 14 ps so that it had endpoints to mend. The
project's databases were not touched.

The stage read sign-off's SPEF files for SS and FF, found 1,000 or more hold
endpoints under the margin, inserted 1,856 hold buffers, removed the wires of
the 583 nets whose cells were new or resized, and routed again::

    10_eco: 0 setup and 1000 hold endpoints miss before the ECO
    [INFO RSZ-0032] Inserted 1856 hold buffers.
    10_eco: wires of 583 nets removed
    [INFO DRT-0199]   Number of violations = 115.
    ...
    [INFO DRT-0199]   Number of violations = 0.

================================ ============ ============
Figure                           Before       After
================================ ============ ============
hold slack, FF                   +7.9 ps      +13.3 ps
setup slack, SS                  +25.8 ps     +24.0 ps
router violations                0            0
================================ ============ ============

Before is sign-off's extraction of the routed database, after is the flow's
own extraction of the ECO's result. Unchanged cells were locked while the new
ones were legalized, and detailed routing took 3 seconds. The trial's
database was not judged by sign-off.
