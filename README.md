# Avellino-SSU

Avellino-SSU is the stout link-smearing unit of a lattice QCD accelerator, built on the ASAP7 PDK for a core clock of 1.45 GHz. In each sweep it replaces every gauge link U of its lattice with exp(iQ) U, where Q comes from the weighted sum of the six staples around the link and exp(iQ) is evaluated in Cayley-Hamilton form. Six identical hardened partitions (`ssu_part`, each smearing one sub-lattice of up to 4x4x4x4 sites from 11 SRAM macros) sit in two rows on either side of the top level (`ssu_top`), which holds the halo crossbar, the fabric port with its clock-crossing FIFOs, the configuration decoder and the sweep barrier.

![The unit after routing (top_real23, drawn by make with flow/top/picture.tcl): six partitions in two rows of a 671.8 x 448.2 um die, the spine between them, and the fabric, sequencer and scan pins on the south edge reaching the spine on M7 over u_part1](doc/images/ssu_top.png)

Release 1.0 is the design as the release run rebuilt and judged it: `make signoff` from a fresh clone of commit `a6ef24b` into an empty build folder (`runs/release_1_0.rst`). The partition is **signed off**: SIGNOFF PASS with 29 checks passed. The top is **not signed off**: SIGNOFF OPEN with 29 checks passed, among them timing in both modes at every corner, slews, DRC, mutants and the levels check; the one open item is the static drop, which the command reads at 6.53% with each partition's power loaded at one node at its centre (a `tool:` row). The project's drop check, which loads each partition's power over its own grid, reads the top's share of the drop at 2.60% on VDD against 2.2% (the whole unit 2.81% against 3%), so the top's share is missed on VDD by that model too.

