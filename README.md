# Avellino-SSU

Avellino-SSU is the stout link-smearing unit of a lattice QCD accelerator, built on the ASAP7 PDK for a core clock of 1.45 GHz. In each sweep it replaces every gauge link U of its lattice with exp(iQ) U, where Q comes from the weighted sum of the six staples around the link and exp(iQ) is evaluated in Cayley-Hamilton form. Six identical hardened partitions (`ssu_part`, each smearing one sub-lattice of up to 4x4x4x4 sites from 11 SRAM macros) sit in two rows on either side of the top level (`ssu_top`), which holds the halo crossbar, the fabric port with its clock-crossing FIFOs, the configuration decoder and the sweep barrier.

![The unit after routing (top_real19, drawn by make with flow/top/picture.tcl): six partitions in two rows of a 671.8 x 448.2 um die, the spine between them, and the fabric, sequencer and scan pins on the south edge reaching the spine on M7 over u_part1](doc/images/ssu_top.png)

The partition is **signed off**: its full run gives SIGNOFF PASS with 28 checks passed (`runs/signoff_part4.rst`). The top is **not signed off**: its full run passes 28 checks, among them timing in both modes at every corner, slews, DRC and the levels check, and fails on the static IR drop, where the analysis loads each partition's 130 mA at one node at the partition's centre (6.53% against 2.2%; listed as a load model of the command in `signoff/pending`) (`runs/signoff_top3.rst`).

The figures come from commit `b8ffa4c` (layouts part_real16 and top_real19, as `make` builds them from that commit; records in `runs/`, table in `runs/runs.csv`). Paths that touch the SRAMs rest on the kit's typical-only SRAM views, and the SRAM power is the Liberty's and the limits' figure, so those timing, power and IR figures are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Partition setup, SS, extracted, sign-off | 0 ps or more | +25.2 ps | signoff_part4 |
| Partition hold, every corner, sign-off | 0 ps or more | +8.9 ps (FF) | signoff_part4 |
| Top setup, SS, extracted, sign-off | 0 ps or more | +7.6 ps | signoff_top3 |
| Top hold, every corner, sign-off | 0 ps or more | +13.6 ps (FF) | signoff_top3 |
| Top slew, every corner and mode, sign-off | at most 320 ps | 301.2 ps (SS), 0 pins over | signoff_top3 |
| Shift mode, both levels | met | met at both levels, the reset pins timed against their own clock | signoff_part4, signoff_top3 |
| Throughput (cycles a link x multipliers) | at most 480 | 216.2 x 2 = 432 | bench `test=workload` |
| MULTIPLIERS | 2 to 4, nearest 50,000 cells | 2 | engine synthesis |
| Partition cells | ceiling 100,000 | 77,574 after synthesis, 99,807 after routing | part_real16 |
| Top cells | ceiling 54,000 | 28,278 after synthesis, 53,440 after routing | top_real19 |
| Partition outline (goal at most 42,000 um2) | 3:2 die at 62% | 215.1 x 191.7 um, 41,242 um2 | part_real16 |
| Die (goal at most 315,000 um2) | aspect 1.4 to 1.6 | 671.8 x 448.2 um (1.499), 301,083 um2 | top_real19 |
| Partition utilization | 62% | 64.0% (floorplan check, within 4 points) | part_real16 |
| Channels between partitions | at most 12 um | 10.8 um | top_real19 |
| SLVT share | at most 32% | 23.2% partition, 26.5% top | part_real16, top_real19 |
| Partition clock tree | at most 300 ps | 235.2 to 275.9 ps, skew 40.7 ps | part_real16 |
| Top trunk to the partitions | at most 330 ps | 272.8 to 298.8 ps at the pins, 291.4 to 317.9 ps to each partition's first buffer (flat) | top_real19 |
| Insertion through the hierarchy | at most 650 ps, skew at most 120 ps | 520.3 to 610.2 ps, skew 89.8 ps (39.8 ps to spare) | flat clock check on top_real19 |
| Static IR drop, partition | at most 0.8% (aim 0.64%) | 0.458% | signoff_part4 |
| Static IR drop, top | at most 2.2% (aim 1.76%) | 6.53% VDD, 6.37% VSS with each partition loaded at one node (missed, open); 0.90% with the partitions' power left out | signoff_top3; signoff_top2 |
| Layer RC, total capacitance | within 5% | -1.46% partition, -2.85% top | RC check on part_real16, top_real19 |
| Layer RC, worst 100 paths | within 15 ps | 31.7 ps partition, 75.4 ps top (missed) | same |
| Stage margins (70, 70, 35, 0 ps) | met | partition all met (+105.1, +71.4, +47.6, +15.6); top placement +51.4, tree -38.6, routing -16.2 (missed), ECO +5.2 (top_real19) | stage margin check |
| Flat timing of the unit | met in both modes | func +5.2 ps setup, +10.1 ps hold at FF; shift met | flat timing check on top_real19 |
| Scan shift of the unit | every chain | 56 chains, 163,599 flops, in 44.5 min at 5.5 GB | scan check on top_real19 |
| Router DRC | none | 0 at both levels | part_real16, top_real19 |
| Sign-off DRC | no marker | none at both levels; the top in two draws (default and `--seed 2`) | signoff_part4, signoff_top3 |
| CI from an empty build | at most 180 min | 77.6 min, layouts equal to those signed off | `runs/ci_empty.rst` |
| Testbench | every run passes | 12 of 12 | signoff_part4 |
| Mutants | at least 85% of each draw | 27 of 30 and 20 of 20 partition; 29 of 30 and 17 of 20 top | signoff_part4, signoff_top3 |

