# Avellino-SSU

Avellino-SSU is the stout link-smearing unit of a lattice QCD accelerator, built on the ASAP7 PDK for a core clock of 1.45 GHz. In each sweep it replaces every gauge link U of its lattice with exp(iQ) U, where Q comes from the weighted sum of the six staples around the link and exp(iQ) is evaluated in Cayley-Hamilton form. Six identical hardened partitions (`ssu_part`, each smearing one sub-lattice of up to 4x4x4x4 sites from 11 SRAM macros) sit in two rows on either side of the top level (`ssu_top`), which holds the halo crossbar, the fabric port with its clock-crossing FIFOs, the configuration decoder and the sweep barrier.

![The unit after routing (top_real12, drawn by make with flow/top/picture.tcl): six partitions in two rows, the spine between them, and the fabric, sequencer and scan pins on the south edge reaching the spine on M7 over u_part1](doc/images/ssu_top.png)

The design is **not signed off**. Both levels are built by `make` from synthesis through routing, a routed ECO, fill and GDS, with no router violation and with setup and hold met at the flow's corners on the extraction. Each level has had a full `signoff run`; the verdicts and their excerpts are in `runs/signoff_part2.rst` and `runs/signoff_top1.rst`, and `signoff/pending` lists every open item with its figure and cause. The partition is 1.6 times its planned size, the top's clock trunk misses its 330 ps target by up to 27 ps, and the project's flat timing of the whole unit finds port and reset paths that the top alone does not (see Status). The table gives each target against the last measured figure and the run that made it (`runs/runs.csv`, records in `runs/`). Paths that touch the SRAMs rest on the kit's typical-only SRAM views, so their figures are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Partition setup after routing and ECO, SS, extracted | 0 ps or more | +5.8 ps (TNS 0) | part_real9 |
| Partition hold after routing and ECO | 0 ps or more | +7.9 ps | part_real9 |
| Partition placed setup, SS | 70 ps stage margin | +79.2 ps | part_real8 |
| Top setup after routing and ECO, SS | 0 ps or more | +4.8 ps (TNS 0) | top_real12 |
| Top hold after routing and ECO | 0 ps or more | +12.9 ps | top_real12 |
| Top placed setup, SS | 70 ps stage margin | +93.0 ps | top_real12 |
| Throughput (cycles a link x multipliers) | at most 480 | 216.2 x 2 = 432 | bench `test=workload` |
| MULTIPLIERS | 2 to 4, nearest 50,000 cells | 2 (72,172 engine cells at 2, 105,820 at 4) | engine synthesis |
| Partition cells | about 50,000 (ceiling 100,000) | 78,525 after synthesis, 96,677 after routing | part_real9 |
| Top cells | about 27,000 (ceiling 54,000) | 27,796 after synthesis, 57,318 after routing | top_real12 |
| Partition outline | about 175 x 155 um | 264.0 x 156.1 um | part_real9 |
| Die | about 3:2 | 818.1 x 376.9 um (2.17:1) | top_real12 |
| Channels between partitions | at most 12 um | 10.8 um | top_real12 |
| SLVT share | at most 32% | 12.8% partition, 30.3% top | part_real9, top_real12 |
| Partition clock insertion | at most 300 ps | 246.7 to 282.4 ps, skew 35.7 ps | part_real9 |
| Top trunk to partition pins | at most 330 ps | 316.9 to 335.5 ps at the pins (flow), 338.8 to 357.0 ps to each partition's first buffer (flat check) | top_real12 |
| Insertion through the hierarchy | at most 650 ps, skew at most 120 ps | 544.6 to 635.9 ps, skew 91.4 ps (flat check, SS) | top_real12 |
| Router DRC | none | 0 at both levels | part_real9, top_real12 |
| Testbench | every run passes | 10 of 10 (about 150 s) | bench |
| Mutants | 26 of 30 and 14 of 20 caught | partition 26 of 30 and 20 of 20, top 28 of 30 and 17 of 20 | signoff_part2, signoff_top1 |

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
| `doc/` | the specification (`plan.rst`, `interface.rst`), unit documents, the design-review table, the protocol model results and the checks |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | the tool layer: make include, synthesis script, router hooks, equivalence job, versions and which tool runs each step (`tools/README.rst`) |

