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
[runs/lsq_bank_spares.png](runs/lsq_bank_spares.png).

The specification is in [doc/](doc/): the design and its derived sizes
(`doc/specification.rst`), everything seen at the ports and registers
(`doc/interface.rst`), the integration notes for the core
(`doc/integration.rst`), the floorplan (`doc/floorplan.rst`), the review table
(`doc/design_review.rst`), the protocol models (`doc/protocol_models.rst`) and
the testbench (`doc/verification.rst`). Run records are in [runs/](runs/).

## Targets and results

Release 1.3 is signed off. Figures come from one `make signoff` on an empty
`build/` at commit 835c8e4, with the locked limits beside the checkout
(record 015). It rebuilt the base layouts of record 014 byte for byte
(`make base-check`), made the change of function in metal on them, and ran
the whole runs `signoff run signoff/lsq_bank.toml -D rev=a` (and `-D
rev=b`, on the same partition layout) and `signoff run
signoff/lsq_top.toml -D rev=a` and `-D rev=b` of the changed design. All
four gave SIGNOFF PASS, with the lock applicable and, at the tops, the
`[frozen]` check of the change against the base. Checks marked "own" are
the project's scripts of `make own-checks` on that build.

| Target | Specification | Partition | Top, revision a | Top, revision b |
|---|---|---|---|---|
| Core clock, SS 0.63 V 100 C, 5% OCV, setup | 1.111 ns, slack at least 0 | +20.1 ps | +47.9 ps | +74.1 ps |
| Hold at FF, both modes (SS and TT also judged) | slack at least 0 | +12.1 ps | +4.4 ps | +6.2 ps |
| Port register skew, func mode | within 5% of the period (55.6 ps) | 8.3 ps | 42.9 ps | 24.0 ps |
| Clock skew at SS, the top's own registers | none set | 22.9 ps | 97.3 ps | 38.8 ps |
| Static IR drop, VDD (VSS) | 3% in all: partition 2.0%, top 1.0% | 0.46% (0.45%) | 0.61% (0.59%), 1.07% (1.03%) with the partition (own) | 0.73% (0.71%), 1.19% (1.16%) with the partition (own) |
| Loads and stores per cycle, distinct banks | 3.0 and 2.0 | | 3.000 and 2.000 | 3.000 and 2.000 |
| Load verdict, forwarded data, violation latency | at most 7, 8 and 8 cycles | | 7, 8, 8 | 7, 8, 8 |
| SLVT share (own) | at most 35% of cells | 1.0% | 27.9%, block 2.7% | 26.4%, block 2.6% |
| Partition utilization at the start (own) | 52% | 51.86% | | |
| Outline (own and goal) | rectangle 2.2:1, b without the bottom tenth | 130.896 x 112.320 um, 14,702.2 um2 | 646.272 x 293.760 um, 2.200:1, 189,848.9 um2 | 646.272 x 259.200 um, 167,513.7 um2 |
| Channels between partitions (own) | at most 12 um | | 11.664 um, spine 11.880 um | the same |
| Flat timing of both levels (own), SS setup, FF hold | slack at least 0 | | +47.9 ps, +4.4 ps | +60.1 ps, +6.2 ps |
| Routing layers | partition M1-M5, top M1-M7 | no router or DRC violation | no router or DRC violation | no router or DRC violation |
| Placed cells | about 192,000 planned for the block (partition 22,000, top 16,000) | 40,841 (34,306 from synthesis), 375 of them spares | 21,902 of the top, 348,630 in the block | 21,572 of the top, 348,300 in the block |
| Mutants, all modules and control | 85% and 70% | 100% and 95% | 93% and 90% | 93% and 90% |
| Coverage | 90% of lines and branches | 100% and 100% | 100% and 100% | 100% and 100% |
| Power, typical corner, workload | none set | 26.6 mW (the partition's workload) | 227.4 mW, counting each partition at 26.6 mW | 227.2 mW, the same way |

Release 1.3 had targets of its own (records 014 and 015, release 1.2's
figures in the third column):

| Target of release 1.3 | Bound | Release 1.2 | Release 1.3 |
|---|---|---|---|
| Setup at SS, hold at FF, every level, base and changed | at least +20 ps and +2 ps | | partition +20.1 and +12.1 ps; base tops +48.0/+4.4 (a), +74.0/+7.1 ps (b); changed tops above |
| Top setup with the change, against the base | at least the base's | +55.5 (a), +10.3 ps (b) | a +47.9 ps against +48.0 (0.07 ps under, see Open), b +74.1 against +74.0 ps |
| Reach of the spare groups (own) | every standard cell within 25 um of a complete group | no spares | 22.4 um (partition), 22.8 (a), 22.4 um (b) |
| Placed cells of the partition, its power | at most 42,000 and 30.6 mW | 40,819 and 26.7 mW | 40,841 and 26.6 mW |
| Placed cells of revision a's block | at most 356,000 | 345,404 | 348,630 |
| SLVT share, every level | under 35% | 33.9% (a) | 27.9% (a), 26.4% (b) |
| The change in metal | no cell added, removed, moved or resized | | 0, 0, 0, 0 (sign-off's `frozen`); 66 (a) and 80 (b) nets routed again |
| Kept edges and pin order | comparison empty, order unchanged | | both |

## Status

Release 1.3 is the commit that records the figures of the clean build of
commit 835c8e4 in `runs/signoff.csv`. That build's `make signoff` rebuilt
every level from the committed files, checked the base against
`eco/base.sha256`, made the change in metal, gave SIGNOFF PASS for
`lsq_bank-a`, `lsq_bank-b`, `lsq_top-a` and `lsq_top-b` of the changed
design, and `make own-checks` passed (record 015). At commit 82e5f3f,
which records those figures, `signoff run signoff/NAME.toml -D rev=REV
--release` ran on that build for every level and each gave SIGNOFF PASS
(10:10 to 11:23), and `make handoff` built the views of both revisions from
it, from the changed layouts. The commits after 82e5f3f change documents
and run records only. `bash .ci/run` passed on clean clones of commits
90e5dcc and 36cf43d. `signoff/pending` is empty.

The base of release 1.3 is commit 1952947, signed off at every level
(record 014). A first clean build of the change, at commit 8bd38d7, stopped
at the partition's runs, because sign-off refuses a `[frozen]` start that
is the final layout itself, and the partition takes no change. The
partition's configuration has no `[frozen]` table, and `make base-check`
holds its DEF and GDS to the base's byte for byte instead.

Changes since release 1.2 (commit 9a23acf, record 013):

- Spare cell groups in both levels (record 014): 25 groups in the
  partition, 167 in revision a's top and 126 in revision b's, each of two
  NAND2, two NOR2 and two inverters, AND2, OR2, XOR2, AO22 (the kit has no
  multiplexer cell), AOI22, a buffer and an SDFH flop, all RVT, with their
  inputs and the flop's clock tied, kept through every repair and ECO
  round. `make check-spares` measures their reach.
- `ID` bits 7:0 come from a revision byte of paired tie cells
  (`rtl/lsq_revision.sv`), kept through synthesis and layout, so that a
  change of metal sets the byte.
- The layout flow's ECO reads its extraction before its constraints and
  times output budgets as sign-off does. It reads the 20 worst port paths
  of each top within 0.5 ps of sign-off, and its setup margin at the top is
  5 ps (30 ps).
- The change of function, `CTRL.count_freeze` and `ID` 0x4C53_0101, is in
  the specification, the interface and the integration notes (review C1).
  The RTL and the testbench change as a patch (`eco/count_freeze.patch`)
  applied to a copy, so that the base's RTL and testbench stay and make
  rebuilds the base. `flow/metal.tcl` makes the change on the routed base
  of each top with the edit list `eco/count_freeze.tcl`: 26 spare cells
  joined to nets, the revision byte's bit 0 moved to its high tie cell, and
  the touched nets routed again. Sign-off's `[frozen]` table keeps the base
  layers, pins, pin order and outline of the base top, and `equiv` compares
  the layout with the resynthesized changed RTL (record 015).

Closed: the specification, interface, integration notes and review table;
the two Murphi models; the RTL of both levels with `BLOOM_COUNTERS` = 128,
and the change of release 1.3 as a patch; the testbenches of the top and of
the partition with their reference models, coverage and mutants at the
bar, all in CI; constraints by mode with a table of every timing exception;
synthesis, floorplan, power grid, scan, spare groups, placement, clock
trees, routing, ECO rounds and GDS of both revisions; the base of record 014
and the change in metal of record 015; the hand-off views of both revisions
(`make handoff`, from the changed layouts) and their own checks; the
project's own checks, each seen to fail on a bad input.

Open and known weaknesses:

- Revision a's setup with the change is +47.89 ps, 0.07 ps under the
  base's +47.96 ps, on the same path (`ldi0_addr[37]` to
  `u_issue.load_addr_q[34]`). Every port path moved by that amount, because
  the new clock sinks moved the mean clock arrival at the port registers by
  0.07 ps and sign-off then took another register as the budgets' reference.
  No metal change was made for it (record 015). Revision b's hold fell from
  +7.1 to +6.2 ps in the same way.
- The partition's setup margin over the +20 ps target is 0.1 ps (+20.1 ps,
  +38.4 ps in release 1.2). Its worst path, from `bank_id[1]`, was rebuilt
  with a further buffer after the spares went in, and which group caused it
  was not found (record 014).
