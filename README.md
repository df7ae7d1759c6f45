# Avellino-SSU

Avellino-SSU is the stout link-smearing unit of a lattice QCD accelerator, built on the ASAP7 PDK for a core clock of 1.45 GHz. In each sweep it replaces every gauge link U of its lattice with exp(iQ) U, where Q comes from the weighted sum of the six staples around the link and exp(iQ) is evaluated in Cayley-Hamilton form. Six identical hardened partitions (`ssu_part`, each smearing one sub-lattice of up to 4x4x4x4 sites from 11 SRAM macros) sit in two rows on either side of the top level (`ssu_top`), which holds the halo crossbar, the fabric port with its clock-crossing FIFOs, the configuration decoder and the sweep barrier.

![The unit after routing (top_real29, drawn by make with flow/top/picture.tcl): six partitions in two rows of a 672.8 x 448.2 um die, the spine between them, and the fabric, sequencer and scan pins on the south edge reaching the spine on M7 over u_part1](doc/images/ssu_top.png)

The present design repairs the engine's staple orientation (Omega is now formed from the hermitian conjugate of the staple sum, so a field whose plaquettes are all 1 comes back unchanged) and its staple-sum width (19 bits), the neighbour field of the answers to the fabric's halo requests, the window in which `seq_start` was taken while `seq_busy` still showed a run, and the reset synchronizer outputs that reached logic as data. The flow now counts the SLVT share over cells with transistors and returns the top's spare SLVT cells to LVT, times `scan_en` in the top's shift mode, judges each stage record against its margin, and proves the top's last netlist in CI. Both levels were laid out again from synthesis: the partition is part_real18, part_real17 with four cells moved off the router's V0 patches, and the top is top_real29, whose south-edge pins stand clear of the supply stacks' M7 pads and are spaced by weight, so that the port wires climb to the spine without crowding the pin field, and whose last ECO round moves two cells off V0 patches and swaps four buffers of one long spine path to SLVT (`runs/part_real17.rst`, `runs/part_real18.rst`, `runs/top_real28.rst`, `runs/top_real29.rst`).

