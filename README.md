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

The base's spare cell groups (red) over the top's channels and strips, and
over the partition: [runs/lsq_top_spares.png](runs/lsq_top_spares.png),
[runs/lsq_bank_spares.png](runs/lsq_bank_spares.png). Revision b, routed:
[runs/lsq_top_b.png](runs/lsq_top_b.png), and with its APB unit and the
resolver's output registers (green) and spare groups (red) marked:
[runs/lsq_top_b_units.png](runs/lsq_top_b_units.png).

The specification is in [doc/](doc/): the design and its derived sizes
(`doc/specification.rst`), everything seen at the ports and registers
(`doc/interface.rst`), the integration notes for the core
(`doc/integration.rst`), the floorplan (`doc/floorplan.rst`), the review table
(`doc/design_review.rst`), the protocol models (`doc/protocol_models.rst`) and
the testbench (`doc/verification.rst`). Run records are in [runs/](runs/).

## Targets and results

Release 1.4 is signed off. Figures come from one `make signoff` on an empty
`build/` at commit 074667b, with the locked limits beside the checkout
(record 016). It rebuilt the partition and revision a byte for byte as
release 1.3's base and revision b's new base as `eco/base.sha256` records
it (`make base-check`), made the change of function in metal on both tops,
and ran the whole runs `signoff run signoff/lsq_bank.toml -D rev=a` (and
`-D rev=b`, on the same partition layout) and `signoff run
signoff/lsq_top.toml -D rev=a` and `-D rev=b` of the changed design. All
four gave SIGNOFF PASS, with the lock applicable and, at the tops, the
`[frozen]` check of the change against the base. Checks marked "own" are
the project's scripts of `make own-checks` on that build.

| Target | Specification | Partition | Top, revision a | Top, revision b |
|---|---|---|---|---|
| Core clock, SS 0.63 V 100 C, 5% OCV, setup | 1.111 ns, slack at least 0 | +20.1 ps | +47.9 ps | +39.4 ps |
| Hold at FF, both modes (SS and TT also judged) | slack at least 0 | +12.1 ps | +4.4 ps | +6.0 ps |
| Port register skew, func mode | within 5% of the period (55.6 ps) | 8.3 ps | 42.9 ps | 30.1 ps |
| Clock skew at SS, the top's own registers | none set | 22.9 ps | 97.3 ps | 92.3 ps |
| Static IR drop, VDD (VSS) | 3% in all: partition 2.0%, top 1.0% | 0.46% (0.45%) | 0.61% (0.59%), 1.07% (1.03%) with the partition (own) | 0.61% (0.58%), 1.07% (1.02%) with the partition (own) |
| Loads and stores per cycle, distinct banks | 3.0 and 2.0 | | 3.000 and 2.000 | 3.000 and 2.000 |
| Load verdict, forwarded data, violation latency | at most 7, 8 and 8 cycles | | 7, 8, 8 | 7, 8, 8 |
| SLVT share (own) | at most 35% of cells | 1.0% | 27.9%, block 2.7% | 26.3%, block 2.6% |
| Partition utilization at the start (own) | 52% | 51.86% | | |
| Outline (own and goal) | rectangle 2.2:1, b without the bottom tenth | 130.896 x 112.320 um, 14,702.2 um2 | 646.272 x 293.760 um, 2.200:1, 189,848.9 um2 | 646.272 x 259.200 um, 167,513.7 um2 |
| Channels between partitions (own) | at most 12 um | | 11.664 um, spine 11.880 um | the same |
| Flat timing of both levels (own), SS setup, FF hold | slack at least 0 | | +47.9 ps, +4.4 ps | +39.4 ps, +6.0 ps |
| Routing layers | partition M1-M5, top M1-M7 | no router or DRC violation | no router or DRC violation | no router or DRC violation |
| Placed cells | about 192,000 planned for the block (partition 22,000, top 16,000) | 40,841 (34,306 from synthesis), 375 of them spares | 21,902 of the top, 348,630 in the block | 21,753 of the top, 348,481 in the block |
| Mutants, all modules and control | 85% and 70% | 100% and 95% | 93% and 90% | 93% and 90% |
| Coverage | 90% of lines and branches | 100% and 100% | 100% and 100% | 100% and 100% |
| Power, typical corner, workload | none set | 26.6 mW (the partition's workload) | 227.4 mW, counting each partition at 26.6 mW | 227.5 mW, the same way |

Release 1.4 had targets of its own (record 016, release 1.3's figures in
the third column):

| Target of release 1.4 | Bound | Release 1.3 | Release 1.4 |
|---|---|---|---|
| Every check of sign-off, every level, base and changed | SIGNOFF PASS, `[frozen]` and `equiv` at both tops | all | SIGNOFF PASS at all four levels of the changed design, and for revision b's new base at both levels |
| Revision b, changed: setup at SS, hold at FF | at least +20 ps and +2 ps | +74.1 and +6.2 ps | +39.4 and +6.0 ps |
| Revision b, changed: func port register skew | within 55.6 ps | 24.0 ps | 30.1 ps |
| Revision b: the APB unit's registers (own) | inside the west column | 415 of 419 in the channel between banks 0 and 1 | base: 419 of 419 in the column; changed: 420 of 421, `count_freeze` 3.2 um outside (see Open) |
| Revision b: SLVT share, block placed cells, spare reach (own) | under 35%, at most 356,000, 25 um | 26.4%, 348,300, 22.4 um | 26.3%, 348,481, 22.3 um |
| Revision a and the partition | base and changed layouts as release 1.3's | | byte for byte (`make base-check`; the changed layouts' hashes in record 016) |
| The flow against sign-off on the 20 worst paths from the partitions' pins of revision b (own) | within 3 ps, SS setup and FF hold | up to 25 ps pessimistic | within 0.5 ps |
| No exception names an unused spare (own) | none | `spare_*_flop_0` took 165 in a, 124 in b | none, in either revision |
| The counter gate proof covers the freeze term (own) | proved, and fails without the term | made before the change | proved in about 80 s; fails at `counter_read` without the term |