- Revision a's func port register skew rose to 42.9 ps (20.1 ps), within
  its 55.6 ps bound, and its clock skew to 97.3 ps (77.8 ps): the resolver's
  registers were placed in the spine and clock 47 ps late, after the
  netlist change of the revision byte moved global placement. The ECO can
  delay early port registers, not late ones.
- The two new registers of the change sit in spare flops that are on no
  scan chain, so scan tests neither. The crossing check takes
  `request_data[1]` by the pattern `spare_*_flop_0`, which also names the
  unused spare flops (whose clocks are tied).
- The partition has no `[frozen]` table (sign-off refuses a start equal to
  the final layout); `make base-check` shows its DEF and GDS byte for byte
  as the base's.
- The register paths from the partitions' pins read up to 25 ps worse in
  the flow than at sign-off (the flow is pessimistic there); the cause was
  not found.
- Revision b's APB unit's registers lie in the channel between banks 0 and
  1, not in the west column that the plan gives them.
- The tops' power and drop count every partition at the power of the
  partition's own workload, one bank at full rate (26.6 mW), so both are
  upper bounds (Integration, Supplies and power). The register files' power
  is what their Liberty and the specification's figures state, an estimate.
- A reset of one cycle at the partition's pins leaves its filter counters
  uncleared; the specification asks for two cycles, and the top always
  applies at least 40. The partition's testbench keeps to the top's traffic
  and does not exercise scan (Verification, Not covered).