## Building

You need the installed sign-off command `signoff`, the synthesis, router, simulator and equivalence tools named in `tools/README.rst`, OpenROAD, KLayout, Verilator, Yosys, Python 3 with NumPy and pytest, and, for `make model` only, the Debian package `rumur`. The kit comes from the installed OpenROAD flow platform (`$FLOW_HOME/platforms/asap7`); nothing of it is copied here.

Make `build/` a link to a folder with room (the layouts take about 2 GB), then:

| Command | Result |
|---|---|
| `make part-final` | the partition from synthesis to GDS, LEF and one Liberty view a corner |
| `make top-route` | the top from synthesis to routing, with the partition views |
| `make checks` | the project's own checks (scan shift, reset simulation, flat timing, clock tree, floorplan, RC correlation, stage margins) |
| `make model` | the Murphi protocol models (outside CI) |
| `make ci` | the test command: models and cases, lock, design, testbench and mutants at both levels, and the flow at full size with its gates |

A stage is redone only when the content of its inputs changes. Each level's layout runs synthesis, floorplan, placement, clock tree, routing, a routed ECO (two rounds at the top) and finishing; each stage saves its database in `build/`. `signoff run signoff/ssu_part.toml` and then `signoff run signoff/ssu_top.toml` judge the two levels; give `--only` runs their own `--out`. The full runs on the present layouts are recorded in `runs/signoff_part2.rst` and `runs/signoff_top1.rst`.

## Status

**RTL freeze** is declared at commit `90e80b2` ("Register what the crossbar sends across the spine"): the runs of this pass called for the last RTL changes (bounded array reads in the engine; the crossbar's far outputs, input registers and the decoder's packet register at the top), and coverage reaches its 90% of lines and branches at both levels in the full sign-off runs. Later RTL changes need a reason from a report, a review or a failing test.

Sign-off (see `signoff/pending` for every open item and its figure):

* The partition's full run ends OPEN (27 checks pass, the IR drop is pending). Among the passes are setup and hold in both modes at every corner, gate-level simulation, power, DRC, LVS, equivalence with the RTL and mutants. Its static IR drop is 1.04% against its 0.8% share, near a bank's SRAM clock buffer; the grid over the SRAM columns needs more straps.
* The top passes 23 checks in its full run (`runs/signoff_top1.rst`), among them functional setup and hold at every corner, gate-level simulation, power, LVS, equivalence, coverage and mutants. It fails: shift-mode hold and removal from the reset pins into the reset synchronizers (the flow times the functional mode only); four `fab_in_data` inputs without a port buffer; DRC, 1,440 M7 width markers at the spine's south edge and one V0 marker; IR drop 2.38% against 2.2% in the spine; levels (the partition run is not clean); and crossings and IR as first configured (the crossing entries were added after the run started and pass 8 of 8 in a run of their own, and the bump feed points were regenerated).
* The project's flat timing of the whole unit agrees with the top alone on core_clk setup (+4.8 ps) and finds reset and port paths that the top alone does not; the unit's scan shift is not simulated (memory), and the layer RC correlation and the partition's synthesis margin miss their targets.

The engine takes 826 cycles a site at two multipliers (414 at four), and synthesis of its operand sources and microprogram is what makes the partition 1.6 times its plan; a matrix-level sequencer with a smaller operand store is the known way down and is not built. The mutant checks pass at both levels; the survivors at the top (stuck bits in the halo request tracker, the busy reset of the top's partition control, a microprogram staging enable, a queue pop and the CORDIC run flag) still want sharper tests.