## Status

Release 1.4 is the commit that records the figures of the clean build of
commit 074667b in `runs/signoff.csv`. That build's `make signoff` rebuilt
every level from the committed files, found all six base files equal to
`eco/base.sha256`, made the change in metal, and gave SIGNOFF PASS for
`lsq_bank-a`, `lsq_bank-b`, `lsq_top-a` and `lsq_top-b` of the changed
design (record 016). `make own-checks` passed every check on that build
but `check-exception-counts`, whose script stopped on a sign-off run that
names both the changed layout and its `[frozen]` start; the script was
mended at commit 26a5420 and then passed in both revisions on the same
build. Revision b's new base was signed off on the same build:
`signoff/lsq_bank_base.toml -D rev=b` and `signoff/lsq_top_base.toml -D
rev=b` each gave SIGNOFF PASS (the top's first whole run stopped at power,
ir and levels, which need the base partition's report, and was run again
whole once that existed).
At commit 149b8f0, which records those figures, `signoff run
signoff/NAME.toml -D rev=REV --release` ran on that build for every level
and each gave SIGNOFF PASS (15:49 to 17:37), and `make handoff` (its
`handoff-views` for each revision) built the views of both revisions from
it: the tops' netlists are the changed layouts' byte for byte, and their
GDS the changed layouts' (revision b's moved to its own origin). `make
check-handoff` passed for both revisions. The
commits after 149b8f0 change documents and run records only. `bash
.ci/run` passed on clean clones of commits 26a5420 and 149b8f0.
`signoff/pending` is empty.

Revision a is this stepping, and its base and changed layouts are release
1.3's byte for byte, as is the partition. Revision b is the next stepping:
its base was laid out again from the same frozen RTL, with the APB unit in
the west column, and the change of record 015 was made on it by the same
edit list.

Changes since release 1.3 (commit 82e5f3f, record 015), all in record 016:

- The flow's timer times a gate's inputs that share one net one at a time
  in revision b, as sign-off does. Timed as switching together, AO332
  gates behind the partitions' pins read up to 18 ps slower, which was the
  cause of the flow's pessimism there. `make check-flow-paths` holds the
  20 worst such paths of revision b within 3 ps of sign-off (0.5 ps).
