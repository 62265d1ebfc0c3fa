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
The 950 MHz grade (1.0526 ns, levels `lsq_bank_950` and `lsq_top_950`) is a
new layout of the released function for the next stepping, in revision b's
outline and with revision b's pins.

![Revision a of lsq_top, routed](runs/lsq_top.png)

The base's spare cell groups (red) over the top's channels and strips, and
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

Release 1.5 adds the 950 MHz grade and keeps release 1.4 as it was. Figures
come from one `make signoff` on an empty `build/` at commit 91b829f, with
the locked limits beside the checkout (record 019). It rebuilt every 900 MHz
base byte for byte as `eco/base.sha256` records it (`make base-check`),
made the change of function in metal on both tops, laid out the grade, and
ran the whole runs `signoff run signoff/lsq_bank.toml -D rev=a` (and `-D
rev=b`), `signoff/lsq_top.toml -D rev=a` and `-D rev=b`,
`signoff/lsq_bank_950.toml` and `signoff/lsq_top_950.toml`. Checks marked
"own" are the project's scripts of `make own-checks` and `make
own-checks-950` on that build. The 900 MHz layouts are release 1.4's byte
for byte, and so are their figures.

| Target | Specification | Partition | Top, revision a | Top, revision b | Grade 950: partition, top |
|---|---|---|---|---|---|
| Core clock, SS 0.63 V 100 C, 5% OCV, setup | 1.111 ns (grade 1.0526 ns), slack at least 0 | +20.1 ps | +47.9 ps | +39.4 ps | +21.2 ps, +32.8 ps |
| Hold at FF, both modes (SS and TT also judged) | slack at least 0 | +12.1 ps | +4.4 ps | +6.0 ps | +10.8 ps, +10.1 ps |
| Port register skew, func mode | within 5% of the period (55.6 ps, grade 52.6 ps) | 8.3 ps | 42.9 ps | 30.1 ps | 12.3 ps, 26.8 ps |
| Clock skew at SS, each level's own registers | none set | 22.9 ps | 97.3 ps | 92.3 ps | 27.3 ps, 50.0 ps |
| Static IR drop, VDD (VSS) | 3% in all: partition 2.0%, top 1.0% | 0.46% (0.45%) | 0.61% (0.59%), 1.07% (1.03%) with the partition (own) | 0.61% (0.58%), 1.07% (1.02%) with the partition (own) | 0.49% (0.47%), 0.66% (0.62%), 1.14% (1.09%) together (own) |
| Loads and stores per cycle, distinct banks | 3.0 and 2.0 | | 3.000 and 2.000 | 3.000 and 2.000 | 3.000 and 2.000 |
| Load verdict, forwarded data, violation latency | at most 7, 8 and 8 cycles | | 7, 8, 8 | 7, 8, 8 | 7, 8, 8 |
| SLVT share (own) | at most 35% of cells | 1.0% | 27.9%, block 2.7% | 26.3%, block 2.6% | 1.8%, 26.5%, block 3.3% |
| Partition utilization at the start (own) | 52% | 51.86% | | | 51.87% |
| Outline (own and goal) | rectangle 2.2:1, b without the bottom tenth | 130.896 x 112.320 um, 14,702.2 um2 | 646.272 x 293.760 um, 2.200:1, 189,848.9 um2 | 646.272 x 259.200 um, 167,513.7 um2 | 130.896 x 112.320 um, 646.272 x 259.200 um |
| Channels between partitions (own) | at most 12 um | | 11.664 um, spine 11.880 um | the same | the same |
| Flat timing of both levels (own), SS setup, FF hold | slack at least 0 | | +47.9 ps, +4.4 ps | +39.4 ps, +6.0 ps | +32.8 ps, +10.1 ps |
| Routing layers | partition M1-M5, top M1-M7 | no router or DRC violation | no router or DRC violation | no router or DRC violation | no router or DRC violation |
| Placed cells | about 192,000 planned for the block (partition 22,000, top 16,000) | 40,841 (34,306 from synthesis), 375 of them spares | 21,902 of the top, 348,630 in the block | 21,753 of the top, 348,481 in the block | 41,873 (34,399), 21,331 of the top, 356,315 in the block |
| Mutants, all modules and control | 85% and 70% | 100% and 95% | 93% and 90% | 93% and 90% | 100% and 95%, 93% and 90% |
| Coverage | 90% of lines and branches | 100% and 100% | 100% and 100% | 100% and 100% | 100% and 100% |
| Power, typical corner, workload | none set | 26.6 mW (the partition's workload) | 227.4 mW, counting each partition at 26.6 mW | 227.5 mW, the same way | 28.5 mW, 243.8 mW the same way |

Release 1.5 had targets of its own for the grade (records 017 to 019):

| Target of release 1.5 | Bound | Grade 950 |
|---|---|---|
| Every check of sign-off at the locked limits, both levels | SIGNOFF PASS | `lsq_bank_950` and `lsq_top_950` SIGNOFF PASS |
| The four 900 MHz levels from the same build | SIGNOFF PASS, every base equal to `eco/base.sha256` | all four, and `make base-check` passed (6 files) |
| Setup at SS, hold at FF, each level | at least +10 ps and +2 ps | partition +21.2 and +10.8 ps, top +32.8 and +10.1 ps |
| Func port register skew, each level | within 52.6 ps | 12.3 and 26.8 ps |
| SLVT, each level and the block (own) | at most 35% | 1.8%, 26.5%, 3.3% |
| Static IR drop (own) | partition 2.0%, top 1.0%, together 3% | 0.49%, 0.66%, 1.14% |
| Channels, layers, DRC and router violations | 12 um, M1-M5 and M1-M7, none | 11.664 um, spine 11.880 um, none |
| Spare reach, both levels (own) | at most 25 um | 22.38 and 22.19 um |
| Kept edges against revision a, south pins against revision b (own) | empty, in b's order | empty (102 north, 219 east, 563 west pins), 223 south pins in b's order |
| The APB unit's registers (own) | in the west column | all, `count_freeze` among them |
| Every register on a chain (own) | the change's flops scanned | 69 of 69 top chains and 8 of 8 partition chains shift exactly, no flop off a chain but the reset synchronizers |
| Cells within the locked ceilings (sign-off `size`) | synthesis at most 1.5 times 44,000 and 32,000 | 34,399 and 7,523 from synthesis |
| Block placed cells, against release 1.4's revision b | stated, with the cause of each rise | 356,315 against 348,481: each partition 1,032 more (220 more clock buffers, 235 more hold buffers, the rest repair at the shorter cycle), the top 422 fewer |
| Power at TT, the workload at 950 MHz | stated, with the cause of each rise | partition 28.5 mW against 26.6 (register files +0.84 mW at the scaled figures, clock tree +0.53 mW with 220 more buffers, the rest the frequency), top 243.8 against 227.5 mW (the partitions +15.4 mW, its own logic +0.9 mW) |
| Throughput and latencies from the locked bench, on the grade's netlists | 3.0 and 2.0, 7, 8 and 8 | 3.000 and 2.000, 7, 8 and 8, and `gatesim` passed on both netlists |

## Status

Release 1.5 is the commit that records the figures of the clean build of
commit 91b829f in `runs/signoff.csv`. That build's `make signoff` (19:55 to
21:33) rebuilt every level from the committed files, found all six base
files of release 1.4 equal to `eco/base.sha256`, made the change in metal
on both 900 MHz tops (release 1.4's changed layouts byte for byte), laid
out the grade, and gave SIGNOFF PASS for `lsq_bank-a`, `lsq_bank-b`,
`lsq_top-b`, `lsq_bank_950` and `lsq_top_950` (record 019). The run of
`lsq_top-a` was killed by the kernel for lack of memory two minutes in,
beside other work on the machine. It was run again whole on the same build
and gave SIGNOFF PASS, and the five checks of revision a in `make
own-checks` that read it failed in the first pass and passed when run again
after it. Every other own check, and all of `make own-checks-950`, passed
in the first pass. On that build, `signoff run signoff/NAME.toml
--release` gave SIGNOFF PASS for the three partitions, `lsq_bank-a`,
`lsq_bank-b` and `lsq_bank_950` (21:42 to 22:06), and for the three tops,
`lsq_top-a`, `lsq_top-b` and `lsq_top_950` (23:12 to 00:31, after a first
start that a full disk stopped). `make
handoff-views` built the views of revisions a and b and of the grade
(`GRADE=950`) from that build, and `make check-handoff` passed for all
three. `bash .ci/run` passed on a clean clone of
commit 8d80680 (33 minutes, beside the clean build); the later commits
change documents and run records only. `signoff/pending` is empty.

Release 1.4 stays as released: its layouts are rebuilt byte for byte, and
its figures above are release 1.4's. Revision a is this stepping. Revision
b and the 950 MHz grade are the next stepping, in one outline with the same
pins. The grade is laid out from the released function, the frozen RTL with
`eco/count_freeze.patch` applied to a copy, which its synthesis reads, so it
has no change in metal and no `[frozen]` table.

Changes since release 1.4 (commit 149b8f0), in records 017 and 018:

- The grade's constraints (`constraints/lsq_bank_950.sdc`,
  `lsq_top_950.sdc`) run `core_clk` at 1,052.6 ps with every budget at its
  900 MHz share of the cycle, and its settings (`flow/*_950.cfg.tcl`) are
  the 900 MHz ones with the partition's die fixed to the 900 MHz outline
  and the top's detailed routing started from -80 ps at global route.
  `make ... GRADE=950` builds the grade, and `make signoff` signs it off
  beside release 1.4 (Grade 950).
- Release 1.4's layouts were timed at the grade by path class before any
  layout of it (`make measure-950`, record 017). No endpoint failed.
- The partition's `bank_id`, which the top ties, keeps the input budget: a
  setup false path made sign-off take it as an unbounded asynchronous
  input. `make check-bank-ids` holds the grade top to its ties.
- The grade's own checks (`make own-checks-950`), its hand-off views (`make
  handoff GRADE=950`) and their checks (`make check-handoff GRADE=950`).
  CI adds the grade's lock, description and bench checks and early
  sign-off of both its levels.

Closed: the specification, interface, integration notes and review table;
the two Murphi models; the RTL of both levels with `BLOOM_COUNTERS` = 128,
and the change of release 1.3 as a patch; the testbenches of the top and of
the partition with their reference models, coverage and mutants at the
bar, all in CI; constraints by mode with a table of every timing exception;
synthesis, floorplan, power grid, scan, spare groups, placement, clock
trees, routing, ECO rounds and GDS of both revisions; revision a's base of
record 014 and revision b's of record 016, and the change in metal on both; the hand-off views of both revisions
(`make handoff`, from the changed layouts) and their own checks; the
project's own checks, each seen to fail on a bad input; the 950 MHz grade's
plan, layouts of both levels, sign-off, own checks and hand-off views.

Open and known weaknesses:

- Revision b's changed layout has its `count_freeze` register
  (`spare_55_flop_0`) 3.2 um east of the west column, in the spine's
  mouth: the edit list takes the spare flop nearest CTRL's filter bit, and
  the column's nearest one carries `request_data[1]`. The base's 419
  registers all lie in the column.
- Clock skew at SS over the top's own registers is 92.3 ps in revision b
  (38.8 ps): the store verdict's handle registers in the west column sit on
  a branch of 14 levels, five of them single-load buffers that lengthen it
  to the partitions' clock pins, and the ROB's retire-location and forward
  data registers near the spine's centre on one of 12. In revision a it
  stays 97.3 ps, from its resolver registers in the spine (13 levels
  against 11, record 014). Only port registers have a bound, and both
  revisions meet it (42.9 and 30.2 ps).
- Revision a keeps the router's timing of inputs on one net, with which its
  fixed layout was made, so its flow still reads paths from the partitions'
  pins up to 25 ps pessimistic. Its APB unit has 17 of 419 registers near
  the spine rather than in the south strip (the event sums and the core
  reset's synchronizer on `apb_clk`).
- Revision a's setup with the change is +47.89 ps, 0.07 ps under its
  base's +47.96 ps, because the new clock sinks moved the budgets'
  reference register (record 015).
- The partition's setup margin over the +20 ps target is 0.1 ps (+20.1
  ps); which spare group rebuilt its `bank_id[1]` decode was not found
  (record 014).
- The two new registers of the change are on no scan chain in release
  1.4's layouts. The grade synthesizes them, and they are on its chains.
- The grade's verdict output registers stand in the spine, as release 1.4's
  do, where the plan puts them in the west column. Global routing over the
  spine reads their clock up to 123 ps late (-71.2 ps), so the grade's top
  starts detailed routing from -80 ps, and detailed routing and the ECO
  gave +32.8 ps at sign-off. Holding them in the west column by a region
  kept the issue registers out of it too (-138.3 ps at global route, record
  018), and no narrower region was tried.
- After the ECO, the flow's own extraction reads the grade's top 60 ps
  worse than sign-off's (-27.6 against +32.8 ps), as it did for release
  1.4's revision b. The ECO reads sign-off's extraction.
- The grade's partition has 220 more clock buffers than the 900 MHz one
  (1,843 against 1,623) from the same tree settings, which costs 0.4 mW; the
  cause in its placement was not analysed.
- The partition has no `[frozen]` table (sign-off refuses a start equal to
  the final layout); `make base-check` shows its DEF and GDS byte for byte
  as the base's.
- The tops' power and drop count every partition at the power of the
  partition's own workload, one bank at full rate (26.6 mW, 28.5 mW in the
  grade), so both are upper bounds (Integration, Supplies and power). The register files' power
  is what their Liberty and the specification's figures state, an estimate.
- A reset of one cycle at the partition's pins leaves its filter counters
  uncleared; the specification asks for two cycles, and the top always
  applies at least 40. The partition's testbench keeps to the top's traffic
  and does not exercise scan (Verification, Not covered).
- Top mutants 10 and 17 stand as equivalent by argument in part, and the
  filter group gate proofs use a model of the entry array and were not
  rebuilt for release 1.4 (the partition's RTL is unchanged). Partition
  mutant 97 is equivalent for resets of two cycles or more (Verification,
  Proofs on the changed RTL).
- The bench's four new cases run in the filter test's run, because sign-off
  takes at most twelve runs.
- The layout tool writes revision b's abstract in revision a's frame, so the
  hand-off moves it and the GDS to revision b's own origin
  (Integration, Hand-off views).

## Building and testing

Releases 1.0 to 1.4 are described in `runs/` (records 009, 012, 013, 015
and 016) and build from their commits (1.3 from 835c8e4, 1.4 from 074667b);
the base of release 1.3 builds from commit 1952947 (record 014).

The project needs the team's synthesis, place-and-route, simulation and
equivalence tools, the sign-off command `signoff`, OpenROAD and OpenSTA,
Yosys with SymbiYosys and Z3, KLayout, Verilator, Python 3 and the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`. [tools/](tools/) names the tools, their
versions and which one runs each step. The Murphi models need Debian's
`rumur`.

| Command | What it does |
|---|---|
| `make ci` | The test command: design, bench, coverage and mutants at the top and at the partition, each with its own testbench, the partition's flow through placement, equivalence of the placed netlist, early sign-off of both levels, the floorplan check and the cheap own checks, and the grade's lock, description, bench and early sign-off of both its levels; prints `ci: N passed, N failed` |
| `make signoff` | From an empty `build/`: the base (the partition, then both revisions' tops and the grade side by side, each to GDS with its ECO rounds), `make base-check` against `eco/base.sha256`, the change in metal on each 900 MHz top; then `signoff` on the changed design's partition of revision a and the grade's partition, the top of revision a beside the partition and top of revision b and the grade's top, each recording its figures in `runs/signoff.csv`; then `make own-checks` and `make own-checks-950` |
| `make ... GRADE=950` | The same targets for the 950 MHz grade (`lsq_bank_950` and `lsq_top_950`, in `build/lsq_bank_950/a` and `build/lsq_top_950/b`), for example `make final-top GRADE=950` |
| `make own-checks-950` | The project's own checks of the grade, with `check-bank-ids` and each check on a bad input |
| `make measure-950` | Release 1.4's partition and revision b timed at the grade's and the released constraints, every endpoint by path class (record 017) |
| `make signoff-runs SIGNOFF_SUFFIX=_base` | Sign-off of the base layouts by `signoff/lsq_bank_base.toml` and `signoff/lsq_top_base.toml` |
| `make eco-src`, `make synth-eco`, `make metal-top REV=b` | The changed RTL and bench in `build/eco/src`, their synthesis, and the change in metal on one top |
| `make own-checks` | The project's own checks of both revisions: scan shift through every chain, SLVT share, IR drop across the levels, flat timing, the hand-off views against the layout and sign-off, the kept edges of revision b, the outline, the four-state reset, exceptions by name and their endpoint counts, revision b's APB unit in the west column, the flow's timing of the partitions' pins against sign-off, the counter gate proof, and each check on a bad input |
| `make handoff` | The hand-off views of both revisions in `build/handoff/a` and `build/handoff/b`, and with `GRADE=950` the grade's in `build/handoff/950` (see Integration, Hand-off views) |
| `make model` | Runs the two Murphi models (outside CI) |
| `make formal-checks` | The counter gate proof on the changed RTL, and the same proof failing with the base's gate enable (SymbiYosys) |
| `make layouts`, `make place-bank`, `make route-top REV=b` | Layout stages, one saved database per stage under `build/` |

`build/` is where every result goes. It is not committed, and every result
can be rebuilt from the committed files.
