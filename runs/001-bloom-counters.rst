Trial synthesis of the partition
================================

The partition was synthesized alone at the slow corner (SS) with
``BLOOM_COUNTERS`` at 128, 256 and 512, to choose the size that comes
nearest the planned 22,000 cells. Each run used the project's constraints
in mission mode and the project's synthesis settings (``make synth-bank``
for the default, and the same script with the parameter overridden for the
other two sizes). The first synthesis of the partition is the 256 row.

Results
-------

==================  ======  =========  ==========  =======================
``BLOOM_COUNTERS``  Cells   Registers  Area (um2)  Setup slack by estimate
==================  ======  =========  ==========  =======================
128                 35,840  10,535     6,803.5     +4 ps
256                 44,172  12,075     7,989.0     +3 ps
512                 58,114  14,639     9,959.5     +8 ps
==================  ======  =========  ==========  =======================

The area includes the three register files (733.8 um2). The slack is the
synthesis tool's estimate of the placed and repaired netlist with an ideal
clock. Timed as written, with wire loads by fan-out and no buffering, the
same netlists show about -1.8 ns, all of it on nets that drive 32 to 128
pins (register file write masks, entry rows), which placement buffers. At
256 the worst estimated paths were::

    u_store_entries.draining[48] -> u_store_filter...gen_counter[12].value[3]   +3.1 ps
    u_load_entries.draining[4]   -> u_load_filter...gen_counter[12].value[3]    +3.4 ps
    u_load_pipe.fwd_data[46]     -> fwd_data[46]                                 +4.6 ps

The first two are the drain select (the lowest draining index of 128
entries) feeding the counter decrement. SLVT cells were 2.1%, 3.4% and 8.1%
of the cells.

Decision
--------

The cell count is set by the flops. At 256 there are 12,075 registers and
about 3.7 cells for each, so no size reaches 22,000. ``BLOOM_COUNTERS`` = 128
comes nearest, 63% over the plan, and is the recommended default. The
re-run on the later RTL (run 003) gives the same order and choice. The
partition's cell area is then about 6,700 um2, so the floorplan estimate of
11,800 um2 at 52% utilization has to be recomputed from the synthesized
netlist. Every size stays under the sign-off bound of 66,000 synthesized
cells (1.5 times the locked 44,000).

Not checked
-----------

Hold is not timed in synthesis, and no layout was run on the 128 and 512
netlists. Only the 256 netlist was proved equal to the RTL
(``make equiv-bank``).
