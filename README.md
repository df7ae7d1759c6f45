# Avellino-SSU

Avellino-SSU is the stout link-smearing unit of a lattice QCD accelerator, built on the ASAP7 PDK for a core clock of 1.45 GHz. In each sweep it replaces every gauge link U of its lattice with exp(iQ) U, where Q comes from the weighted sum of the six staples around the link and exp(iQ) is evaluated in Cayley-Hamilton form. Six identical hardened partitions (`ssu_part`, each smearing one sub-lattice of up to 4x4x4x4 sites from 11 SRAM macros) sit in two rows on either side of the top level (`ssu_top`), which holds the halo crossbar, the fabric port with its clock-crossing FIFOs, the configuration decoder and the sweep barrier.

![The unit after routing (top_real25, drawn by make with flow/top/picture.tcl): six partitions in two rows of a 672.8 x 448.2 um die, the spine between them, and the fabric, sequencer and scan pins on the south edge reaching the spine on M7 over u_part1](doc/images/ssu_top.png)

The present design repairs the engine's staple orientation (Omega is now formed from the hermitian conjugate of the staple sum, so a field whose plaquettes are all 1 comes back unchanged) and its staple-sum width (19 bits), the neighbour field of the answers to the fabric's halo requests, the window in which `seq_start` was taken while `seq_busy` still showed a run, and the reset synchronizer outputs that reached logic as data. The flow now counts the SLVT share over cells with transistors and returns the top's spare SLVT cells to LVT, times `scan_en` in the top's shift mode, judges each stage record against its margin, and proves the top's last netlist in CI. Both levels were laid out again from synthesis: the partition is part_real17 and the top top_real25, which is top_real24 with a step in its last routed ECO round that moves an input port's cell onto the M7 column its wire takes (`runs/part_real17.rst`, `runs/top_real24.rst`, `runs/top_real25.rst`).