The partition is **signed off**: signoff_part8 gives SIGNOFF PASS with 28 checks passed on part_real18 at commit `387d026`, whose layout make at the present commit rebuilds (`runs/signoff_part8.rst`). The top gives **SIGNOFF OPEN**: signoff_top11 on top_real29 at commit `25f67c0` passes 28 checks, among them equivalence, crossings, slack and slew in both modes at every corner, DRC, LVS, levels, the bench on RTL and netlist, and mutants; the one open item is the static drop, whose pending row carries a `tool:` reason (the command loads each partition at one node), and the project's drop check stands in for it and passes (`runs/signoff_top11.rst`). So the top is not signed off; only SIGNOFF PASS is. The top's equivalence step in CI (`make top-equiv`) proves the last netlist in three steps. Release 1.0 (`runs/release_1_0.rst`, tag `v1.0`) and the later top layouts predate these repairs; their records stay in `runs/`. Paths that touch the SRAMs rest on the kit's typical-only SRAM views, and the SRAM power is the Liberty's and the limits' figure, so those timing, power and IR figures are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Partition setup, SS, extracted, sign-off | 0 ps or more | +13.3 ps | signoff_part8 |
| Partition hold, every corner, sign-off | 0 ps or more | +8.7 ps (FF) | signoff_part8 |
| Partition slew, every corner and mode, sign-off | at most 320 ps | 0 pins over | signoff_part8 |
| Top setup, SS, extracted, sign-off | 0 ps or more | +7.6 ps (signoff_top10 read -0.3 ps on one end of top_real28, mended by four SLVT swaps) | signoff_top11 on top_real29 |
| Top hold, every corner, sign-off | 0 ps or more | +13.5 ps (FF) | signoff_top11 on top_real29 |
| Top slew, every corner and mode, sign-off | at most 320 ps | 0 pins over | signoff_top11 on top_real29 |
| Shift mode, both levels | met, `scan_en` timed | partition met in sign-off; top setup +125.3 ps, hold +13.5 ps in sign-off, and `scan_en` timed to 12,496 scan flops, 153 clock gates and 6 partitions (setup +3,765.0 ps, hold +28.9 ps at the worst kind) | signoff_part8; signoff_top11 and the scan enable check on top_real28 |
| Throughput (cycles a link x multipliers) | at most 480 | 216.2 x 2 = 432 | bench `test=workload` in signoff_part8 and signoff_top11 |
| MULTIPLIERS | 2 to 4, nearest 50,000 cells | 2 | engine synthesis |
| Partition cells | ceiling 100,000 | 77,823 after synthesis, 95,662 after routing | part_real18 |
| Top cells | ceiling 54,000 | 27,936 after synthesis, 50,740 after routing | top_real29 |
| Partition outline (goal at most 42,000 um2) | 3:2 die at 62% | 215.6 x 191.7 um, 41,324 um2 | part_real18 |
| Die (goal at most 315,000 um2) | aspect 1.4 to 1.6 | 672.8 x 448.2 um (1.501), 301,568 um2 | top_real29 |
| Partition utilization | 62% | 62.7% (floorplan check, within 4 points) | part_real18 |
| Channels between partitions | at most 12 um | 10.8 um | top_real28 |
| SLVT share, of the cells with transistors | at most 32% | 19.9% partition, 29.4% top | part_real18, top_real29 |
| Partition clock tree | at most 300 ps | 236.8 to 277.0 ps, skew 40.2 ps | part_real18 |
| Insertion through the hierarchy | at most 650 ps, skew at most 120 ps | 512.0 to 584.4 ps, skew 72.4 ps | flat clock check on top_real28 |
| Static IR drop, partition | at most 0.8% (aim 0.64%) | 0.450% VDD | signoff_part8 |
| Static IR drop, top | at most 2.2% (aim 1.76%) | the top's share 1.354% VDD, 1.198% VSS (the command's one-node model reads 3.72%, its `tool:` row) | drop check on top_real29 with signoff_top11's power |
| Static IR drop, whole unit | at most 3% | 1.836% VDD, 1.501% VSS | drop check on top_real29 |
| Layer RC, total capacitance | within 5% | -1.18% partition, -3.13% top | RC check on part_real18 and top_real28 |
| Layer RC, worst 100 paths | within 15 ps | 25.6 ps partition, 86.9 ps top (missed) | RC check on part_real18 and top_real28 |
| Stage margins (70, 70, 35, 0 ps) | met | partition +102.4, +62.1 and +27.8 (both missed), +8.3, +8.4; top +123.4, +88.4, +38.1, +23.8, +9.4 (all met) | stage margin check on part_real18 and top_real28 |
| Flat timing of the unit | met in both modes | func +9.9 ps setup, +11.7 ps hold at FF; shift +89.8 ps setup, +11.7 ps hold at FF | flat timing check on top_real28 |
| Scan shift of the unit | every chain | 56 chains, 163,834 scan flops, PASS (42.8 min) | scan check on top_real27's netlist (top_real29's but four buffer masters) and part_real18 |
| Reset synchronizer outputs as data | none | none: PASS, and the self-test's faulty port fails | reset-as-data check on the RTL |
| Router DRC | none | 0 at both levels at every routed stage | part_real18, top_real29 |
| Sign-off DRC | no marker | none in the partition's 88 of 440 windows and the top's 612 of 3060, nor in two more partition draws and one more top draw (`runs/drc_seeds.rst`); the deck's V0.M1.AUX.3 rule alone over each level's whole GDS marks nothing | signoff_part8, signoff_top11, `runs/top_real28.rst` |
| Equivalence of the last netlist in CI | proved | partition proved; top proved in three steps (2,612, 52,660 and 52,810 points) | `make part-equiv`, `make top-equiv` on top_real29 |
| CI from an empty build | at most 180 min | not run on the present commit; 102.2 min on commit `eb0ea87` | `runs/ci_empty.rst` |
| Testbench | every run passes | 15 of 15 partition items, 16 of 16 top items, in sign-off on the present RTL | signoff_part8, signoff_top11 |
| Mutants | at least 85% of each draw | 27 of 30 and 20 of 20 partition; 29 of 30 and 18 of 20 top | signoff_part8, signoff_top11 |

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

* Partition: SIGNOFF PASS, 28 checks (signoff_part8 on part_real18, commit `387d026`), on the present top RTL, which its bench reads.
* Top: SIGNOFF OPEN, 28 checks passed, only the drop open on its `tool:` row (signoff_top11 on top_real29, commit `25f67c0`). It is not signed off.
* Project checks on the present layouts: reset as data, clock insertion and skew, flat timing in both modes, floorplan and utilization, the top's scan enable, the unit's scan shift, the four-state reset simulation, the drop check and the top's stage margins pass. The partition's placement and clock-tree margins and the RC path correlation at both levels miss.

