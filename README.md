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

Figures come from one `make signoff` on an empty `build/` at commit aea5ad0
(record 009): the partition's whole run `signoff run signoff/lsq_bank.toml
-D rev=a` (and `-D rev=b`, on the same partition layout) and the tops' whole
runs `signoff run signoff/lsq_top.toml -D rev=a` and `-D rev=b`. All four
gave SIGNOFF PASS, and so did the release runs (`--release`) of the same
build at commit 0926f6a, which repeat every figure below and add the
testbench's later cases to the mutant figures. Checks marked "own" are the
project's scripts of `make own-checks` (see Status for the commit they ran
at).

| Target | Specification | Partition | Top, revision a | Top, revision b |
|---|---|---|---|---|
| Core clock, SS 0.63 V 100 C, 5% OCV, setup | 1.111 ns, slack at least 0 | +35.6 ps | +14.3 ps | +59.8 ps |
| Hold at FF (SS and TT also judged) | slack at least 0 | +7.9 ps | +1.7 ps | +2.4 ps |
| Port register skew | within 5% of the period (55.6 ps) | 11.6 ps | 47.0 ps | 30.4 ps |
| Static IR drop, VDD (VSS) | 3% in all: partition 2.0%, top 1.0% | 0.62% (0.59%) | 0.62% (0.57%), 1.24% with the partition (own) | 0.70% (0.75%), 1.32% with the partition (own) |
| Loads and stores per cycle, distinct banks | 3.0 and 2.0 | | 3.000 and 2.000 | 3.000 and 2.000 |
| Load verdict, forwarded data, violation latency | at most 7, 8 and 8 cycles | | 7, 8, 8 | 7, 8, 8 |
| SLVT share (own) | at most 35% of cells | 4.4% | 26.4%, block 5.5% | 28.2%, block 5.7% |
| Partition utilization at the start (own) | 52% | 51.86% | | |
| Outline (own and goal) | rectangle 2.2:1, b without the bottom tenth | 130.896 x 112.320 um, 14,702.2 um2 | 646.272 x 293.760 um, 2.200:1, 189,848.9 um2 | 646.272 x 259.200 um, 167,513.7 um2 |
| Channels between partitions (own) | at most 12 um | | 11.664 um, spine 11.880 um | the same |
| Flat timing of both levels (own), SS setup, FF hold | slack at least 0 | | +20.4 ps, +1.7 ps | +59.8 ps, +2.4 ps |
| Routing layers | partition M1-M5, top M1-M7 | no router or DRC violation | no router or DRC violation | no router or DRC violation |
| Cells placed (synthesized) | partition 22,000 and top 16,000 planned | 46,393 (34,405) | 18,894 (7,444), 282,597 at all levels | 20,769 (7,444) |
| Mutants, all modules and control (release runs) | 85% and 70% | 100% and 90% | 93% and 90% | 93% and 90% |
| Coverage | 90% of lines and branches | | 100% and 100% | 100% and 100% |
| Power, typical corner, workload | none set | 27.0 mW | 229.6 mW | 231.1 mW |

The partition holds more cells than planned because its flops alone (10,856
with 128 filter counters) exceed the plan's count, and the flush and head
compares of 256 entries add as much again. The specification gives the
corrected size, and record 008 breaks the growth from synthesis down by
class.

## Status

Both revisions are signed off at both levels from one clean build. `make
signoff` on an empty `build/` at commit aea5ad0 rebuilt the partition and
both tops to GDS, their ECO rounds included, and `signoff` gave SIGNOFF PASS
for `lsq_bank-a`, `lsq_bank-b`, `lsq_top-a` and `lsq_top-b` (record 009).
Its own-checks stage found faults in three of the project's own checks, which
were mended in the scripts alone. `make own-checks` then passed on the same
build at commit 40cd393, except the Liberty model check of revision b, which
passed at commit f9987fe after it learned to time the port groups that
sign-off does not list. No flow, constraint or RTL file changed after
aea5ad0, and the layouts of every later commit are those of that build.
`signoff/pending` is empty.

Release 1.0 is commit 0926f6a. Its release runs, `signoff run
signoff/NAME.toml -D rev=REV --release` on every level, ran on the clean
build above at that commit (15:33 to 16:54, 81 minutes, by `make
signoff-runs SIGNOFF_RECORD=--release`) and each gave SIGNOFF PASS with its
figures within the record of `runs/signoff.csv`. `make handoff` then built
the views of both revisions from that build. The commits after it change
documents and run records only.

The RTL is frozen at commit 14cbdde, and the outline stands in the
specification and in the limits as a goal on `die_area_um2`.

Closed: the specification, interface, integration notes and review table;
the two Murphi models; the RTL of both levels with `BLOOM_COUNTERS` = 128;
the testbench with its reference model, coverage and mutants at the bar, all
in CI; constraints by mode with a table of every timing exception; synthesis,
floorplan, power grid, scan, placement, clock trees, routing, ECO rounds and
GDS of both revisions; the hand-off views of both revisions (`make handoff`)
and their own checks; the project's own checks, each seen to fail on a bad
input.

Open and known weaknesses:

- Partition mutant 92 (`b_valid` of the load pipeline stuck at 1) survives.
  The top masks the partition's status by its port bits, and a monitor at the
  partition's pins, which catches it, is refused by sign-off's design check
  because a bench may not reach inside the design. A bench of the
  partition's own would be needed (Verification, Mutants).
- Top mutants 10 (a row clock inverted) and 17 (a counter gate enable stuck
  at 1) stand as equivalent by argument, in part or in whole, and the filter
  group gate proofs use a model of the entry array (Verification, Mutants).
- Revision b's top reads 137.5 ps of clock skew at SS against 83.2 ps in
  revision a. Sign-off sets no bound on it and its port register skew passes,
  but the cause was not analysed. Its hold margin at FF is +2.4 ps.
- The layout tool writes revision b's abstract in revision a's frame, so the
  hand-off moves it and the GDS to revision b's own origin
  (Integration, Hand-off views).

## Building and testing

The project needs the team's synthesis, place-and-route, simulation and
equivalence tools, the sign-off command `signoff`, OpenROAD and OpenSTA,
Yosys, KLayout, Verilator, Python 3 and the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`. [tools/](tools/) names the tools, their
versions and which one runs each step. The Murphi models need Debian's
`rumur`.

| Command | What it does |
|---|---|
| `make ci` | The test command: design, bench, coverage and mutants at the top, bench of the partition, the partition's flow through placement, equivalence of the placed netlist, early sign-off of both levels, the floorplan check and the cheap own checks; prints `ci: N passed, N failed` |
| `make signoff` | From an empty `build/`: the partition, then both revisions' tops side by side, each to GDS with its ECO rounds; then `signoff` on the partition of revision a, the top of revision a beside the partition and top of revision b, each recording its figures in `runs/signoff.csv`; then `make own-checks` |
| `make own-checks` | The project's own checks of both revisions: scan shift through every chain, SLVT share, IR drop across the levels, flat timing, the hand-off views against the layout and sign-off, the kept edges of revision b, the outline, the four-state reset, and each check on a bad input |
| `make handoff` | The hand-off views of both revisions in `build/handoff/a` and `build/handoff/b` (see Integration, Hand-off views) |
| `make model` | Runs the two Murphi models (outside CI) |
| `make layouts`, `make place-bank`, `make route-top REV=b` | Layout stages, one saved database per stage under `build/` |

`build/` is where every result goes. It is not committed, and every result
can be rebuilt from the committed files.
