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

![Revision a of lsq_top, routed](runs/lsq_top.png)

The specification is in [doc/](doc/): the design and its derived sizes
(`doc/specification.rst`), everything seen at the ports and registers
(`doc/interface.rst`), the integration notes for the core
(`doc/integration.rst`), the floorplan (`doc/floorplan.rst`), the review table
(`doc/design_review.rst`), the protocol models (`doc/protocol_models.rst`) and
the testbench (`doc/verification.rst`). Run records are in [runs/](runs/).

## Targets and results

Release 1.2 is signed off. Figures come from one `make signoff` on an empty
`build/` at commit 54fe0a5, with the locked limits and testbench beside the
checkout (record 013): the partition's whole run `signoff run
signoff/lsq_bank.toml -D rev=a` (and `-D rev=b`, on the same partition
layout) and the tops' whole runs `signoff run signoff/lsq_top.toml -D rev=a`
and `-D rev=b`. All four gave SIGNOFF PASS, with the lock applicable, and so
did the release runs (`--release`) of the same build. Checks marked "own"
are the project's scripts of `make own-checks` on that build.

| Target | Specification | Partition | Top, revision a | Top, revision b |
|---|---|---|---|---|
| Core clock, SS 0.63 V 100 C, 5% OCV, setup | 1.111 ns, slack at least 0 | +38.4 ps | +55.5 ps | +10.3 ps |
| Hold at FF, both modes (SS and TT also judged) | slack at least 0 | +11.4 ps | +4.3 ps | +12.8 ps (removal of `apb_rst_n` in shift mode), +17.3 ps in func mode |
| Port register skew, func mode | within 5% of the period (55.6 ps) | 7.2 ps | 20.1 ps | 41.5 ps |
| Clock skew at SS, the top's own registers | none set | 22.7 ps | 77.8 ps | 65.5 ps |
| Static IR drop, VDD (VSS) | 3% in all: partition 2.0%, top 1.0% | 0.46% (0.45%) | 0.61% (0.63%), 1.08% (1.08%) with the partition (own) | 0.61% (0.56%), 1.08% (1.01%) with the partition (own) |
| Loads and stores per cycle, distinct banks | 3.0 and 2.0 | | 3.000 and 2.000 | 3.000 and 2.000 |
| Load verdict, forwarded data, violation latency | at most 7, 8 and 8 cycles | | 7, 8, 8 | 7, 8, 8 |
| SLVT share (own) | at most 35% of cells | 0.8% | 33.9%, block 2.6% | 32.9%, block 2.9% |
| Partition utilization at the start (own) | 52% | 51.86% | | |
| Outline (own and goal) | rectangle 2.2:1, b without the bottom tenth | 130.896 x 112.320 um, 14,702.2 um2 | 646.272 x 293.760 um, 2.200:1, 189,848.9 um2 | 646.272 x 259.200 um, 167,513.7 um2 |
| Channels between partitions (own) | at most 12 um | | 11.664 um, spine 11.880 um | the same |
| Flat timing of both levels (own), SS setup, FF hold | slack at least 0 | | +60.7 ps, +4.3 ps | +10.3 ps, +11.4 ps |
| Routing layers | partition M1-M5, top M1-M7 | no router or DRC violation | no router or DRC violation | no router or DRC violation |
| Placed cells | about 192,000 planned for the block (partition 22,000, top 16,000) | 40,819 (34,306 from synthesis) | 18,852 of the top, 345,404 in the block | 21,919 of the top, 348,471 in the block |
| Mutants, all modules and control (release runs) | 85% and 70% | 100% and 95% | 93% and 90% | 93% and 90% |
| Coverage | 90% of lines and branches | 100% and 100% | 100% and 100% | 100% and 100% |
| Power, typical corner, workload | none set | 26.7 mW (the partition's workload) | 227.5 mW, counting each partition at 26.7 mW | 229.1 mW, the same way |

Release 1.2 also had targets of its own for the partition and the block,
all met (record 013):

| Target of release 1.2 | Bound | Release 1.1 | Release 1.2 |
|---|---|---|---|
| Placed cells of the partition | at most 42,000 | 46,393 | 40,819 |
| Hold cells of the partition, of them on scan inputs | at most 1,500 and 500 | 5,454 and 4,859 | 769 and 24 |
| Cell area of the partition (`cell_area_um2`) | at most 7,380 um2 | 7,687.9 um2 | 7,290.5 um2 |
| Power of the partition (`power_mw`) | at most 30.6 mW | 32.2 mW | 26.7 mW |
| Placed cells of revision a's block | at most 356,000 | 390,038 | 345,404 |
| Partition setup at SS, hold at FF at every level | at least +20 ps, at least +2 ps | | see above |

The block's size is its placed cells, eight partitions and the top: 345,404
in revision a and 348,471 in revision b, against the 192,000 planned. The
partition holds more cells than planned because its flops alone (10,856
with 128 filter counters) exceed the plan's count, and the flush and head
compares of 256 entries add as much again. Sign-off's figure
`all_levels_cells` counts the logic cells of synthesis alone. The
specification gives the corrected size, and records 008 and 013 break the
growth from synthesis down by class. `scripts/count_cells.py` counts cells
and hold cells from a DEF.

The partition's figures of bench, coverage, mutants and power come from
its own testbench at its pins, whose workload sends one bank a load and a
store in every cycle. The top's testbench keeps the block's workload.

## Status

Release 1.2 is commit 9a23acf, which adds the figures of the clean build of
commit 54fe0a5 to `runs/signoff.csv`. `make signoff` on an empty `build/`
at commit 54fe0a5, with the locked files beside the checkout, rebuilt the
partition and both tops, `signoff` gave SIGNOFF PASS for `lsq_bank-a`,
`lsq_bank-b`, `lsq_top-a` and `lsq_top-b`, and `make own-checks` passed
(record 013). At commit 9a23acf, `signoff run signoff/NAME.toml -D rev=REV
--release` ran on that build for every level and each gave SIGNOFF PASS, and
`make handoff` built the views of both revisions from it. The commits after
9a23acf change documents and run records only. `bash .ci/run` passed on
clean clones of commits 54fe0a5 and dbbebac. `signoff/pending` is empty. A
first clean build, of commit dc40e9c, gave SIGNOFF PASS at every level but
failed the own SLVT check on revision a's top (35.1%), so the ECO now keeps
each level under 34%.

Changes since release 1.1 (commit 1280b72, record 012), all in record 013:

- Each register file's read clock is gated by its read enable (RTL change
  at commit 562ede4, review T5), because the kit's register files draw
  their clock pins' energy at every edge and were 46% of the partition's
  power. The partition draws 26.7 mW on its workload (32.2 mW before).
- The scan chains are stitched again after the clock tree, in the order of
  a walk of the tree, and the partition's leaf clusters follow the measured
  spans of its clock gates' registers (32 sinks within 60 um). The partition
  holds 40,819 cells (46,393), 769 hold cells (5,454), 24 of them on scan
  chains (4,859), and 1,815 clock tree cells (2,746).
- Flat timing reads hold inside each partition copy as the partition does
  alone, so the partition's hold margin is 3 ps (6 ps).
- The layout flow's merged mode gives the reset pins shift mode's delays,
  so hold repair sees the removal of `apb_rst_n` (revision b, shift mode,
  FF: +12.8 ps, +0.3 ps before; review T4).
- Global routing goes on from its best repair round, and the top's ECO
  repairs setup with a 30 ps margin, takes hold buffers off paths under it,
  and keeps each level's SLVT share under 34%.

The RTL is frozen at commit 562ede4, and the outline stands in the
specification and in the limits as a goal on `die_area_um2`.

Closed: the specification, interface, integration notes and review table;
the two Murphi models; the RTL of both levels with `BLOOM_COUNTERS` = 128;
the testbenches of the top and of the partition with their reference
models, coverage and mutants at the bar, all in CI; constraints by mode with
a table of every timing exception; synthesis, floorplan, power grid, scan,
placement, clock trees, routing, ECO rounds and GDS of both revisions; the
hand-off views of both revisions (`make handoff`) and their own checks; the
project's own checks, each seen to fail on a bad input; the targets of
release 1.2.

Open and known weaknesses:

- Revision b's setup margin is +10.3 ps, on west inputs whose paths still
  carry hold buffers, and this flow's timer reads those port paths 14 to 20
  ps better than sign-off, which the ECO's 30 ps margin covers (record 013).
  Revision b's APB unit's registers lie in the channel between banks 0 and
  1, not in the west column that the plan gives them, because every layout
  that held them there missed setup at global route.
- Revision b's port register skew in func mode rose to 41.5 ps (22.8 ps),
  within its 55.6 ps bound, at the verdict output registers. Its clock skew
  rose to 65.5 ps (54.2 ps). The top's tree was rebuilt for the partition's
  shorter insertion delay, and the cause within it was not analysed.
- The tops' power and drop count every partition at the power of the
  partition's own workload, one bank at full rate (26.7 mW), where the
  block's workload spreads its traffic over eight banks, so both are upper
  bounds (Integration, Supplies and power). The register files' power is
  what their Liberty and the specification's figures state, an estimate.
- A reset of one cycle at the partition's pins leaves its filter counters
  uncleared; the specification asks for two cycles, and the top always
  applies at least 40. The partition's testbench keeps to the top's traffic
  and does not exercise scan (Verification, Not covered).
- Top mutants 10 (a row clock inverted) and 17 (a counter gate enable stuck
  at 1) stand as equivalent by argument, in part or in whole, and the filter
  group gate proofs use a model of the entry array (Verification, Mutants).
  Partition mutant 97 is equivalent for resets of two cycles or more.
- The layout tool writes revision b's abstract in revision a's frame, so the
  hand-off moves it and the GDS to revision b's own origin
  (Integration, Hand-off views).
- The partition's wire grew by 6.5% (335,994 um) with the scan chains in
  tree order, whose links between branches are longer than by place.

## Building and testing

The project needs the team's synthesis, place-and-route, simulation and
equivalence tools, the sign-off command `signoff`, OpenROAD and OpenSTA,
Yosys, KLayout, Verilator, Python 3 and the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`. [tools/](tools/) names the tools, their
versions and which one runs each step. The Murphi models need Debian's
`rumur`.

| Command | What it does |
|---|---|
| `make ci` | The test command: design, bench, coverage and mutants at the top and at the partition, each with its own testbench, the partition's flow through placement, equivalence of the placed netlist, early sign-off of both levels, the floorplan check and the cheap own checks; prints `ci: N passed, N failed` |
| `make signoff` | From an empty `build/`: the partition, then both revisions' tops side by side, each to GDS with its ECO rounds; then `signoff` on the partition of revision a, the top of revision a beside the partition and top of revision b, each recording its figures in `runs/signoff.csv`; then `make own-checks` |
| `make own-checks` | The project's own checks of both revisions: scan shift through every chain, SLVT share, IR drop across the levels, flat timing, the hand-off views against the layout and sign-off, the kept edges of revision b, the outline, the four-state reset, and each check on a bad input |
| `make handoff` | The hand-off views of both revisions in `build/handoff/a` and `build/handoff/b` (see Integration, Hand-off views) |
| `make model` | Runs the two Murphi models (outside CI) |
| `make layouts`, `make place-bank`, `make route-top REV=b` | Layout stages, one saved database per stage under `build/` |

`build/` is where every result goes. It is not committed, and every result
can be rebuilt from the committed files.