- Top mutants 10 and 17 stand as equivalent by argument, in part or in
  whole, and the filter group gate proofs use a model of the entry array
  (Verification, Mutants). Partition mutant 97 is equivalent for resets of
  two cycles or more. The counter gate proof predates the freeze and was
  not repeated.
- The bench's four new cases run in the filter test's run, because sign-off
  takes at most twelve runs. The timing exception table's endpoint counts
  were not derived again for the change's two registers.
- The layout tool writes revision b's abstract in revision a's frame, so the
  hand-off moves it and the GDS to revision b's own origin
  (Integration, Hand-off views).

## Building and testing

Releases 1.0 to 1.2 are described in `runs/` (records 009, 012 and 013) and
build from their commits; the base of release 1.3 builds from commit
1952947 (record 014).

The project needs the team's synthesis, place-and-route, simulation and
equivalence tools, the sign-off command `signoff`, OpenROAD and OpenSTA,
Yosys, KLayout, Verilator, Python 3 and the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`. [tools/](tools/) names the tools, their
versions and which one runs each step. The Murphi models need Debian's
`rumur`.

| Command | What it does |
|---|---|
| `make ci` | The test command: design, bench, coverage and mutants at the top and at the partition, each with its own testbench, the partition's flow through placement, equivalence of the placed netlist, early sign-off of both levels, the floorplan check and the cheap own checks; prints `ci: N passed, N failed` |
| `make signoff` | From an empty `build/`: the base (the partition, then both revisions' tops side by side, each to GDS with its ECO rounds), `make base-check` against `eco/base.sha256`, the change in metal on each top; then `signoff` on the changed design's partition of revision a, the top of revision a beside the partition and top of revision b, each recording its figures in `runs/signoff.csv`; then `make own-checks` |
| `make signoff-runs SIGNOFF_SUFFIX=_base` | Sign-off of the base layouts by `signoff/lsq_bank_base.toml` and `signoff/lsq_top_base.toml` |
| `make eco-src`, `make synth-eco`, `make metal-top REV=b` | The changed RTL and bench in `build/eco/src`, their synthesis, and the change in metal on one top |
| `make own-checks` | The project's own checks of both revisions: scan shift through every chain, SLVT share, IR drop across the levels, flat timing, the hand-off views against the layout and sign-off, the kept edges of revision b, the outline, the four-state reset, and each check on a bad input |
| `make handoff` | The hand-off views of both revisions in `build/handoff/a` and `build/handoff/b` (see Integration, Hand-off views) |
| `make model` | Runs the two Murphi models (outside CI) |
| `make layouts`, `make place-bank`, `make route-top REV=b` | Layout stages, one saved database per stage under `build/` |

`build/` is where every result goes. It is not committed, and every result
can be rebuilt from the committed files.
