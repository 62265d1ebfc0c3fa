# Downshift-LSQ

Downshift-LSQ is the unordered, address-banked load-store queue of one server
core, built in ASAP7 for a 900 MHz core clock (1.111 ns). Each cycle it takes up
to three loads and two stores, sends each to one of eight banks by address
bits [5:3], forwards store data to younger loads, reports ordering violations
to the ROB and answers every operation with a verdict at a fixed latency. Each
bank is one hardened partition (`lsq_bank`, placed eight times with three
register files each) under a top level (`lsq_top`) that holds the ports, the
crossbars, arbitration, the retire and flush broadcast, the violation resolver
and the APB registers.

![Revision a of lsq_top, routed](runs/lsq_top.png)

The specification is in [doc/](doc/): the design and its derived sizes
(`doc/specification.rst`), everything seen at the ports and registers
(`doc/interface.rst`), the integration rules for the core
(`doc/integration.rst`), the floorplan (`doc/floorplan.rst`), the review table
(`doc/design_review.rst`), the protocol models (`doc/protocol_models.rst`) and
the testbench (`doc/verification.rst`). Run records are in [runs/](runs/).

## Targets and results

The figures come from the runs named, recorded in [runs/](runs/). The
partition's figures come from its third whole sign-off run (run 004), whose
layout was built from the partition RTL of commit 8ffcb46, which is
unchanged at the head of main. The top's figures come from run 005: its timing
from the top rebuilt from the RTL of commit 3e844b7 (unchanged at the head of
main) and judged by sign-off's timing and routing checks, its drop from the
whole run of the build before, made at commit 87f01fa, whose grid is the
same. The
testbench figures come from CI's run of the workload at commit 0c4e66d.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C, 5% OCV, setup | 1.111 ns, slack at least 0 | partition +35.6 ps, top -0.7 ps (one input port path) | 004, 005 (rebuilt top) |
| Hold, FF and SS | slack at least 0 | partition +7.9 ps, top +19.3 ps | 004, 005 (rebuilt top) |
| Loads and stores per cycle, distinct banks | 3.0 and 2.0 | 3.000 and 2.000 | bench `+test=workload` |
| Load verdict latency | at most 7 cycles | 7 | bench `+test=workload` |
| Forwarded data latency | at most 8 cycles | 8 | bench `+test=workload` |
| Violation latency after store issue | at most 8 cycles | 8 | bench `+test=workload` |
| SLVT share | at most 35% of cells | partition 4.5%, top 13.6%, block 4.9% | `make check-slvt` on the routed partition and placed top |
| Partition utilization at the start | 52% | 51.86% | floorplan of run 004, `make floorplan-check` |
| Outline of revision a | rectangle 2.2:1 | 646.272 x 293.760 um, 2.200:1 | floorplan of run 005 |
| Channels between partitions | at most 12 um | 11.664 um, spine 11.880 um | floorplan of run 005, `make check-outline` |
| Revision b | bottom tenth removed, kept edges equal | cut 34.56 um (11.8%); not yet laid out from the current netlists | `make check-outline` fails on a stale revision b |
| Routing layers | partition M1-M5, top M1-M7 | as specified, no router or DRC violation at either level | 004, 005 |
| Static IR drop | 3% in all: partition 2.0%, top 1.0% | partition 0.62%, top 2.11% (over its share), sum 2.73% | 004, 005 whole run |
| Cells | partition 22,000 and top 16,000 planned | partition 34,395 synthesized, 46,393 placed; top 7,469 synthesized; 282,622 at all levels | 003, 004, 005 |
| Mutants, all modules and control | 26 of 30 and 14 of 20 | partition 30 and 17, top 27 and 16 | `--only mutants` runs after the last directed cases |
| Coverage | 90% of lines and branches | 100% and 100% | CI |

The partition holds more cells than planned because its flops alone (10,856
with 128 filter counters) exceed the plan's count, and the flush and head
compares of 256 entries add as much again. The specification gives the
corrected size.

## Status

The design is **not signed off**. No level has given SIGNOFF PASS yet.

Closed: the specification, interface, integration notes and review table;
the two Murphi models; the RTL of both levels with `BLOOM_COUNTERS` = 128;
the self-checking testbench with its reference model, coverage and mutants
at the bar; constraints by mode; synthesis, floorplan, power grid, scan,
placement, clock trees, routing, the ECO stage and GDS of revision a at both
levels; the project's own checks; and CI, which passed on a clean clone at
commit 0c4e66d in 24 minutes.

Open, each listed in `signoff/pending` or in the run records:

- The partition's last whole run (`signoff run signoff/lsq_bank.toml -D
  rev=a`, finished at 05:23 on the head's partition RTL and testbench)
  passed every check, the mutants at 30 of 30 included, except the gate-level
  simulation of the final netlist, whose build the compiler abandoned for
  lack of memory while other runs shared the machine. Run alone (`--only
  gatesim`), that check passed 24 of 24. A whole run in one piece is still
  to be made.
- The top's last whole run failed on unread inputs (now listed under
  `[[allow]]`), on the reset reaching clock-gate enables (fixed in the RTL at
  commit 3e844b7), on its static drop of 2.11% against its 1.0% share, on
  hold (since mended by the ECO stage) and on the partition's verdict. The
  top rebuilt from the fixed RTL misses setup by 0.7 ps on one load port path
  and port register skew by 10 ps (65.5 ps against 55.6 ps), and has had no
  whole run.
- Revision b has not been taken past placement from the current netlists,
  and the hand-off views (LEF, Liberty, GDS and pin order of both revisions)
  have not been built.
- Flat timing across the hierarchy and the IR sum need both levels' whole
  runs of one build, and have not passed.
- `make signoff` has not yet been run from a clean checkout.
- RTL freeze is not declared.

## Building and testing

The project needs the team's synthesis, place-and-route, simulation and
equivalence tools, the sign-off command `signoff`, OpenROAD, Yosys, KLayout,
Verilator, Python 3 and the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME`. [tools/](tools/) names the tools, their versions and which one
runs each step. The Murphi models need Debian's `rumur`.

| Command | What it does |
|---|---|
| `make ci` | The test command: design, bench, coverage and mutants at the top, bench of the partition, the partition's flow through placement, equivalence of the placed netlist, early sign-off of both levels, the floorplan check and the cheap own checks; prints `ci: N passed, N failed` |
| `make signoff` | Rebuilds both levels of revisions a and b from the RTL to GDS and runs `signoff` on each level, then `make own-checks` |
| `make model` | Runs the two Murphi models (outside CI) |
| `make place-bank place-top`, `make route-bank route-top` | Layout stages, one saved database per stage under `build/` |

`build/` is where every result goes. It is not committed, and every result
can be rebuilt from the committed files.