After the release the top was rebuilt twice. top_real22 added M8 straps over the partitions that tie the top's M9 straps together, the placer's congestion estimate on the router's layers, and port cells moved above their pins (`runs/top_real21.rst`, `runs/top_real22.rst`); its sign-off run, signoff_top6, gave SIGNOFF OPEN with 28 checks passed and only the drop open. top_real23 splits the clock gates whose registers stretch along the spine, prices the port wires over u_part1 as M7 and lets the top's repair close every end within reach, and so meets every stage margin of the top with its clock at 582.1 ps through the hierarchy (`runs/top_real23.rst`). Its first sign-off run, signoff_top7, failed on one DRC marker (V0.M1.AUX.3 in one cell of the fabric port); the second ECO round now moves that cell one site, as it mended the rule on top_real19, and signoff_top8 gives SIGNOFF OPEN with 28 checks passed and only the drop open. The partition's figures come from the release run on part_real16 (commit `a6ef24b`) and the top's from top_real23 and signoff_top8 (commit `61e5e89`; records in `runs/`, table in `runs/runs.csv`). Later commits change no layout: `make top-final` from commit `ea72106` into an empty build folder gave every stage figure of both levels again, and the top's two further DRC draws ran on that rebuild (`runs/drc_seeds.rst`). Paths that touch the SRAMs rest on the kit's typical-only SRAM views, and the SRAM power is the Liberty's and the limits' figure, so those timing, power and IR figures are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Partition setup, SS, extracted, sign-off | 0 ps or more | +25.2 ps | release_1_0 |
| Partition hold, every corner, sign-off | 0 ps or more | +8.9 ps (FF) | release_1_0 |
| Top setup, SS, extracted, sign-off | 0 ps or more | +38.1 ps | signoff_top8 |
| Top hold, every corner, sign-off | 0 ps or more | +8.9 ps (FF) | signoff_top8 |
| Top slew, every corner and mode, sign-off | at most 320 ps | 308.6 ps (SS), 0 pins over | signoff_top8 |
| Shift mode, both levels | met | met at both levels, the reset pins timed against their own clock | release_1_0 |
| Throughput (cycles a link x multipliers) | at most 480 | 216.2 x 2 = 432 | bench `test=workload` |
| MULTIPLIERS | 2 to 4, nearest 50,000 cells | 2 | engine synthesis |
| Partition cells | ceiling 100,000 | 77,574 after synthesis, 99,807 after routing | part_real16 |
| Top cells | ceiling 54,000 | 28,278 after synthesis, 47,438 after routing | top_real23 |
| Partition outline (goal at most 42,000 um2) | 3:2 die at 62% | 215.1 x 191.7 um, 41,242 um2 | part_real16 |
| Die (goal at most 315,000 um2) | aspect 1.4 to 1.6 | 671.8 x 448.2 um (1.499), 301,083 um2 | top_real23 |
| Partition utilization | 62% | 64.0% (floorplan check, within 4 points) | part_real16 |
| Channels between partitions | at most 12 um | 10.8 um | top_real23 |
| SLVT share | at most 32% | 23.2% partition, 30.8% top | part_real16, top_real23 |
| Partition clock tree | at most 300 ps | 235.2 to 275.9 ps, skew 40.7 ps | part_real16 |
| Top trunk to the partitions | at most 330 ps | 293.6 to 309.6 ps to each partition's first buffer (flat clock check) | top_real23 |
| Insertion through the hierarchy | at most 650 ps, skew at most 120 ps | 514.7 to 582.1 ps, skew 67.4 ps (67.9 ps to spare) | flat clock check on top_real23 |
| Static IR drop, partition | at most 0.8% (aim 0.64%) | 0.458% | release_1_0 |
| Static IR drop, top | at most 2.2% (aim 1.76%) | 1.395% VDD, 1.273% VSS with each partition's power over its grid (0.750% and 0.753% with the top's cells alone, on top_real22) | drop check on top_real23 with signoff_top7's power |
| Static IR drop, top, sign-off analysis | at most 2.2% | 3.75% VDD, 3.66% VSS with each partition loaded at one node (a load model of the command, open) | signoff_top8 |
| Static IR drop, whole unit | at most 3% | 1.836% VDD, 1.586% VSS | drop check on top_real23 |
| Layer RC, total capacitance | within 5% | -1.46% partition, -4.54% top | RC check in release_1_0, on top_real23 |
| Layer RC, worst 100 paths | within 15 ps | 31.7 ps partition, 69.8 ps top (missed) | same |
| Stage margins (70, 70, 35, 0 ps) | met | all met: partition +105.1, +71.4, +47.6, +31.4, +15.6; top +115.9, +72.7, +42.2, +37.8, +42.1 | stage margin check in release_1_0, on top_real23 |
| Flat timing of the unit | met in both modes | func +34.4 ps setup, +9.9 ps hold at FF; shift +216.6 ps | flat timing check on top_real23 |
| Scan shift of the unit | every chain | 56 chains, 163,599 flops, PASS in 69.9 min at 5.4 GB | scan check on top_real23 (final, after the ECO move) |
| Router DRC | none | 0 at both levels | part_real16, top_real23 |
| Sign-off DRC | no marker | partition none in three draws (default, `--seed 1`, `--seed 2`, 88 of 440 windows each); top none in three draws (default, `--seed 1`, `--seed 2`, 612 of 3,060 windows each) | release_1_0, signoff_top8 and `runs/drc_seeds.rst` |
| CI from an empty build | at most 180 min | 102.2 min on commit `eb0ea87` (136.9 min beside two DRC draws), layouts equal to those signed off | `runs/ci_empty.rst` |
| Testbench | every run passes | 15 of 15 partition, 16 of 16 top | release_1_0 |
| Mutants | at least 85% of each draw | 27 of 30 and 20 of 20 partition; 29 of 30 and 17 of 20 top | release_1_0, signoff_top8 |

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
| `make -k -j4 signoff` | both levels rebuilt, judged by `signoff` in order, and the project's checks beside them (about six and a half hours) |
| `make handoff` | the hand-off views of both levels in `build/handoff`, each read back |
| `make checks` | the project's own checks (scan shift, reset simulation, flat timing, clock tree, floorplan, RC correlation, stage margins, the unit's drop from both sign-off runs' power) |
| `make model` | the Murphi protocol models (outside CI) |
| `make ci` | the test command: models and cases, lock, design, testbench and mutants at both levels, and the flow at full size with its gates |

