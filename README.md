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

Release 1.7 mends two faults of release 1.6 in the partition's RTL (Design
review, E3 and E4, and H3 from the review of the mend) and lays out every
level again from it: both revisions at 900 MHz and the 950 MHz grade. Figures
come from one build, a fresh clone with an empty `build/` and the locked
limits beside the checkout (record 021). `make layouts` made every level's
layout from the files of commit 21c62cd. The whole sign-off run
`signoff run signoff/lsq_bank.toml -D rev=a` ran at commit a887186, and
`-D rev=b`, `signoff/lsq_bank_950.toml`, `signoff/lsq_top.toml -D rev=a`
and `-D rev=b` and `signoff/lsq_top_950.toml` at commit e80ce35, in the
order and overlap of `make signoff-runs`. The two commits differ only in the
top's testbench and documents, and no layout reads either. Checks marked
"own" are the project's scripts of `make own-checks` and `make
own-checks-950` on that build at commit e80ce35, the exception counts again
at commit 8d617f3 once their table had been derived from these layouts.

| Target | Specification | Partition | Top, revision a | Top, revision b | Grade 950: partition, top |
|---|---|---|---|---|---|
| Core clock, SS 0.63 V 100 C, 5% OCV, setup | 1.111 ns (grade 1.0526 ns), slack at least 0 | +24.3 ps | +4.8 ps | +20.7 ps | +27.5 ps, +33.3 ps |
| Hold at FF, both modes (SS and TT also judged) | slack at least 0 | +12.4 ps | +5.0 ps | +5.4 ps | +10.1 ps, +4.2 ps |
| Port register skew, func mode | within 5% of the period (55.6 ps, grade 52.6 ps) | 14.7 ps | 27.2 ps | 37.7 ps | 13.3 ps, 44.4 ps |
| Clock skew at SS, each level's own registers | none set | 28.7 ps | 45.2 ps | 60.3 ps | 26.3 ps, 70.9 ps |
| Static IR drop, VDD (VSS) | 3% in all: partition 2.0%, top 1.0% | 0.46% (0.45%) | 0.62% (0.57%), 1.08% (1.01%) with the partition (own) | 0.75% (0.69%), 1.21% (1.14%) with the partition (own) | 0.49% (0.47%), 0.72% (0.72%), 1.20% (1.19%) together (own) |
| Loads and stores per cycle, distinct banks | 3.0 and 2.0 | | 3.000 and 2.000 | 3.000 and 2.000 | 3.000 and 2.000 |
| Load verdict, forwarded data, violation latency | at most 7, 8 and 8 cycles | | 7, 8, 8 | 7, 8, 8 | 7, 8, 8 |
| SLVT share (own) | at most 35% of cells | 0.4% | 24.4%, block 1.9% | 27.5%, block 2.1% | 7.0%, 26.9%, block 8.1% |
| Partition utilization at the start (own) | 52% | 52.53% | | | 52.54% |
| Outline (own and goal) | rectangle 2.2:1, b without the bottom tenth | 130.896 x 112.320 um, 14,702.2 um2 | 646.272 x 293.760 um, 2.200:1, 189,848.9 um2 | 646.272 x 259.200 um, 167,513.7 um2 | 130.896 x 112.320 um, 646.272 x 259.200 um |
| Channels between partitions (own) | at most 12 um | | 11.664 um, spine 11.880 um | the same | the same |
| Flat timing of both levels (own), SS setup, FF hold | slack at least 0 | | +4.8 ps, +5.0 ps | +23.6 ps, +5.4 ps | +33.3 ps, +4.2 ps |
| Routing layers | partition M1-M5, top M1-M7 | no router or DRC violation | no router or DRC violation | no router or DRC violation | no router or DRC violation |
| Placed cells | about 192,000 planned for the block (partition 22,000, top 16,000) | 42,111 (34,995 from synthesis), 375 of them spares | 23,597 of the top, 360,485 in the block | 22,722 of the top, 359,610 in the block | 42,804 (34,749), 20,652 of the top, 363,084 in the block |
| Mutants, all modules and control | 85% and 70% | 100% and 95% | 93% and 95% | 93% and 95% | 100% and 95%, 93% and 95% |
| Coverage | 90% of lines and branches | 100% and 100% | 100% and 100% | 100% and 100% | 100% and 100% |
| Power, typical corner, workload | none set | 27.0 mW (the partition's workload) | 230.9 mW, counting each partition at 27.0 mW | 230.8 mW, the same way | 28.4 mW, 243.0 mW the same way |

Release 1.7 had targets of its own (record 021):

| Target of release 1.7 | Bound | Result |
|---|---|---|
| The operation at `rob_head` whose set has no free way | takes a way of its set on its first issue that is not replayed for a collision after a way of the set has become free, for every operation of its tag and whatever made the ways busy | top `head_two_sets` and `head_replay_two` and partition `case_head_two_sets` and `case_head_replay_two` pass; on the RTL before the mend the head is never taken (top, 40 issues; partition loads, 1,000 cycles) |
| A flush that covers the held tag | ends every hold of it in its own cycle, in every bank and array, and a refusal in that cycle starts none | top `hold_flush_end` and the partition's flush part of `case_hold_edges` pass; the latter fails on the RTL of commit 1a1b468 |
| The message model | a refusal bound that a hold started only by an eviction fails, and a starvation bound that one hold for each array fails | `make model`: no error (3,324,226 states); `hold_on_eviction` fails in 21 steps and `one_hold` in 19 |
| Every level from one build | SIGNOFF PASS | all six levels SIGNOFF PASS; one own check misses (see Status) |

## Status

Release 1.7 is the commit that records the figures of the release build in
`runs/signoff.csv`. That build laid out every level from the RTL
and gave SIGNOFF PASS for `lsq_bank-a`, `lsq_bank_950`, `lsq_bank-b`,
`lsq_top-a`, `lsq_top-b` and `lsq_top_950` (the tops 15:59 to 17:09, side by
side). Every own check of the grade passed. Of the own checks of both
revisions, all passed but two. The exception counts of both revisions
failed on the table's partition row (10,893 endpoints of the partition's
`scan_en` case analysis, 11,007 in the new layout); the table was derived
again from these layouts (commit a983a61) and both revisions' counts then
passed on the same build. The model check of revision a fails: its Liberty
model reads the worst `sti` hold slack at SS 10.6 ps above sign-off's,
against the check's tolerance of 10 ps, and it stands in `signoff/pending`.
The design is therefore not signed off, although every level passed
sign-off in one build. `bash .ci/run` passed on a clean clone of commit
e80ce35 (32 minutes, "ci: 10 passed, 0 failed") and again on one of
commit 36c42e0, which records these figures (26 minutes, the same line);
the commits after it change only this README.

Closed: the specification, interface, integration notes and review table,
with rows E1 to E4 and H1 to H4; the two Murphi models, the message model
with its starvation and refusal invariants; the RTL of both levels with
`BLOOM_COUNTERS` = 128, the change of function of release 1.3, both mends
of release 1.6 and the held sets of release 1.7; the testbenches of the top
and of the partition with their reference models, coverage and mutants at
the bar, all in CI; constraints by mode with a table of every timing
exception; synthesis, floorplan, power grid, scan, spare groups, placement,
clock trees, routing, ECO rounds and GDS of both revisions and of the
grade, from the RTL; the project's own checks, each seen to fail on a bad
input, the reset domains of the top among them.

Open and known weaknesses:

- Revision a's top model check misses by 0.6 ps (`signoff/pending`): the
  Liberty model reads `sti` hold at SS as +118.2 ps where sign-off reads
  +107.6 ps, on a path of 166 ps from the port through three hold buffers.
  The cause in the model's hold table was not analysed further.
- The tops' release runs (`signoff run ... --release`) were not made for
  release 1.7, and `make handoff` did not collect the views into
  `build/handoff`. The own checks built and checked the hand-off views of
  revisions a and b; the grade's views were not built or checked for this
  release.
- Revision a's top has +4.8 ps of setup slack at sign-off, and revision
  b's top starts detailed routing from -70 ps at global route, where
  global routing reads its tree about 50 ps later than the tree and
  detailed routing do (record 021). Sign-off reads +20.7 ps there.
- The drain frees the lowest index first, so draining entries of lower
  index can delay the way that the head waits for (Design review, H1), and
  an operation of the head's tag that loses a collision to another one of
  its tag starts no hold (H2). Both waits are bounded and stated in
  Interface, and neither is driven by the testbenches.
- The pass of `hold_flush_end` that catches a mutant of the hold's flush
  compare flushes from a tag older than `rob_head`, which Integration
  forbids a core to send; Interface gives its outcome.
- Clock skew at SS over the top's own registers is 45.2 ps in revision
  a, 60.3 ps in revision b and 70.9 ps in the grade; only port
  registers have a bound, and all three meet it.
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
  the RTL with the held sets, which only withhold allocations (an
  argument). Partition mutant 99 is equivalent for resets of two cycles or
  more (Verification, Proofs on the changed RTL).
- `core_reset_view` checks at which `apb_clk` edges the APB side samples
  `core_rst_n`, at the sign-off clocks only; a simulation cannot show
  metastability. The message model's bounds are figures of the model, whose
  responses have no latency; it has one set, and the pipeline model has no
  eviction or hold (Protocol models).
- Sign-off takes at most twelve bench runs, so the new cases run inside
  existing runs: the hold cases in the directed run, `core_reset_view` in
  the reset run, and the `count_freeze` cases in the filter run.
- The settings' `unscanned_pattern` (`flow/lsq_top.cfg.tcl`) also matches
  `u_core_reset_apb_sync`, whose flops are swapped and stitched like any
  plain flop; `check-scan-top` holds every flop but the two reset
  synchronizers' to the chains.
- The layout tool writes revision b's abstract in revision a's frame, so the
  hand-off moves it and the GDS to revision b's own origin
  (Integration, Hand-off views).
- `make signoff` runs three top sign-offs side by side (about 8 GB each),
  whose DRC decks take about an hour together; nothing in the Makefile
  guards memory or disk.
- `doc/verification.rst` still describes some earlier runs beside the
  current ones, and `runs/signoff.csv` keeps rows of release 1.4's base and
  metal configurations, which are no longer built.

## Building and testing

Releases 1.0 to 1.6 are described in `runs/` (records 009, 012, 013, 015,
016, 019 and 020) and build from their commits (1.3 from 835c8e4, 1.4 from
074667b, 1.5 from 599cdf3, 1.6 from 2a17a58); the base of release 1.3 builds from commit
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
| `make model` | Runs the two Murphi models, and three variants of the message model, each of which must fail: without the hold, with a hold that only an eviction starts, and with one hold for each array (outside CI) |
| `make formal-checks` | The counter gate proof on the RTL, and the same proof failing with a gate enable without the freeze term (SymbiYosys) |
| `make layouts`, `make place-bank`, `make route-top REV=b` | Layout stages, one saved database per stage under `build/` |

`build/` is where every result goes. It is not committed, and every result
can be rebuilt from the committed files.
