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

Figures come from the sign-off runs recorded in [runs/](runs/) (record 007):
the partition's whole run `signoff run signoff/lsq_bank.toml -D rev=a` and
the top's whole run `signoff run signoff/lsq_top.toml -D rev=a`, both on the
layouts built from commit 5ab6c1e. Revision b is not yet signed off
(see Status).

| Target | Specification | Measured (revision a) |
|---|---|---|
| Core clock, SS 0.63 V 100 C, 5% OCV, setup | 1.111 ns, slack at least 0 | partition +35.6 ps, top +14.3 ps |
| Hold, FF, SS and TT | slack at least 0 | partition +7.9 ps, top +1.7 ps |
| Port register skew | within 5% of the period (55.6 ps) | partition 11.6 ps, top 47.0 ps |
| Loads and stores per cycle, distinct banks | 3.0 and 2.0 | 3.000 and 2.000 |
| Load verdict latency | at most 7 cycles | 7 |
| Forwarded data latency | at most 8 cycles | 8 |
| Violation latency after store issue | at most 8 cycles | 8 |
| SLVT share | at most 35% of cells | partition 4.4%, top 26.4%, block 5.5% (`make check-slvt`) |
| Partition utilization at the start | 52% | 51.86% (`make floorplan-check`) |
| Outline of revision a | rectangle 2.2:1 | 646.272 x 293.760 um, 2.200:1, 189,848.9 um2 |
| Outline of revision b | bottom tenth removed | 646.272 x 259.200 um, cut 34.56 um (11.8%) (`make check-outline`) |
| Channels between partitions | at most 12 um | 11.664 um, spine 11.880 um |
| Routing layers | partition M1-M5, top M1-M7 | as specified, no router or DRC violation |
| Static IR drop | 3% in all: partition 2.0%, top 1.0% | partition 0.62%, top 0.62% |
| Cells | partition 22,000 and top 16,000 planned | partition 34,395 synthesized and 46,393 placed, top 7,444 and 18,894, 282,597 at all levels |
| Mutants, all modules and control | 85% and 70% | partition 100% and 85%, top 90% and 80% |
| Coverage | 90% of lines and branches | 100% and 100% |
| Power, typical corner, workload | none set | partition 27.0 mW, block 229.6 mW |

The partition holds more cells than planned because its flops alone (10,856
with 128 filter counters) exceed the plan's count, and the flush and head
compares of 256 entries add as much again. The specification gives the
corrected size.

## Status

The design is **not signed off**. For revision a, `signoff` gave SIGNOFF
PASS for `lsq_bank-a` and for `lsq_top-a`, each in one whole run, and every
own check of revision a passes but flat timing, which misses hold at FF by
0.4 ps on one input port path (listed in `signoff/pending`). Revision b has
no whole run of its top, so the block is not yet ready for hand-off.

The RTL is frozen at commit 14cbdde, and the specification states the
outline (revision a 646.272 x 293.760 um, 189,848.9 um2; revision b
646.272 x 259.200 um).

Closed: the specification, interface, integration notes and review table;
the two Murphi models; the RTL of both levels with `BLOOM_COUNTERS` = 128;
the testbench with its reference model, coverage and mutants at the bar, all
in CI; constraints by mode; synthesis, floorplan, power grid, scan,
placement, clock trees, routing, ECO rounds, GDS and hand-off views of
revision a; the project's own checks (scan shift through all 69 chains,
four-state reset, SLVT, outline, IR sum, flat timing), each seen to fail on
a bad input in CI.

Open:

- Revision b's top is routed with no violation, but sign-off's extraction of
  it cannot order 927 nets at the pins of the north row's partitions and
  writes a SPEF that its own timer rejects, so the ECO stage stops there.
  Revision b has no GDS, hand-off views or whole run, and the cause is not
  yet found (record 007).
- The partition's whole run of revision b (SIGNOFF PASS) predates the last
  RTL change, which lies outside the partition but in its testbench files,
  and was not repeated.
- Flat timing of revision a across both netlists and every SPEF: setup
  +20.4 ps at SS and +196.4 ps at FF, hold +18.3 ps at SS and -0.4 ps at FF
  in func mode, on `sti0_addr[7]` to `u_issue.store_addr_q[4]`; shift mode
  passes (hold +22.9 ps at SS and +3.6 ps at FF). The flat
  session takes the port budgets' reference pin from all registers, the
  partitions' included, where the top's own run reads +1.7 ps.
- `make signoff` has not been run from a clean checkout. It rebuilds and
  signs off both revisions and would stop at revision b's extraction.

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
| `make handoff REV=a` | The hand-off views of a revision in `build/handoff/REV`: GDS, LEF abstract, Liberty of each corner (each written in a session of its own), netlists, SPEF, SDC and the pin order |
| `make model` | Runs the two Murphi models (outside CI) |
| `make place-bank place-top`, `make route-bank route-top` | Layout stages, one saved database per stage under `build/` |

`build/` is where every result goes. It is not committed, and every result
can be rebuilt from the committed files.