## What is here

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module a file: `common` (package, clock gate, synchronizers), `memory` (SRAM wrappers), `engine` (smearing engine), `part` (partition), `top` (top level) |
| `models/` | the simulation model of the 64x256 SRAM, which the kit ships only as a stub |
| `model/` | the bit-accurate arithmetic model, the lattice model, the test-case generator and the Murphi protocol models |
| `tb/`, `tests/` | the top-level testbench, unit benches, scan and reset benches; `tests/cases` holds generated test cases |
| `constraints/` | SDC for each level and mode (`func`, `shift`) |
| `flow/` | technology set-up, settings and the staged layout flow (Tcl) of both levels, the project's checks, CI targets |
| `scripts/` | floorplan, bump, design-description, picture and check scripts |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `doc/` | the specification (`plan.rst`, `interface.rst`), unit documents, the flow and integration guides, the design-review table, the protocol model results, the checks and the layout pictures (`doc/images/ssu_part.png` is the placed partition with its SRAM columns, drawn by `make part-place`) |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | the tool layer: make include, synthesis script, router hooks, equivalence job, versions and which tool runs each step (`tools/README.rst`) |

## Building

You need the installed sign-off command `signoff`, the synthesis, router, simulator and equivalence tools named in `tools/README.rst`, OpenROAD, KLayout, Verilator, Yosys, Python 3 with NumPy, SciPy and pytest, and, for `make model` only, the Debian package `rumur`. The kit comes from the installed OpenROAD flow platform (`$FLOW_HOME/platforms/asap7`); nothing of it is copied here.

Make `build/` a link to a folder with room (the layouts take about 2 GB), then:

| Command | Result |
|---|---|
| `make part-final` | the partition from synthesis to GDS, LEF and one Liberty view a corner |
| `make top-final` | the top from synthesis to GDS, with the partition views, and its picture |
| `make signoff` | both levels rebuilt, judged by `signoff` in order, and the project's checks (about six hours) |
| `make handoff` | the hand-off views of both levels in `build/handoff`, each read back |
| `make checks` | the project's own checks (scan shift, reset simulation, flat timing, clock tree, floorplan, RC correlation, stage margins) |
| `make model` | the Murphi protocol models (outside CI) |
| `make ci` | the test command: models and cases, lock, design, testbench and mutants at both levels, and the flow at full size with its gates |

A stage is redone only when the content of its inputs changes. Each level's layout runs synthesis, floorplan, placement, clock tree, routing, two routed ECO rounds (three at the top, one of them in shift mode) and finishing; each stage saves its database in `build/`. `make signoff` rebuilds both levels, runs `signoff run signoff/ssu_part.toml` and then `signoff run signoff/ssu_top.toml`, whose levels check reads the partition's verdict, and then the project's checks; give `--only` runs their own `--out`. `make handoff` gathers the hand-off views (see `doc/integration.rst` and `doc/flow.rst`). The full runs on the present layouts are recorded in `runs/signoff_part4.rst` and `runs/signoff_top3.rst`.

## Status

**RTL freeze** was declared at commit `90e80b2`. Two later RTL changes each have a reason from a report: the reset bypass selects became kept kit cells (`test_mux`), because flat timing found a merged OA222 that case analysis could not cut, and the x sources of the equivalence reference were removed, so that the partition is proved with the reference's x held strict.

* Partition: SIGNOFF PASS (signoff_part4). The 3:2 outline, the M5 straps at 2.7 um over the SRAM columns (IR 0.458%), the fitted RC and the kept bypass cells are in; two cells under router vias that broke V0.M1.AUX.3 are moved a site in the second ECO round.
* Top: SIGNOFF FAIL, 28 passed (signoff_top3). Closed since signoff_top2: the 28 slews (the top's second ECO round repairs, on the extraction and with the test inputs free, the nets over 90% of the limit, among them the scan enable's tree that the functional case hid), the two V0 markers (the cells under them move a site), and the levels check. Open: the static drop, 6.53% on VDD at the centre of u_part3, where the analysis loads each partition's whole current at one node; signoff_top2's 0.90% had counted no partition power. An own solver run to spread that load over the partition's straps was tried and gave no usable figure.
* Project checks on part_real16 and top_real19: flat timing of the unit, the unit's scan shift through all 56 chains, clock insertion and skew, floorplan and utilization, and the partition's stage margins pass; the layer RC path correlation at both levels and three of the top's stage margins miss.

Open items, each with its figure and cause in `signoff/pending`: the top's static drop (a `tool:` row on the analysis's load model), the layer RC path correlation (31.7 and 75.4 ps against 15), and the top's placement, clock tree and routing stage margins.

The release run of `make signoff` from a fresh clone into an empty build folder has not been made: it takes about six hours on this machine (both levels to GDS, then the two sign-off runs in order and the project's checks), and no release tag is set. CI from a fresh clone into an empty folder rebuilt both levels' layouts with the same content as those signed off (`runs/ci_empty.rst`). The hand-off views build with `make handoff` and are read back there; on the top the port comparison of its Liberty fails on `core_rst_n` and `fabric_rst_n`, whose delay bound without clock latency a Liberty arc cannot hold, and `doc/integration.rst` tells the integrator to time those pins on the netlist.