Open items, those of the sign-off command and the project's checks with their figure and cause in `signoff/pending`:

| Item | Figure | Cause |
|---|---|---|
| Top drop (`tool:` row) | the command reads 3.72% VDD, loading each partition at one node; the drop check reads the top's share at 1.354% VDD against 2.2% | the command's load model; the project's drop check stands in |
| Layer RC correlation | worst paths 25.6 ps partition, 86.9 ps top against 15; total capacitance within 5% at both (-1.18%, -3.13%) | one signal wire value per micron fits the short coupled nets and the long lone wires only on the mean; on the top the estimate's arrivals come early on paths that cross the spine into the crossbar's far-ready slots and the owner tables |
| Surviving mutants | partition 3 of 30 (15, 28, 30, signoff_part8); top 1 of 30 and 2 of 20 (signoff_top11) (17, the partition control's busy reset stuck at 0; 90; 98), as 19, 90, 98 and 109 before the repairs | no test catches them yet, and none is proved equivalent. Partition: 15, the port queue's count constant (the port waits one cycle more after a full queue drains, which the interface allows); 28, the request port's reset stuck at 1 (the top resets its crossbar on the same edge); 30, the reset bypass's test mode stuck at 0 (the internal reset starts one edge late in test mode, within the 16 ns reset). Top: 19, the partition control's busy reset; 90, a microprogram staging enable; 109, the CORDIC run flag, each argued to change no output (`runs/signoff_top2.rst`); 98, the pair queue's tail kept on a pop, a real miss that needs partition 1's response register to wait four cycles with a second response queued, which the bench's fabric side cannot steer. The same survivors came out of the test command's run on commit `eb0ea87` |
| Stage margins | partition placement +62.1 and clock tree +27.8 ps against 70 and 35 | the partition's input-register clock gate enabled straight from `xb_in_valid` hangs 140 ps before the register mean (`runs/part_real17.rst`); the top meets all four margins on top_real28 |
| Extraction gap at the top | signoff_top10 read -0.3 ps on a path that the flow's own extraction read at +10.2 ps; the four buffers on it are now SLVT (`flow/top/eco_swaps.tcl`) | the two extractions part by about 10 ps on long spine wires; the flow keeps no margin for it beyond the list of swaps |
| Crosstalk on the reset ports | the routed ECO's repair warns of up to 0.81 of the supply on `core_rst_n` and 0.77 on `fabric_rst_n` | no limit judges crosstalk and the flow repairs none; the two reset port wires run about 200 um over u_part1 before their port buffers |

No locked limit was found to misstate the requirements, so `signoff/pending` holds no such row.

## Release 1.0

Tag `v1.0` marks this release. It contains the RTL of both levels, the constraints, the staged flow with its technology set-up and fitted layer RC, the project's checks, the sign-off configurations and the records in `runs/`, from which `make` rebuilds both levels' layouts exactly (`runs/release_1_0.rst`, `runs/ci_empty.rst`). `make handoff` builds the hand-off views (GDS, LEF, Liberty at three corners, netlists, SPEF, SDC and a manifest) and reads each back; on the top the port comparison of its Liberty differs on `core_rst_n` and `fabric_rst_n`, whose bound without clock latency a Liberty arc cannot hold, and `doc/integration.rst` tells you to time those pins on the netlist.

The RTL and both layouts have changed since the tag: `make` rebuilds part_real18 and top_real29 from the present commit. The release bars (`signoff run ... --release`) were not run, because the top gives SIGNOFF OPEN, not PASS. `flow/top/eco_moves_top_real23.tcl` keeps the cell moves that top_real23 needed against three V0.M1.AUX.3 markers; the build no longer reads it, and it ran at commit `1681604`. `flow/part/eco_moves_part_real15.tcl` keeps the partition's two moves of part_real15 in the same way; it ran up to commit `4f25a7e`. `flow/part/eco_moves.tcl` and `flow/top/eco_moves.tcl` name the cells of part_real18 and top_real29 under the deck's V0.M1.AUX.3 rule, and `flow/top/eco_swaps.tcl` the four buffers of signoff_top10's setup miss; each list must be found again after any change upstream of the second ECO round.
