# Downshift-LSQ

Downshift-LSQ is the unordered, address-banked load-store queue of one server
core, built in ASAP7 for a 900 MHz core clock (1.111 ns). Each cycle it takes up
to three loads and two stores, sends each to one of eight banks by address
bits [5:3], forwards store data to younger loads, reports ordering violations
to the ROB and answers every operation with a verdict at a fixed latency. Each
bank is one hardened partition (`lsq_bank`, placed eight times with three
register files each) under a top level (`lsq_top`) that holds the ports, the
crossbars, arbitration, the retire and flush broadcast, the violation resolver
and the APB registers. Revision a is the full outline; revision b is the same
RTL with the bottom tenth of the outline given to the next stepping's data TLB.
The 950 MHz grade (1.0526 ns, levels `lsq_bank_950` and `lsq_top_950`) is
the same RTL laid out for the next stepping, in revision b's outline and
with revision b's pins. Every level is laid out from the RTL.

![Revision a of lsq_top, routed](runs/lsq_top.png)

The spare cell groups (red) over the top's channels and strips, and
over the partition: [runs/lsq_top_spares.png](runs/lsq_top_spares.png),
[runs/lsq_bank_spares.png](runs/lsq_bank_spares.png). Revision b, routed:
[runs/lsq_top_b.png](runs/lsq_top_b.png), and with its APB unit and the
resolver's output registers (green) and spare groups (red) marked:
[runs/lsq_top_b_units.png](runs/lsq_top_b_units.png). The 950 MHz grade,
routed: [runs/lsq_top_950.png](runs/lsq_top_950.png), and with the same
units marked: [runs/lsq_top_950_units.png](runs/lsq_top_950_units.png).

The specification is in [doc/](doc/): the design and its derived sizes
(`doc/specification.rst`), everything seen at the ports and registers
(`doc/interface.rst`), the integration notes for the core
(`doc/integration.rst`), the floorplan (`doc/floorplan.rst`), the review table
(`doc/design_review.rst`), the protocol models (`doc/protocol_models.rst`),
the testbench (`doc/verification.rst`) and the 950 MHz grade
(`doc/grade_950.rst`). Run records are in [runs/](runs/).

## Targets and results

Release 1.6 mends two faults of release 1.5 in the RTL (Design review, E1
and E2) and lays out every level again from it: both revisions at 900 MHz
and the 950 MHz grade. Figures come from one `make signoff` on a fresh clone
of commit 2a17a58 with an empty `build/` and the locked limits beside the
checkout (record 020). It laid out every level and ran the whole runs
`signoff run signoff/lsq_bank.toml -D rev=a` (and `-D rev=b`),
`signoff/lsq_top.toml -D rev=a` and `-D rev=b`, `signoff/lsq_bank_950.toml`
and `signoff/lsq_top_950.toml`; the run of revision b's top was killed
for lack of memory and run again on the same build (see Status). Before its own checks ran, the clone was
moved to commit d37a8a7, which changes documents, pictures and the table of
exception counts that `check-exception-counts` reads, derived on this
build's layouts. Checks marked "own" are the project's scripts of `make
own-checks` and `make own-checks-950` on that build.

