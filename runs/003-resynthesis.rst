Synthesis after the RTL and constraint updates
==============================================

Both levels were synthesized again after further RTL changes, and once
the top could read the partition's slow view in place of a black box
(``make synth-bank synth-top``, with the other two partition sizes by the
same script).

Results
-------

========================================  ======  =========  ==========  =======================
Run                                       Cells   Registers  Area (um2)  Setup slack by estimate
========================================  ======  =========  ==========  =======================
``lsq_bank``, ``BLOOM_COUNTERS`` = 128    34,408  10,584     6,663.2     +1 ps
``lsq_bank``, ``BLOOM_COUNTERS`` = 256    41,160  12,132     7,607.4     +1 ps
``lsq_bank``, ``BLOOM_COUNTERS`` = 512    55,929  14,704     9,660.4     +2 ps
``lsq_top``, own cells                    7,515   2,221      1,134.3     core_clk +4 ps, apb_clk -3,102 ps
========================================  ======  =========  ==========  =======================

The partition's worst estimated paths at 256 are::

    u_store_entries.draining[0]  -> u_store_filter.pending_dec_index[1][5]    +1.0 ps
    u_input_select.flush_tag[1]  -> u_load_entries.draining[66]               +6.1 ps

the drain select into the filter's decrement index, and the flush compare of
every entry's tag. The top's worst ``core_clk`` paths by the estimate run
through the 32-bit carry of the performance counters (+4 ps) and from
``u_rob`` into the resolver (+5 ps). Timed as written, the partition's
``viol_tag`` arcs into ``u_resolver.half_tag_q`` show -147 ps before any
repair. The ``apb_clk`` miss is the reset path described in run 002,
unchanged.

SLVT cells were 1.8%, 2.2% and 2.5% of the partition and 1.1% of the top.

Not checked
-----------

Hold is not timed in synthesis. The partition's slow view came from a
placed, unrouted partition, so the top's figures across the boundary are
estimates.
