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

Release 1.1 is signed off. Figures come from one `make signoff` on an empty
`build/` at commit 0a07074 (record 012): the partition's whole run `signoff
run signoff/lsq_bank.toml -D rev=a` (and `-D rev=b`, on the same partition
layout) and the tops' whole runs `signoff run signoff/lsq_top.toml -D rev=a`
and `-D rev=b`. All four gave SIGNOFF PASS, and so did the release runs
(`--release`) of the same build at commit 1280b72. Checks marked "own" are
the project's scripts of `make own-checks` on that build (see Status for the
two that ran again).

| Target | Specification | Partition | Top, revision a | Top, revision b |
|---|---|---|---|---|
| Core clock, SS 0.63 V 100 C, 5% OCV, setup | 1.111 ns, slack at least 0 | +35.6 ps | +14.3 ps | +6.1 ps |
| Hold at FF, both modes (SS and TT also judged) | slack at least 0 | +7.9 ps | +1.7 ps | +0.3 ps (removal of `apb_rst_n` in shift mode), +9.3 ps in func mode |
| Port register skew, func mode | within 5% of the period (55.6 ps) | 11.6 ps | 47.0 ps | 22.8 ps |
| Clock skew at SS, the top's own registers | none set | 26.8 ps | 83.2 ps | 54.2 ps |
| Static IR drop, VDD (VSS) | 3% in all: partition 2.0%, top 1.0% | 0.62% (0.59%) | 0.74% (0.67%), 1.36% (1.26%) with the partition (own) | 0.74% (0.67%), 1.36% (1.26%) with the partition (own) |
| Loads and stores per cycle, distinct banks | 3.0 and 2.0 | | 3.000 and 2.000 | 3.000 and 2.000 |
| Load verdict, forwarded data, violation latency | at most 7, 8 and 8 cycles | | 7, 8, 8 | 7, 8, 8 |
| SLVT share (own) | at most 35% of cells | 4.4% | 26.4%, block 5.5% | 25.7%, block 5.6% |
| Partition utilization at the start (own) | 52% | 51.86% | | |
| Outline (own and goal) | rectangle 2.2:1, b without the bottom tenth | 130.896 x 112.320 um, 14,702.2 um2 | 646.272 x 293.760 um, 2.200:1, 189,848.9 um2 | 646.272 x 259.200 um, 167,513.7 um2 |
| Channels between partitions (own) | at most 12 um | | 11.664 um, spine 11.880 um | the same |
| Flat timing of both levels (own), SS setup, FF hold | slack at least 0 | | +20.4 ps, +1.7 ps | +6.1 ps, +0.3 ps (shift mode), +7.9 ps in func mode |
| Routing layers | partition M1-M5, top M1-M7 | no router or DRC violation | no router or DRC violation | no router or DRC violation |
| Placed cells | about 192,000 planned for the block (partition 22,000, top 16,000) | 46,393 (34,405 from synthesis) | 18,894 of the top (7,444 from synthesis), 390,038 in the block | 21,461 of the top (7,444), 392,605 in the block |
| Mutants, all modules and control (release runs) | 85% and 70% | 100% and 95% | 93% and 90% | 93% and 90% |
| Coverage | 90% of lines and branches | 100% and 100% | 100% and 100% | 100% and 100% |
| Power, typical corner, workload | none set | 32.2 mW (the partition's workload) | 270.8 mW, counting each partition at 32.2 mW | 271.8 mW, the same way |

The block's size is its placed cells, eight partitions and the top: 390,038
in revision a and 392,605 in revision b, against the 192,000 planned. The
partition holds more cells than planned because its flops alone (10,856
with 128 filter counters) exceed the plan's count, and the flush and head
compares of 256 entries add as much again. Sign-off's figure
`all_levels_cells` (282,597) counts the logic cells of synthesis alone, eight
times 34,395 and the top's 7,437. The specification gives the corrected
size, and record 008 breaks the growth from synthesis down by class.

The partition's figures of bench, coverage, mutants and power now come from
its own testbench at its pins, whose workload sends one bank a load and a
store in every cycle. The top's testbench keeps the block's workload.

## Status

Release 1.1 is commit 1280b72. `make signoff` on an empty `build/` at
commit 0a07074 rebuilt the partition and both tops, and `signoff` gave
SIGNOFF PASS for `lsq_bank-a`, `lsq_bank-b`, `lsq_top-a` and `lsq_top-b`
(record 012). Commit 1280b72 adds the figures that those runs recorded in
`runs/signoff.csv`, and the release runs, `signoff run signoff/NAME.toml -D
rev=REV --release` on every level, ran on that build at that commit and each
gave SIGNOFF PASS. `make own-checks` on the same build passed but for two
checks of revision b: flat timing, whose session was killed for memory while
the release runs shared the machine and which passed when run again alone,
and the Liberty model check, whose rule for sign-off's listed figures was
wrong and was mended at commit 102bf85, after which it passed for both
revisions. `make handoff` then built the views of both revisions from the
same build. The commits after 1280b72 change documents, run records and that
one own check only. `bash .ci/run` passed on clean clones of commits 0a07074
and 102bf85 (18 and 20 minutes). `signoff/pending` is empty.

Changes since release 1.0 (commit 0926f6a, record 009):

- Shift mode times the change of `scan_en` between shift and capture, into
  2,241 endpoints at the top and 10,856 in the partition, and times both
  reset pins as inputs on their own clocks with recovery and removal. The
  specification's exception table lists every exception, and no exception
  acts between two registers of one clock (record 010).
- The partition has a self-checking testbench of its own at its pins, which
  is its bench in sign-off and CI. Mutant 92 is caught (Verification,
  Partition testbench).
- Revision b's fence over the west column is lifted before the clock trees
  are built, and lists its members. Its `core_clk` skew fell from 137.5 to
  54.2 ps at SS and its hold at FF in func mode rose from +2.4 to +9.3 ps;
  setup fell from +59.8 to +6.1 ps (record 011). The partition and revision
  a are byte for byte those of release 1.0 (GDS a4d52e4b and ebe76022;
  revision b 79966617).
- Record 009 gives revision b's drop on both supplies, and the cell row above
  counts placed cells.

The RTL is frozen at commit 14cbdde, and the outline stands in the
specification and in the limits as a goal on `die_area_um2`.

Closed: the specification, interface, integration notes and review table;
the two Murphi models; the RTL of both levels with `BLOOM_COUNTERS` = 128;
the testbenches of the top and of the partition with their reference
models, coverage and mutants at the bar, all in CI; constraints by mode with
a table of every timing exception; synthesis, floorplan, power grid, scan,
placement, clock trees, routing, ECO rounds and GDS of both revisions; the
hand-off views of both revisions (`make handoff`) and their own checks; the
project's own checks, each seen to fail on a bad input.

Open and known weaknesses:

- In shift mode the removal of `apb_rst_n` at `u_apb_reset_sync.stage2_q`
  holds +0.3 ps at FF in revision b (a: +50.1 ps). The layout flow's merged
  mode bounds the reset pins as mission mode does, so no repair sees this
  check (record 010).
- Revision b's setup margin is +6.1 ps, on the input `ldi2_tag[0]`, whose
  path carries hold buffers (record 011). Its APB unit's registers lie in
  the channel between banks 0 and 1, not in the west column that the plan
  gives them, because every layout that held them there missed setup at
  global route.
- The tops' power and drop count every partition at the power of the
  partition's own workload, one bank at full rate (32.2 mW), where the
  block's workload spreads its traffic over eight banks, so both are upper
  bounds (Integration, Supplies and power).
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