| Target | Specification | Partition | Top, revision a | Top, revision b | Grade 950: partition, top |
|---|---|---|---|---|---|
| Core clock, SS 0.63 V 100 C, 5% OCV, setup | 1.111 ns (grade 1.0526 ns), slack at least 0 | +20.5 ps | +14.6 ps | +28.7 ps | +22.2 ps, +13.3 ps |
| Hold at FF, both modes (SS and TT also judged) | slack at least 0 | +11.8 ps | +7.8 ps | +5.5 ps | +12.0 ps, +8.7 ps |
| Port register skew, func mode | within 5% of the period (55.6 ps, grade 52.6 ps) | 14.1 ps | 50.7 ps | 31.4 ps | 15.3 ps, 38.4 ps |
| Clock skew at SS, each level's own registers | none set | 27.0 ps | 90.1 ps | 49.9 ps | 27.9 ps, 66.1 ps |
| Static IR drop, VDD (VSS) | 3% in all: partition 2.0%, top 1.0% | 0.46% (0.45%) | 0.61% (0.60%), 1.07% (1.05%) with the partition (own) | 0.66% (0.61%), 1.12% (1.06%) with the partition (own) | 0.49% (0.47%), 0.90% (0.80%), 1.38% (1.27%) together (own) |
| Loads and stores per cycle, distinct banks | 3.0 and 2.0 | | 3.000 and 2.000 |  | 3.000 and 2.000
| Load verdict, forwarded data, violation latency | at most 7, 8 and 8 cycles | | 7, 8, 8 |  | 7, 8, 8
| SLVT share (own) | at most 35% of cells | 1.0% | 23.0%, block 2.4% | 24.9%, block 2.4% | 7.3%, 32.0%, block 8.8% |
| Partition utilization at the start (own) | 52% | 52.10% | | | 52.09% |
| Outline (own and goal) | rectangle 2.2:1, b without the bottom tenth | 130.896 x 112.320 um, 14,702.2 um2 | 646.272 x 293.760 um, 2.200:1, 189,848.9 um2 | 646.272 x 259.200 um, 167,513.7 um2 | 130.896 x 112.320 um, 646.272 x 259.200 um |
| Channels between partitions (own) | at most 12 um | | 11.664 um, spine 11.880 um | the same | the same |
| Flat timing of both levels (own), SS setup, FF hold | slack at least 0 | | +27.8 ps, +7.8 ps | +36.9 ps, +5.5 ps | +13.3 ps, +8.7 ps |
| Routing layers | partition M1-M5, top M1-M7 | no router or DRC violation | no router or DRC violation | no router or DRC violation | no router or DRC violation |
| Placed cells | about 192,000 planned for the block (partition 22,000, top 16,000) | 42,121 (34,727 from synthesis), 375 of them spares | 22,415 of the top, 359,383 in the block | 20,870 of the top, 357,838 in the block | 42,662 (34,520), 22,473 of the top, 363,769 in the block |
| Mutants, all modules and control | 85% and 70% | 100% and 95% | 93% and 90% | 93% and 90% | 100% and 95%, 93% and 85% |
| Coverage | 90% of lines and branches | 100% and 100% | 100% and 100% | 100% and 100% | 100% and 100% |
| Power, typical corner, workload | none set | 26.7 mW (the partition's workload) | 228.3 mW, counting each partition at 26.7 mW | 228.4 mW, the same way | 28.1 mW, 241.0 mW the same way |

Release 1.6 had targets of its own (record 020):

| Target of release 1.6 | Bound | Result |
|---|---|---|
| The operation at `rob_head` after a full-set eviction | taken on its first issue after the flushed entry has drained, whatever younger operations of the set are issued | top `eviction_hold_load` and `eviction_hold_store` and partition `case_held_set` pass; on the RTL before the hold the oldest is never taken |
| The core reset at the APB side | no asynchronous assertion reaches, as data, logic that it does not reset | `make check-reset-domains` passes (2 violations on the RTL before); sign-off's crossing check passes with the core reset's entries narrowed to the synchronizers; `core_reset_view` passes, and fails on the RTL before |
| The message model | a starvation property that the allocation without the hold fails | `make model`: no error with the hold (2,134,132 states), and the invariant fails in 18 steps without it |
| Every level from one build | SIGNOFF PASS | all six levels SIGNOFF PASS, `lsq_top-b` in a second run on the same build |

## Status

Release 1.6 is the commit that records the figures of the release build in
`runs/signoff.csv`. That build's `make signoff` (from 09:38) laid out every
level from the RTL and gave SIGNOFF PASS for `lsq_bank-a`, `lsq_bank_950`,
`lsq_bank-b`, `lsq_top-a` and `lsq_top_950` (the tops 10:41 to 12:08). The
run of `lsq_top-b` was killed by the kernel for lack of memory at its DRC,
after every group before it had passed, beside own checks that ran at the
same time. It was run again whole on the same build (12:24 to 12:54) and
gave SIGNOFF PASS, so every level of the release passed sign-off in this
build. Revision b's own checks that read that run were run after it:
check-ir (1.12% across the levels), flat timing (+36.9 ps setup, +5.5 ps hold), the exception counts, the abstract, the pin order, 54 model timing figures within 10 ps, and the flow's paths within 0.6 ps of sign-off, all PASS. Every other own check of both revisions and of the grade passed
on that build, after one fault case's expected
message, which named a count of spare groups that the layout sets, was
corrected (commit 439aa5a), and after the grade's flat timing, two of
whose sessions the same lack of memory killed, was run again (record 020).
`bash .ci/run` passed on a clean clone of commit 2a17a58 (37 minutes,
"ci: 10 passed, 0 failed"); the later commits change documents, pictures,
run records, the table of exception counts and that expected message, none
of which CI reads. `signoff/pending` is empty.

Closed: the specification, interface, integration notes and review table,
with rows E1 and E2; the two Murphi models, the message model with its
starvation invariant; the RTL of both levels with `BLOOM_COUNTERS` = 128,
the change of function of release 1.3 and both mends of release 1.6; the
testbenches of the top and of the partition with their reference models,
coverage and mutants at the bar, all in CI; constraints by mode with a
table of every timing exception; synthesis, floorplan, power grid, scan,
spare groups, placement, clock trees, routing, ECO rounds and GDS of both
revisions and of the grade, from the RTL; the project's own checks, each
seen to fail on a bad input, the reset domains of the top among them.

Open and known weaknesses:

- The tops' release runs (`signoff run ... --release`) were not made for
  release 1.6, and `make handoff` did not collect the views into
  `build/handoff`. The own checks built and checked the hand-off views of
  revisions a and b; the grade's views were not built or checked for this
  release.
- The grade's top starts detailed routing from -90 ps at global route,
  where global routing reads its tree about 70 ps later than detailed
  routing does (record 020); detailed routing and the ECO reached
  +13.3 ps at sign-off.
- Clock skew at SS over the top's own registers is 90.1 ps in revision a,
  49.9 ps in revision b and 66.1 ps in the grade; only port registers have
  a bound, and all three meet it (50.7 and 31.4 ps of 55.6 ps, 38.4 ps of
  52.6 ps).
- The tops' power and drop count every partition at the power of the
  partition's own workload, one bank at full rate, so both are upper
  bounds (Integration, Supplies and power). The register files' power is
  what their Liberty and the specification's figures state, an estimate.
- A reset of one cycle at the partition's pins leaves its filter counters
  uncleared; the specification asks for two cycles, and the top always
  applies at least 40. The partition's testbench keeps to the top's traffic
  and does not exercise scan (Verification, Not covered).
- Top mutants 10 and 17 stand as equivalent by argument in part. The filter
  group gate proofs use a model of the entry array and were not rerun on
  the RTL with the hold, which only withholds allocations (an argument).
  Partition mutant 99 is equivalent for resets of two cycles or more
  (Verification, Proofs on the changed RTL).
- `core_reset_view` checks at which `apb_clk` edges the APB side samples
  `core_rst_n`, at the sign-off clocks only; a simulation cannot show
  metastability. The message model's bound of three replays is a figure of
  the model, whose responses have no latency, and the pipeline model has no
  eviction (Protocol models).
- Sign-off takes at most twelve bench runs, so the new cases run inside
  existing runs: the eviction cases in the directed run, `core_reset_view`
  in the reset run, and the `count_freeze` cases in the filter run.
- The settings' `unscanned_pattern` (`flow/lsq_top.cfg.tcl`) also matches
  `u_core_reset_apb_sync`, whose flops are swapped and stitched like any
  plain flop; `check-scan-top` holds every flop but the two reset
  synchronizers' to the chains.
- The layout tool writes revision b's abstract in revision a's frame, so the
  hand-off moves it and the GDS to revision b's own origin
  (Integration, Hand-off views).
- `make signoff` runs three top sign-offs side by side (about 8 GB each),
  whose DRC decks take about two hours together; nothing in the Makefile
  guards memory or disk.


## Building and testing

Releases 1.0 to 1.5 are described in `runs/` (records 009, 012, 013, 015,
016 and 019) and build from their commits (1.3 from 835c8e4, 1.4 from
074667b, 1.5 from 599cdf3); the base of release 1.3 builds from commit
1952947 (record 014). Release 1.5's change in metal on the base of release
1.3, its base check and its measurement of the grade (`eco/`,
`flow/metal.tcl`, `signoff/lsq_top_base.toml`, `signoff/lsq_bank_base.toml`,
`signoff/lsq_top_metal_a.toml` and `_b.toml`, `scripts/base_hashes.py` and
`scripts/measure.mk`) stay in the tree, outside the build and CI; they run
at commit 599cdf3.

The project needs the team's synthesis, place-and-route, simulation and
equivalence tools, the sign-off command `signoff`, OpenROAD and OpenSTA,
Yosys with SymbiYosys and Z3, KLayout, Verilator, Python 3 and the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`. [tools/](tools/) names the tools, their
versions and which one runs each step. The Murphi models need Debian's
`rumur`.

| Command | What it does |
|---|---|
| `make ci` | The test command: design, bench, coverage and mutants at the top and at the partition, each with its own testbench, the partition's flow through placement, equivalence of the placed netlist, early sign-off of both levels, the floorplan check and the cheap own checks, and the grade's lock, description, bench and early sign-off of both its levels; prints `ci: N passed, N failed` |
| `make signoff` | From an empty `build/`: the layouts (both partitions side by side, then the tops of revisions a and b and the grade's side by side, each to GDS with its ECO rounds); then `signoff` on the partition of revision a and the grade's partition, the top of revision a beside the partition and top of revision b and the grade's top, each recording its figures in `runs/signoff.csv`; then `make own-checks` and `make own-checks-950` |
| `make ... GRADE=950` | The same targets for the 950 MHz grade (`lsq_bank_950` and `lsq_top_950`, in `build/lsq_bank_950/a` and `build/lsq_top_950/b`), for example `make final-top GRADE=950` |
| `make own-checks` | The project's own checks of both revisions: scan shift through every chain, SLVT share, IR drop across the levels, flat timing, the hand-off views against the layout and sign-off, the kept edges of revision b, the outline, the four-state reset, the reset domains of the top's synthesis, exceptions by name and their endpoint counts, revision b's APB unit in the west column, the flow's timing of the partitions' pins against sign-off, the counter gate proof, and each check on a bad input |
| `make own-checks-950` | The project's own checks of the grade, with `check-bank-ids` and each check on a bad input |
| `make handoff` | The hand-off views of both revisions in `build/handoff/a` and `build/handoff/b`, and with `GRADE=950` the grade's in `build/handoff/950` (see Integration, Hand-off views) |
| `make model` | Runs the two Murphi models, and the message model without the hold, which must fail (outside CI) |
| `make formal-checks` | The counter gate proof on the RTL, and the same proof failing with a gate enable without the freeze term (SymbiYosys) |
| `make layouts`, `make place-bank`, `make route-top REV=b` | Layout stages, one saved database per stage under `build/` |

`build/` is where every result goes. It is not committed, and every result
can be rebuilt from the committed files.