The partition is **signed off**: signoff_part7 gives SIGNOFF PASS with 28 checks passed on part_real17 at commit `0d77947`, on the present top RTL that its bench reads (`runs/signoff_part7.rst`). The top is **not signed off**: its full run, signoff_top9 on top_real25, passes 26 checks, among them equivalence, crossings, slack and slew in both modes at every corner, LVS, the bench on RTL and netlist, and mutants; the drop stays open on its `tool:` row; and it fails DRC on six V0.M1.AUX.3 markers, all inside partition copies, in windows that the partition's own runs did not draw, and levels on a pending row that the run read before it was removed (the partition's run itself was accepted). The top's equivalence step in CI (`make top-equiv`) proves the last netlist in three steps. Release 1.0 (`runs/release_1_0.rst`, tag `v1.0`) and the later top layouts top_real22 and top_real23 predate these repairs; their records stay in `runs/`. Paths that touch the SRAMs rest on the kit's typical-only SRAM views, and the SRAM power is the Liberty's and the limits' figure, so those timing, power and IR figures are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Partition setup, SS, extracted, sign-off | 0 ps or more | +13.2 ps | signoff_part7 |
| Partition hold, every corner, sign-off | 0 ps or more | +8.7 ps (FF) | signoff_part7 |
| Partition slew, every corner and mode, sign-off | at most 320 ps | 282.8 ps (SS), 0 pins over | signoff_part6; 0 pins over in signoff_part7 |
| Top setup, SS, extracted, sign-off | 0 ps or more | +9.0 ps | signoff_top9 on top_real25 |
| Top hold, every corner, sign-off | 0 ps or more | +13.0 ps (FF) | signoff_top9 on top_real25 |
| Top slew, every corner and mode, sign-off | at most 320 ps | 0 pins over (the pin at 468 ps on top_real24 reads 202.9 ps on the open extractor) | signoff_top9 on top_real25 |
| Shift mode, both levels | met, `scan_en` timed | partition met in sign-off; top setup +201.9 ps, hold +13.0 ps in sign-off, and `scan_en` timed to 12,496 scan flops, 155 clock gates and 6 partitions (setup +3,358.7 ps, hold +46.7 ps at the worst kind) | signoff_part7; signoff_top9 and the scan enable check on top_real25 |
| Throughput (cycles a link x multipliers) | at most 480 | 216.2 x 2 = 432 | bench `test=workload` in signoff_part7 |
| MULTIPLIERS | 2 to 4, nearest 50,000 cells | 2 | engine synthesis |
| Partition cells | ceiling 100,000 | 77,823 after synthesis, 95,662 after routing | part_real17 |
| Top cells | ceiling 54,000 | 27,932 after synthesis, 52,550 after routing | top_real25 |
| Partition outline (goal at most 42,000 um2) | 3:2 die at 62% | 215.6 x 191.7 um, 41,324 um2 | part_real17 |
| Die (goal at most 315,000 um2) | aspect 1.4 to 1.6 | 672.8 x 448.2 um (1.501), 301,568 um2 | top_real25 |
| Partition utilization | 62% | 62.7% (floorplan check, within 4 points) | part_real17 |
| Channels between partitions | at most 12 um | 10.8 um | top_real25 |
| SLVT share, of the cells with transistors | at most 32% | 19.9% partition, 30.0% top | part_real17, top_real25 |
| Partition clock tree | at most 300 ps | 236.8 to 277.0 ps, skew 40.2 ps | part_real17 |
| Insertion through the hierarchy | at most 650 ps, skew at most 120 ps | 525.1 to 596.4 ps, skew 71.3 ps | flat clock check on top_real25 |
| Static IR drop, partition | at most 0.8% (aim 0.64%) | 0.450% VDD, 0.430% VSS | signoff_part6, 0.450% VDD in signoff_part7 |
| Static IR drop, top | at most 2.2% (aim 1.76%) | the top's share 1.354% VDD, 1.198% VSS (the command's one-node model reads 3.72%, its `tool:` row) | drop check on top_real25 with signoff_top9's power |
| Static IR drop, whole unit | at most 3% | 1.836% VDD, 1.501% VSS | drop check on top_real25 |
| Layer RC, total capacitance | within 5% | -1.18% partition, -6.00% top (missed) | RC check on part_real17 and top_real25 |
| Layer RC, worst 100 paths | within 15 ps | 25.6 ps partition, 86.3 ps top (missed) | RC check on part_real17 and top_real25 |
| Stage margins (70, 70, 35, 0 ps) | met | partition +102.4, +62.1 and +27.8 (both missed), +8.3, +8.3; top +126.9, +73.9, +32.5 (missed), -17.6 on global routes (missed), +2.1 | stage margin check on part_real17 and top_real25 |
| Flat timing of the unit | met in both modes | func +2.1 ps setup, +11.7 ps hold at FF; shift +164.7 ps setup, +11.7 ps hold at FF | flat timing check on top_real25 |
| Scan shift of the unit | every chain | 56 chains, 163,834 scan flops, PASS (47.3 min) | scan check on top_real25 and part_real17 |
| Reset synchronizer outputs as data | none | none: PASS, and the self-test's faulty port fails | reset-as-data check on the RTL |
| Router DRC | none | 0 at both levels after the routed ECO (the top's route stage left 15) | part_real17, top_real25 |
| Sign-off DRC | no marker | partition none in its 88 of 440 windows; the top's 612 of 3060 windows hold 6 V0.M1.AUX.3 markers, all inside partition copies (missed) | signoff_part7, signoff_top9 |
| Equivalence of the last netlist in CI | proved | partition proved; top proved in three steps (2,612, 52,660 and 52,816 points) | `make part-equiv`, `make top-equiv` on top_real25 |
| CI from an empty build | at most 180 min | not run on the present commit; 102.2 min on commit `eb0ea87` | `runs/ci_empty.rst` |
| Testbench | every run passes | 15 of 15 partition items, 16 of 16 top items, 12 runs, in sign-off on the present RTL | signoff_part7, signoff_top9 |
| Mutants | at least 85% of each draw | 27 of 30 and 20 of 20 partition; 29 of 30 and 18 of 20 top | signoff_part7, signoff_top9 |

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
| `make checks` | the project's own checks (scan shift, reset simulation, reset synchronizer outputs as data, flat timing, clock tree, floorplan, RC correlation, stage margins, the top's scan enable in shift, the unit's drop from both sign-off runs' power) |
| `make model` | the Murphi protocol models (outside CI) |
| `make ci` | the test command: models and cases, the reset-as-data check, lock, design, testbench and mutants at both levels, and the flow at full size with its gates and each level's equivalence proof |

A stage is redone only when the content of its inputs changes. Each level's layout runs synthesis, floorplan, placement, clock tree, routing, two routed ECO rounds (three at the top, one of them in shift mode) and finishing; each stage saves its database in `build/`. `make signoff` rebuilds both levels, runs `signoff run signoff/ssu_part.toml` and then `signoff run signoff/ssu_top.toml`, whose levels check reads the partition's verdict, and then the project's checks; give `--only` runs their own `--out`. `make handoff` gathers the hand-off views (see `doc/integration.rst` and `doc/flow.rst`). The release run of `make signoff` on the layouts of release 1.0 is recorded in `runs/release_1_0.rst`.

## Status

**RTL freeze** was declared at commit `90e80b2`. Two later RTL changes each have a reason from a report: the reset bypass selects became kept kit cells (`test_mux`), because flat timing found a merged OA222 that case analysis could not cut, and the x sources of the equivalence reference were removed, so that the partition is proved with the reference's x held strict.

* Partition: SIGNOFF PASS, 28 checks (signoff_part7 on part_real17, commit `0d77947`), on the present top RTL, which its bench reads.
* Top: not signed off. signoff_top9 on top_real25 (commit `db1c6aa`): SIGNOFF FAIL with 26 checks passed, DRC and levels failed and the drop open (`runs/signoff_top9.rst`). The six DRC markers are V0.M1.AUX.3 patches of the router beside four cells of the partition, seen in the top's windows; the levels failure is a pending row that the run read before it was taken out.
* Project checks on the new layouts: reset as data, clock insertion and skew, flat timing in both modes, floorplan and utilization, the top's scan enable, the unit's scan shift, the four-state reset simulation and the drop check pass. The stage margins miss at both levels and the RC correlation misses at both levels.