- Revision b's fence over the west column holds the APB unit's 435 cells,
  and an inclusive region holds the resolver's output registers in the
  north strip. The fence had held only the clock gates and synchronizers
  since release 1.1, on trials that also kept it through the clock tree.
  Revision b's ECO repairs setup to 25 ps. `make check-apb-place` holds
  the unit's registers to the column.
- Each revision's crossing entry names the one spare flop that carries
  `request_data[1]` (`signoff/lsq_top_metal_a.toml`, `_b.toml`), and `make
  check-exceptions` fails on a name that takes an unused spare. The timing
  exception table is derived again with the change (`make
  check-exception-counts`, `doc/timing_exceptions.csv`): 14 exceptions and
  7,055 excepted endpoints at the top.
- `formal/counter_gate.sby` proves the changed counter with its freeze
  term (`make formal-checks`), and fails with the base's gate enable.

Closed: the specification, interface, integration notes and review table;
the two Murphi models; the RTL of both levels with `BLOOM_COUNTERS` = 128,
and the change of release 1.3 as a patch; the testbenches of the top and of
the partition with their reference models, coverage and mutants at the
bar, all in CI; constraints by mode with a table of every timing exception;
synthesis, floorplan, power grid, scan, spare groups, placement, clock
trees, routing, ECO rounds and GDS of both revisions; revision a's base of
record 014 and revision b's of record 016, and the change in metal on both; the hand-off views of both revisions
(`make handoff`, from the changed layouts) and their own checks; the
project's own checks, each seen to fail on a bad input.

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
- The two new registers of the change are on no scan chain.
- The partition has no `[frozen]` table (sign-off refuses a start equal to
  the final layout); `make base-check` shows its DEF and GDS byte for byte
  as the base's.
- The tops' power and drop count every partition at the power of the
  partition's own workload, one bank at full rate (26.6 mW), so both are
  upper bounds (Integration, Supplies and power). The register files' power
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

Releases 1.0 to 1.3 are described in `runs/` (records 009, 012, 013 and
015) and build from their commits (1.3 from 835c8e4); the base of release
1.3 builds from commit 1952947 (record 014).

The project needs the team's synthesis, place-and-route, simulation and
equivalence tools, the sign-off command `signoff`, OpenROAD and OpenSTA,
Yosys with SymbiYosys and Z3, KLayout, Verilator, Python 3 and the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`. [tools/](tools/) names the tools, their
versions and which one runs each step. The Murphi models need Debian's
`rumur`.

| Command | What it does |
|---|---|
| `make ci` | The test command: design, bench, coverage and mutants at the top and at the partition, each with its own testbench, the partition's flow through placement, equivalence of the placed netlist, early sign-off of both levels, the floorplan check and the cheap own checks; prints `ci: N passed, N failed` |
| `make signoff` | From an empty `build/`: the base (the partition, then both revisions' tops side by side, each to GDS with its ECO rounds), `make base-check` against `eco/base.sha256`, the change in metal on each top; then `signoff` on the changed design's partition of revision a, the top of revision a beside the partition and top of revision b, each recording its figures in `runs/signoff.csv`; then `make own-checks` |
| `make signoff-runs SIGNOFF_SUFFIX=_base` | Sign-off of the base layouts by `signoff/lsq_bank_base.toml` and `signoff/lsq_top_base.toml` |
| `make eco-src`, `make synth-eco`, `make metal-top REV=b` | The changed RTL and bench in `build/eco/src`, their synthesis, and the change in metal on one top |
| `make own-checks` | The project's own checks of both revisions: scan shift through every chain, SLVT share, IR drop across the levels, flat timing, the hand-off views against the layout and sign-off, the kept edges of revision b, the outline, the four-state reset, exceptions by name and their endpoint counts, revision b's APB unit in the west column, the flow's timing of the partitions' pins against sign-off, the counter gate proof, and each check on a bad input |
| `make handoff` | The hand-off views of both revisions in `build/handoff/a` and `build/handoff/b` (see Integration, Hand-off views) |
| `make model` | Runs the two Murphi models (outside CI) |
| `make formal-checks` | The counter gate proof on the changed RTL, and the same proof failing with the base's gate enable (SymbiYosys) |
| `make layouts`, `make place-bank`, `make route-top REV=b` | Layout stages, one saved database per stage under `build/` |

`build/` is where every result goes. It is not committed, and every result
can be rebuilt from the committed files.