A stage is redone only when the content of its inputs changes. Each level's layout runs synthesis, floorplan, placement, clock tree, routing, two routed ECO rounds (three at the top, one of them in shift mode) and finishing; each stage saves its database in `build/`. `make signoff` rebuilds both levels, runs `signoff run signoff/ssu_part.toml` and then `signoff run signoff/ssu_top.toml`, whose levels check reads the partition's verdict, and then the project's checks; give `--only` runs their own `--out`. `make handoff` gathers the hand-off views (see `doc/integration.rst` and `doc/flow.rst`). The release run of `make signoff` on the present layouts is recorded in `runs/release_1_0.rst`.

## Status

**RTL freeze** was declared at commit `90e80b2`. Two later RTL changes each have a reason from a report: the reset bypass selects became kept kit cells (`test_mux`), because flat timing found a merged OA222 that case analysis could not cut, and the x sources of the equivalence reference were removed, so that the partition is proved with the reference's x held strict.

* Partition: SIGNOFF PASS, 29 checks (release_1_0, as signoff_part4 before it).
* Top: SIGNOFF OPEN, 28 checks passed, the static drop open (signoff_top8 on top_real23 with the ECO's cell move; signoff_top7 before the move failed on one DRC marker). The command's analysis loads each partition at one node (3.75%); the project's drop check, with each partition's power over its grid, reads 1.395% on VDD and 1.273% on VSS against the top's 2.2% share.
* Project checks: the reset simulation, both scan shifts, clock insertion and skew, flat timing in both modes, floorplan and utilization, the drop check and the stage margins of both levels pass. The layer RC path correlation misses at both levels.

Open items, the drop and the RC correlation with their figure and cause in `signoff/pending`:

| Item | Figure | Cause |
|---|---|---|
| Top drop (`tool:` row) | the command's 3.75% loads each partition at one node; the drop check reads 1.395% VDD against 2.2% | the command's load model; the project's drop check stands in |
| Layer RC path correlation | 31.7 ps partition, 69.8 ps top against 15 | one signal wire value per micron fits the short coupled nets and the long lone wires only on the mean; the top's worst path is the reset fan-out into the partition controls, where small buffers drive long wires |
| Surviving mutants | partition 3 of 30 (15, 28, 30); top 1 of 30 and 3 of 20 (19, 90, 98, 109) | no test catches them yet, and none is proved equivalent. Partition: 15, the port queue's count constant (the port waits one cycle more after a full queue drains, which the interface allows); 28, the request port's reset stuck at 1 (the top resets its crossbar on the same edge); 30, the reset bypass's test mode stuck at 0 (the internal reset starts one edge late in test mode, within the 16 ns reset). Top: 19, the partition control's busy reset; 90, a microprogram staging enable; 109, the CORDIC run flag, each argued to change no output (`runs/signoff_top2.rst`); 98, the pair queue's tail kept on a pop, a real miss that needs partition 1's response register to wait four cycles with a second response queued, which the bench's fabric side cannot steer. The same survivors came out of the test command's run on commit `eb0ea87` |
| Crosstalk on the reset ports | the routed ECO's repair warns of up to 0.75 of the supply on `core_rst_n` | no limit judges crosstalk and the flow repairs none; the two reset port wires run about 210 um over u_part1 before their port buffers (`runs/top_real23.rst`) |

No locked limit was found to misstate the requirements, so `signoff/pending` holds no such row.

## Release 1.0

Tag `v1.0` marks this release. It contains the RTL of both levels, the constraints, the staged flow with its technology set-up and fitted layer RC, the project's checks, the sign-off configurations and the records in `runs/`, from which `make` rebuilds both levels' layouts exactly (`runs/release_1_0.rst`, `runs/ci_empty.rst`). `make handoff` builds the hand-off views (GDS, LEF, Liberty at three corners, netlists, SPEF, SDC and a manifest) and reads each back; on the top the port comparison of its Liberty differs on `core_rst_n` and `fabric_rst_n`, whose bound without clock latency a Liberty arc cannot hold, and `doc/integration.rst` tells you to time those pins on the netlist.

Signed off: the partition (SIGNOFF PASS). Not signed off: the top, with the items above. The top's layout has changed since the tag (top_real23); `make` rebuilds it from the present commit, and its sign-off run is signoff_top8, not a release run from an empty build. The release bars (`signoff run ... --release`) were not run, because the top does not give SIGNOFF PASS.