Open items, those of the sign-off command and the project's checks with their figure and cause in `signoff/pending`:

| Item | Figure | Cause |
|---|---|---|
| Top drop (`tool:` row) | the command reads 3.72% VDD, loading each partition at one node; the drop check reads the top's share at 1.354% VDD against 2.2% | the command's load model; the project's drop check stands in |
| Layer RC correlation | total capacitance -6.00% on the top against 5%; worst paths 25.6 ps partition, 86.3 ps top against 15 | one signal wire value per micron fits the short coupled nets and the long lone wires only on the mean; on the top the estimate's arrivals come up to 67 ps early on paths that cross the spine into the crossbar's far-ready slots and the owner tables |
| Surviving mutants | partition 3 of 30 (15, 28, 30, signoff_part7); top 1 of 30 and 2 of 20 (signoff_top9) (17, the partition control's busy reset stuck at 0; 90; 98), as 19, 90, 98 and 109 before the repairs | no test catches them yet, and none is proved equivalent. Partition: 15, the port queue's count constant (the port waits one cycle more after a full queue drains, which the interface allows); 28, the request port's reset stuck at 1 (the top resets its crossbar on the same edge); 30, the reset bypass's test mode stuck at 0 (the internal reset starts one edge late in test mode, within the 16 ns reset). Top: 19, the partition control's busy reset; 90, a microprogram staging enable; 109, the CORDIC run flag, each argued to change no output (`runs/signoff_top2.rst`); 98, the pair queue's tail kept on a pop, a real miss that needs partition 1's response register to wait four cycles with a second response queued, which the bench's fabric side cannot steer. The same survivors came out of the test command's run on commit `eb0ea87` |
| Top not signed off | signoff_top9 on top_real25: DRC fails on six V0.M1.AUX.3 markers inside partition copies, on four cells of part_real17 at partition (73.16, 177.80), (77.52, 177.80), (188.11, 179.15) and (190.67, 180.50) um; levels fails on a pending row read before its removal | the router's V0 patch 3 nm off an M1 pin, in windows that the partition's own runs did not draw. Moving the four cells by a site (part_real18) changed the partition's timing views, and the top laid out again on them (top_real26) pinned 401 to 450 M7 shorts in the south pin field in its first ECO round, so the move was taken back (`runs/signoff_top9.rst`, `runs/part_real18.rst`, `runs/top_real26.rst`) |
| Stage margins | partition placement +62.1 and clock tree +27.8 ps against 70 and 35; top clock tree +32.5 ps against 35 and routing -17.6 ps on global routes against 0 | the partition's input-register clock gate enabled straight from `xb_in_valid` hangs 140 ps before the register mean; the top's crossbar response path launches 80 ps after its capture clock; the top's route stage left 15 router violations, so it timed global routes (`runs/part_real17.rst`, `runs/top_real24.rst`) |
| Top routing | top_real24's route stage ends at its twelve-iteration bound with 15 violations (two M7 shorts), which the first routed ECO round clears; top_real26's route closed, but its first ECO round pinned 401 to 450 M7 shorts | the input and output pins stand on every second M7 track along the south edge over u_part1 and the input wires keep three times the spacing on M7, which leaves the pin field without spare tracks (`runs/top_real24.rst`, `runs/top_real26.rst`) |
| Crosstalk on the reset ports | the routed ECO's repair warns of up to 0.75 of the supply on `core_rst_n` | no limit judges crosstalk and the flow repairs none; the two reset port wires run about 210 um over u_part1 before their port buffers (`runs/top_real23.rst`) |

No locked limit was found to misstate the requirements, so `signoff/pending` holds no such row.

## Release 1.0

Tag `v1.0` marks this release. It contains the RTL of both levels, the constraints, the staged flow with its technology set-up and fitted layer RC, the project's checks, the sign-off configurations and the records in `runs/`, from which `make` rebuilds both levels' layouts exactly (`runs/release_1_0.rst`, `runs/ci_empty.rst`). `make handoff` builds the hand-off views (GDS, LEF, Liberty at three corners, netlists, SPEF, SDC and a manifest) and reads each back; on the top the port comparison of its Liberty differs on `core_rst_n` and `fabric_rst_n`, whose bound without clock latency a Liberty arc cannot hold, and `doc/integration.rst` tells you to time those pins on the netlist.

The RTL and both layouts have changed since the tag: `make` rebuilds part_real17 and top_real25 from the present commit. The release bars (`signoff run ... --release`) were not run, because the top does not give SIGNOFF PASS. `flow/top/eco_moves_top_real23.tcl` keeps the cell moves that top_real23 needed against three V0.M1.AUX.3 markers; the build no longer reads it, and it ran at commit `1681604`. `flow/part/eco_moves.tcl` still names two cells of part_real16's netlist, which in part_real17 are other cells that the second ECO round moves by one site.
