Project checks
==============

Avellino-SSU is built as six copies of the hardened partition ``ssu_part`` under
the top ``ssu_top``. The sign-off command judges each level on its own, and it
does not trace scan chains, time the two levels flat, split the clock insertion
between the top's trunk and the partitions' trees, or hold the flow's own
figures (utilization, channels, layer RC, stage margins) to their targets.
The checks described here cover exactly those points. Each one prints its
progress, ends with a ``PASS`` or ``FAIL`` line and exits with 1 on a failure.
A missing input, a report that cannot be read and a time-out are failures.

Running the checks
------------------

You run the checks from the repository root once the flow has built the level.
Output goes to ``build/checks``, and the router's sessions keep their full log
there while only the check's own lines reach the terminal.

.. code-block:: sh

   make checks-part        # every check on the partition
   make checks-top         # every check on the top with its six partitions
   make check-xprop        # four-state reset simulation of the RTL
   make check-reset-data   # reset synchronizer outputs used as data, on the RTL
   make check-margins      # both levels, table in build/checks/margins.txt
   make check-scan-enable-top  # scan_en timed in shift at the top

The checks use four threads (``CHECK_THREADS``). The simulator is reached
through ``SIM_RUN`` and the router through ``PNR_RUN``, both set in
``tools/tools.mk``. The scripts add the file list (``-f``) and the top
(``--top``) to ``SIM_RUN``.

The checks read these files of each level:

.. list-table::
   :header-rows: 1

   * - Input
     - Partition
     - Top
   * - Final netlist
     - ``build/ssu_part/ssu_part.v``
     - ``build/ssu_top/ssu_top.v``
   * - Final parasitics
     - ``build/ssu_part/ssu_part.spef``
     - ``build/ssu_top/ssu_top.spef``
   * - Routed layout
     - ``build/ssu_part/route.odb``, ``route.def``
     - ``build/ssu_top/route.odb``, ``route.def``
   * - Final layout
     - ``build/ssu_part/final.def``
     - ``build/ssu_top/final.def``
   * - Stage records
     - ``build/ssu_part/<stage>.json``
     - ``build/ssu_top/<stage>.json``

Limits
------

.. list-table::
   :header-rows: 1

   * - Check
     - Make target
     - Limit
   * - Scan shift
     - ``check-scan-part``, ``check-scan-top``
     - every chain delivers its pattern after exactly its length, with the
       traced polarity and no unknown bit
   * - Reset unknowns
     - ``check-xprop``
     - no control output unknown after the reset pins rise
   * - Reset as data
     - ``check-reset-data``
     - with ``scan_mode`` and ``scan_en`` at 0, no reset pin or synchronizer
       output reaches a D input through logic, an enable, a clock, a
       clock-gate enable or a chip output, and the self-test's faulty port
       fails with its three paths
   * - Flat timing
     - ``check-timing-part``, ``check-timing-top``
     - setup slack at SS and hold slack at SS and FF not negative, in the
       ``func`` and ``shift`` modes
   * - Clock insertion
     - ``check-clock-part``, ``check-clock-top``
     - 650 ps from ``core_clk`` to any register or SRAM clock pin, 330 ps to a
       partition's pin, 300 ps from that pin into the partition, 120 ps skew
   * - Floorplan
     - ``check-floorplan-part``, ``check-floorplan-top``
     - partition utilization 62% (within 4 points), channels at most 12 um,
       SLVT at most 32% of the cells with transistors at each level
   * - Layer RC
     - ``check-rc-part``, ``check-rc-top``
     - estimated total net capacitance within 5% of extraction, worst 100
       setup endpoints within 15 ps
   * - Stage margins
     - ``check-margins``
     - setup WNS at least 70 ps after synthesis and placement, 35 ps after
       the clock tree, 0 ps after routing, each record judged against that
       margin
   * - Scan enable
     - ``check-scan-enable-top``
     - in ``shift``, a setup and a hold check from ``scan_en`` at every scan
       flop, clock gate and partition that it reaches, with no negative slack
   * - Static drop of the unit
     - ``check-ir-top``
     - at most 2.2% of the supply from the bumps to the top's grid and the
       partitions' M6 landings, and 3% to any node of the unit, on each net

Scan shift
----------

``scripts/checks/scan_shift.py`` reads the final netlist (at the top, the top's
netlist followed by the partition's) and follows each chain from
``scan_in[N]`` through the ``SI`` pins and ``QN`` outputs of the scan flops,
and through any buffers and inverters between them, until it reaches
``scan_out[N]``. Because the SDFH flop has only ``QN``, every flop inverts the
data, so a chain of odd length with no inverters arrives inverted. The traced
length and polarity are the expected figures of each chain. A flop that lies
on no chain, a chain that forks or loops, a chain that never reaches its
output and a level whose scan ports do not match the number of chains are
failures before any simulation.

The testbench ``tests/scan/scan_tb.sv`` then holds ``scan_en`` and
``scan_mode`` at 1 and the resets inactive, clocks every scan clock at 10 ns,
and shifts a pseudo-random word through all chains at once for the longest
chain's length plus 96 cycles. Every flop starts unknown. The testbench
compares each bit that leaves a chain with the bit sent that chain's length
earlier, inverted where the trace says so, and writes every bit sent and
received to ``scan_streams.txt``. The chain table and the instance are written
to ``scan_chains.svh`` at run time.

The script measures each chain's length from that record as the smallest
delay after which every bit received is known and repeats the bits sent,
either as sent or inverted, over at least 64 bits. A chain fails when its
measured length or polarity differs from the trace, when an unknown bit
leaves it after it has filled, when its output stays at one value, or when no
delay fits. The check also fails when the testbench reports a failure or the
simulation does not finish within ``SCAN_TIMEOUT`` seconds.

The kit ships cell models only for the RVT cells (``_R``), while the netlist
uses ``_L`` and ``_SL`` cells. The script therefore writes a wrapper for each
cell that the netlist uses into the build folder, with the ``_R`` model inside,
and empty modules for taps and fill. SRAMs are stubbed from their LEF pins,
since they take no part in shifting.

At the top the whole unit is simulated in one run: the netlist of top_real12
with its six copies of part_real9, 604,810 cells and 163,599 scan flops, so
that every one of the 56 chains shifts through its own cells. The cells run
without their timing blocks, and the simulator must run with its optimization
turned off, which ``SIM_NETLIST_RUN`` in ``tools/tools.mk`` provides. With the
optimization on, the simulator held 4 to 6.5 GB for a single partition, and
on the top with one partition it stalled for minutes on single clock edges
from about cycle 130, at about 10 s a cycle. ``check-scan-top`` limits the
simulator's address space to 14 GB. The simulation uses one core whatever
thread count it is given.

.. list-table:: Scan shift on part_real9 and top_real12, optimization off
   :header-rows: 1

   * - Level
     - Chains
     - Scan flops
     - Cycles
     - Run time
     - Peak memory
     - Result
   * - ``ssu_part``
     - 8
     - 25,149
     - 3,240
     - 6.3 min
     - 1.2 GB
     - PASS
   * - ``ssu_top`` with six partitions
     - 56
     - 163,599
     - 3,240
     - 37.6 min
     - 5.4 GB
     - PASS

Every chain of the unit measured the length and polarity that the trace
gives:

.. list-table:: Chains of the unit, expected and measured alike
   :header-rows: 1

   * - Chains
     - Flops
     - Length
     - Data at ``scan_out``
   * - 8p to 8p+6
     - ``u_part<p>``
     - 3,144
     - as sent
   * - 8p+7
     - ``u_part<p>``
     - 3,141
     - inverted
   * - 48 to 53
     - top, ``core_clk``
     - 1,736, 1,744, 1,736, 1,736, 1,736, 1,732
     - as sent
   * - 54
     - top, ``fabric_clk``
     - 1,147
     - inverted
   * - 55
     - top, ``fabric_clk``
     - 1,138
     - as sent

To see the check fail, you write a broken copy of a netlist with
``tests/scan/break_chain.py``, which places each fault you name at a given
flop of a given chain, and run the script on the copy by hand. Each fault of
these copies was reported:

.. list-table:: Scan shift on broken netlists
   :header-rows: 1

   * - Bad input
     - Result
   * - partition with the ``SI`` pin of flop 1,000 of chain 2 left open
     - chains 2, 10, 18, 26, 34 and 42 end after 1,000 flops and 12,864 flops
       lie on no chain: FAIL before simulation
   * - the unit checked for 57 chains
     - 56 scan inputs and no ``scan_in[56]``: FAIL before simulation
   * - partition with flop 1,500 of chain 3 clocked on the falling edge and
       ``SE`` of flop 2,000 of chain 5 left open, top with ``SE`` and ``D`` of
       flop 800 of chain 50 tied to 0
     - chains 3, 11, 19, 27, 35 and 43 measured 3,143 against 3,144, chains
       5, 13, 21, 29, 37 and 45 delivered about 3,185 unknown bits each, and
       chain 50 stuck at 0 from cycle 935: FAIL on these 13 chains alone

Reset unknowns
--------------

``tests/xprop/xprop_tb.sv`` simulates the RTL of ``ssu_top`` with its six
partitions in four states. Both reset pins are held low for the minimum of
16 ns, then released. From that point on, every control output is sampled on
each falling ``core_clk`` edge, while the fabric reset alone and then the core
reset alone are pulsed for 16 ns, 1 us apart. All data inputs are held at 0.

.. list-table::
   :header-rows: 1

   * - Level
     - Control outputs sampled
   * - ``ssu_top``
     - ``fab_in_ready``, ``fab_out_valid``, ``seq_sweep_done``, ``seq_busy``,
       ``seq_error``, ``seq_status``
   * - each ``u_partN``
     - ``ctl_loaded``, ``ctl_done``, ``ctl_busy``, ``ctl_status``,
       ``xb_req_out_valid``, ``xb_req_in_ready``, ``xb_rsp_out_valid``,
       ``xb_in_ready``, ``xb_wb_out_valid``

Flat timing and clock insertion
-------------------------------

``scripts/checks/open_flat.tcl`` reads the kit, the partition's final netlist
and, at the top, the top's final netlist linked with its hierarchy. It reads
the SDC of the mode with propagated clocks, then the level's own SPEF, and at
the top the partition's SPEF once for each copy with ``read_spef -path
u_partN``. The partition's SDC and parasitics are used when the partition is
checked alone.

A net that passes through a partition pin is stitched from the top's SPEF and
the partition's, and the report of parasitic annotation does not see a missing
half. The session therefore measures the wire capacitance of each of these
nets (4,878 at the top) after the top's SPEF and before and after each
partition's SPEF. A net that reaches a cell outside the partition must have
wire from the top's SPEF, and a net that reaches a cell inside must gain wire
from the partition's, or the check fails before any timing.

The extraction writes no net that has no wire. Such a net drives nothing (an
unused SRAM read bit or adder output), so the session writes it with an empty
network into a SPEF of its own in ``build/checks``, reads it and deletes it.
An output that is connected to no net has nothing to annotate and is only
counted. Any other driver without parasitics fails the check, and so does a
driver whose SPEF net does not reach all of its loads.

Every port budget of the SDCs is set through the sign-off SDC helper, which
counts it from the register whose clock arrival lies nearest the mean arrival
over the registers of the design it is given. The top's own sign-off run reads
the partitions as macros, so its mean covers the top's registers alone. Read
flat, the helper would also take in the partitions' 150,960 registers and
count the budgets from one of them. The session therefore reads the SDC before
the tree is marked built, which leaves every budget on the bare clock edge.
Once the parasitics are in, it takes the mean over the level's own
rising-edge registers (at the top none under ``u_partN``, and no SRAM or clock
gate), midway between early and late arrival at each corner. The register
nearest that mean at every corner becomes the ``-reference_pin`` of each port
delay on its clock. The constraints as timed go to
``build/checks/flat_<level>_<sdc>_<corners>.sdc``, and the check fails unless
every port delay there has its reference pin. Note that one session times both
corners with one reference register, while the sign-off run times each corner
in a session of its own.

``flat_timing.tcl`` reports WNS and TNS for setup at SS and for hold at SS and
FF, and fails on any negative slack. It prints the worst path from the inputs
and to the outputs at each of these, and writes the worst setup path to
``build/checks/flat_<level>_<mode>.paths.rpt``.

``clock_tree.tcl`` takes the late arrival at SS at every register and SRAM
clock pin on ``core_clk``. A partition's entry is the cell input on its
``core_clk`` port, found in the partition's netlist. The trunk is the arrival
at that entry, the partition tree is the arrival at a sink minus its
partition's entry, and the skew is the spread of late arrivals over every sink
of the design. Clock gate pins are not sinks.

Flat timing on part_real9 and top_real12
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make check-timing-part check-timing-top`` ran on three threads in about
35 s for each top mode and 5 s for each partition mode. The first column is
the check as it was before, which read the SDC before the parasitics with the
helper over every register, and tested neither the nets through partition pins
nor the nets without wire. Slacks are in ps, TNS in parentheses.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - Now
   * - Top, drivers without parasitics
     - 1,237 (1,183 on nets without wire, 54 on no net)
     - 0, with 1,183 empty networks read and 54 outputs on no net
   * - Top, nets through partition pins
     - not tested
     - 4,878, each with wire on both sides
   * - Top ``func``, setup at SS
     - -99.3 (-600.5)
     - -99.3 (-600.5)
   * - Top ``func``, hold at SS and FF
     - +12.7 and -19.0 (-69.3)
     - +31.3 and +7.9
   * - Top ``shift``, setup at SS
     - +189.2
     - +189.2
   * - Top ``shift``, hold at SS and FF
     - -233.5 (-3,115.0) and -165.2 (-9,112.6)
     - -229.6 (-2,925.9) and -159.0 (-6,853.8)
   * - Partition, drivers without parasitics
     - 206 (197 on nets without wire, 9 on no net)
     - 0, with 197 empty networks read and 9 outputs on no net
   * - Partition ``func``, setup at SS, hold at SS and FF
     - +5.8, +31.3 and +7.9
     - +5.2, +31.3 and +7.9
   * - Partition ``shift``, setup at SS, hold at SS and FF
     - +4,395.5, +31.3 and +7.9
     - +4,395.6, +31.3 and +7.9
   * - ``core_clk`` reference at SS and FF
     - 572.2 and 393.4 at a register of ``u_part1``
     - 539.7 and 354.0, the mean of the top's 10,428 registers
   * - ``fabric_clk`` reference at SS and FF
     - 255.8 and 157.3
     - 260.4 and 164.2, against the mean of 260.3 and 164.0 over 2,291

The port paths are compared below with two views of the top alone. The first
is a session of the top with the partitions' timing views and the same SPEF,
with the budgets counted as here. The second is the top's own sign-off run
(signoff_top1), whose input figures are its worst endpoint paths that start at
a port. All are in ``func`` but the reset row.

.. list-table::
   :header-rows: 1

   * - Worst port path
     - Flat before
     - Flat now
     - Top alone
     - Top sign-off
   * - Fabric inputs, setup at SS
     - +100.4
     - +95.0
     - +95.0
     - +78.8
   * - Fabric outputs, setup at SS
     - +106.7
     - +110.6
     - +110.6
     - +155.4
   * - ``seq_start``, setup at SS
     - +19.4
     - +56.4
     - +56.4
     - +50.6
   * - Sequencer outputs, setup at SS
     - +80.1
     - +85.3
     - +85.3
     - +102.4
   * - Fabric inputs, hold at FF
     - +29.0
     - +35.2
     - +35.2
     - +37.6
   * - Fabric outputs, hold at FF
     - +91.9
     - +84.2
     - +84.2
     - +102.5
   * - ``seq_start``, hold at FF
     - +76.4
     - +40.1
     - +40.1
     - +47.4
   * - Sequencer outputs, hold at FF
     - -19.0
     - +45.5
     - +45.5
     - +64.8
   * - ``scan_in``, hold at FF
     - +26.0
     - +32.3
     - +32.3
     - +38.0
   * - ``scan_out``, hold at FF
     - +24.7
     - +76.5
     - +76.5
     - +101.8
   * - Reset pins in ``shift``, hold at SS and FF
     - -233.5 and -165.2
     - -229.6 and -159.0
     - -229.6 and -159.0
     - -230.8 and -155.2

The flat port paths now equal those of the top alone to 0.1 ps. The sign-off
run extracts its own parasitics, and its mean arrivals over the same registers
are 546.8 ps at SS and 360.8 ps at FF. Its outputs read 17 to 45 ps more
slack. With its own reference registers set in the flat session the figures
moved by under 9 ps, so the difference lies in the extraction and not in the
budgets.

Two kinds of miss remain on these layouts. In ``func`` the reset pins reach
the partitions' registers through the scan-mode bypass of ``part_rst_n``
(-99.3 ps from ``fabric_rst_n`` into ``u_part5``), because the bypass of these
layouts is merged into an OA222 that ``scan_mode`` at 0 does not cut. The RTL
now builds every bypass of kit cells (``test_mux``). On the next layouts you
should see the worst path from the inputs at SS start at a port other than a
reset pin, and ``report_checks -from [get_ports fabric_rst_n] -through
[get_pins u_part0/part_rst_n]`` in a ``func`` session should find no path. In
``shift`` the removal from ``core_rst_n`` into the core reset synchronizer
misses by 229.6 ps at SS and 159.0 ps at FF, as in the top's own sign-off run.

Each new test was run once on an input that must fail. A partition SPEF
without its ``core_clk`` net failed on the pin of every copy at both corners
(12 faults), and one without only the loaded net ``_030889_`` failed with six
drivers without parasitics. A top SPEF without ``core_clk_u_part0`` failed
on that pin at both corners, and a session that set the port delays again
without their reference pin failed with none of 1,280 referenced.

Floorplan
---------

``scripts/checks/floorplan_figures.py`` runs ``scripts/check_floorplan.py`` on
the partition's final layout, which judges utilization, keep-outs, pin sides,
pin layers, macro orientation, routing layers and the chains. Utilization is
the standard-cell area with taps and without fill over the core area outside
the macros. The script then counts SLVT cells among the cells with
transistors, which leaves out the macros, the fill and decap cells and the
well taps (``TAPCELL_ASAP7_75t_L``). The stage records count the same way.

At the top it reads the partition abstract that the top was placed with
(``TOP_PART_LEF``), and measures the channel between neighbours in each row,
the cells inside a channel, the orientation of each row (``R0`` south, ``MX``
north), that every signal pin is on the south edge, that the fabric,
sequencer and scan pins lie below ``u_part1``, and that ``core_clk`` enters
below ``u_part0``.

Layer RC
--------

``scripts/checks/rc_correlation.tcl`` opens the routed layout as the flow
does, so the flow's own ``set_layer_rc`` and ``set_wire_rc`` apply. It sums
wire and pin capacitance over all nets from the placement estimate, then
extracts with the kit's OpenRCX rules and sums again. At the top the
estimate prices the port wires over ``u_part1`` with the M7 values, as the
top's placement and clock tree stages do (``flow/top/port_wires.tcl``); the
estimate file it writes holds the mean values alone. It compares the setup
slack of the 100 worst endpoints under extraction with their slack under the
estimate and lists each pair in ``build/checks/rc/<level>.slack.txt``.

``scripts/checks/fit_layer_rc.py`` fits the resistance and capacitance per um
of each routing layer to that extraction by least squares over every routed
net, after taking off the vias at their present resistance. A layer that
carries under 1% of the wire keeps its present values. ``make rc-fit-part``
writes ``flow/rc/part.tcl`` (and ``rc-fit-top`` the top's), which the flow
sources before routing. To judge a fit before the flow takes it up, you run
``make check-rc-part RC_TRIAL=flow/rc/part.tcl``.

The file also gives the length-weighted mean of the routed layers as a
comment. The placement estimate prices every signal net on ``M3``, while most
long nets are routed on ``M5`` and ``M6`` at about two thirds of its
resistance, so the estimate is pessimistic on long nets whatever the per-layer
values are.

Stage margins
-------------

``scripts/checks/stage_margins.py`` reads ``setup_wns_ps`` from each stage's
record and compares it with the margin held in ``flow/settings.tcl``. The
synthesis record, ``synth.json``, is written by the floorplan session, which
times the synthesized netlist before it does anything else. The routing
record is timed with extracted parasitics. Each record also carries the
margin that its stage judged itself against (``setup_margin_ps``), and the
check fails a record whose margin differs from the settings, since the
record's ``margin_met`` then answers another question. The table goes to
``build/checks/margins_<level>.txt`` and both levels to
``build/checks/margins.txt``.

Scan enable
-----------

``scripts/checks/scan_enable.tcl`` opens the top's final layout with its
extraction, in ``shift`` and with each partition as its timing view, as the
flow and the sign-off run time the top. It follows ``scan_en`` through its
buffers and inverters to every load and sorts the loads into scan flops
(``SE``), clock gates (``SE``), partitions (``scan_en``) and others. It then
finds the worst setup and hold path from ``scan_en`` to every endpoint. The
check fails when a load has no setup or no hold check from the pin, when a
kind of load is missing, or when any of these paths has negative slack. The
partition's views carry their check on ``scan_en`` because the views are
written with ``scan_en`` free (:doc:`flow`).

Static drop of the unit
-----------------------

``scripts/checks/ir_spread.py`` solves the static drop of VDD and VSS over
the whole unit's grid. It reads the special nets of the top's final DEF and
of the partition's, and places a copy of the partition's grid in each
``ssu_part`` instance, so every via stack of the top that lands on a
partition's M6 strap joins that partition's grid there. Each cell's current
(its power over 0.7 V) goes to the two nearest nodes of its own row's M1
rail, and each SRAM's current is shared by the grid nodes over it. The
powers are those that the sign-off runs of both levels wrote for every
instance (``power/instances.tsv``), so each partition counts with its own
run's workload, cell by cell.

Wire resistance is the kit's resistance per micron of a minimum-width wire
times that width, per square. M8 and M9 take M7's figure, because the kit
gives none for them, and each via takes the kit's resistance per cut over
its cut count. The rails' via1 arrays run the whole length of a rail, so an
array longer than 1 um joins its two layers at every node along it. The bump
points of ``signoff/ssu_top.power.toml`` are ideal sources. The check fails
when a node reaches no bump, a bump lies more than 1 um from an M9 strap, a
power file lacks its columns or a line cannot be read, or the loaded current
differs from the files' totals by more than 0.1%.

The check exists because the sign-off analysis loads each partition's whole
power at one node at the partition's centre, where the partition takes it
over its 35 M6 straps a net. ``--part-power-scale 0`` leaves the partitions
out, which compares with sign-off runs that counted no partition power. The
tests in ``tests/checks`` hold the solver to hand-computed drops.

Results on the present layouts
------------------------------

The partition's figures come from the release run (``runs/release_1_0.rst``)
on part_real16 (77,574 cells after synthesis, 99,807 after routing). The
top's come from top_real23 (47,438 cells) with six copies of part_real16, as
``make`` builds them (``runs/top_real23.rst``), and its drop from the power
of signoff_top7. The rows for flat timing, clock insertion, floorplan, stage
margins and scan enable were taken again on top_real23 rebuilt with the SLVT
return of the second ECO round, which keeps every cell, wire and connection
and returns 1,314 of its SLVT cells to LVT. Figures are at SS unless the row
says otherwise. The present layouts, part_real17 and top_real24, were judged
by part of these checks only; their figures are in ``runs/top_real24.rst``
and in the README.

.. list-table::
   :header-rows: 1

   * - Check
     - Partition
     - Top with six partitions
   * - Scan shift
     - 8 chains, 25,149 flops, each chain's length and polarity as traced:
       PASS
     - 56 chains through the unit (1,138 to 3,144 flops), each as traced:
       PASS in 69.9 min at 5.44 GB beside the sign-off run
   * - Reset unknowns
     - 4,394 samples of 109 control bits, none unknown: PASS (RTL of both
       levels)
     - (same run)
   * - Flat timing, ``func``
     - setup +15.6 ps, hold +21.7 ps at SS and +10.1 ps at FF: PASS
     - setup +34.4 ps, hold +18.4 ps at SS and +9.9 ps at FF, every net
       annotated: PASS
   * - Flat timing, ``shift``
     - setup +4,587.2 ps, hold +21.7 ps at SS and +10.1 ps at FF: PASS
     - setup +194.9 ps, hold +18.4 ps at SS and +9.9 ps at FF, with
       ``scan_en`` timed: PASS
   * - Clock insertion
     - 235.2 to 275.9 ps, skew 40.7 ps: PASS
     - 514.7 to 582.1 ps, skew 67.4 ps: PASS
   * - Floorplan
     - SLVT 24.4% (23,142 of 94,808 cells with transistors), every pin
       and macro in place: PASS
     - die 671.76 x 448.2 um (1.499), channels 10.8 um, pins, SLVT 30.0%
       (13,287 of 44,292): PASS
   * - Layer RC
     - capacitance -1.46% (wire alone -2.98%), slack 31.7 ps apart at
       ``u_service.xb_req_in_ready``: FAIL
     - capacitance -4.54% (wire alone -5.94%), slack 69.8 ps apart at
       ``g_control[5].u_control.ctl_weight[15]``: FAIL
   * - Stage margins
     - synthesis +105.1, placement +71.4, tree +47.6, routing +31.4, ECO
       +15.6 ps: PASS
     - synthesis +129.9, placement +72.7, tree +42.2, routing +37.8, ECO
       +42.1 ps, each record with its margin: PASS
   * - Scan enable
     - (the partition's own ``shift`` constraints leave ``scan_en`` free)
     - 12,874 loads behind 381 buffers and inverters (12,705 scan flops,
       163 clock gates, 6 partitions), each timed, setup +3,218.6 ps and
       hold +46.2 ps: PASS
   * - Static drop of the unit
     - (the partition's own drop is the sign-off run's, 0.458%)
     - top's share 1.395% VDD (at u_part3's west edge), 1.273% VSS; whole
       unit 1.836% and 1.586%: PASS. With the partitions at zero 0.750% and
       0.753%

The fitted layer RC brings the total capacitance within 1.5% and 4.6% of
the extraction, but one wire value per micron cannot follow both the coupled
short nets and the long lone wires, and the worst paths at both levels run
on such wires: at the top the reset fan-out into the partition controls,
where small buffers drive long wires, and the crossbar's hold registers
behind the partition outputs. At the top the check prices the port wires
over ``u_part1`` as M7, as the top's stages do; with the mean values their
worst path, ``seq_start`` into ``u_sequencer.start_request``, reads 112.9
ps apart. The stage margins and the trials on them are in
:doc:`stage_margins`. The drop check agreed with the sign-off
analysis where their load models agree (the top's cells alone on the
release layout, 0.95% against 0.90%). On that layout, with each partition's
power spread over its grid, the top's share on VDD was 2.603%, over its
2.2%, at the M6 landings beside an SRAM column on the partitions' edges. The
M8 straps over the partitions take it to 1.395%.

Seen to fail
------------

Each check was run once on an input that must fail.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Result
   * - Scan shift
     - partition netlist with ``SE`` of one flop in chain 4 tied to 0
     - chain 4 failed with 96 of 96 bits unknown
   * - Reset unknowns
     - ``sweep_control`` with the reset of ``ctl_busy`` and ``ctl_done``
       removed
     - 12 partition outputs unknown from 16.56 ns
   * - Flat timing
     - placed top without a clock tree or top SPEF
     - setup -317 ps, hold -440 ps at SS
   * - Clock insertion
     - placed top without a clock tree
     - 687 ps insertion, 372 ps skew
   * - Floorplan
     - the partition of the present RTL, and the top measured against the
       routed partition abstract
     - utilization 16.9%, channels 12.096 um
   * - Floorplan, SLVT share
     - top_real23, whose 3,146 well taps the earlier count took for LVT cells
     - 14,601 of 44,292 cells with transistors, 33.0%
   * - Layer RC
     - the flow's present layer RC on the routed partition
     - capacitance -7.0%, slack 28.4 ps apart at ``xb_rsp_out_link[32]``
   * - Stage margins
     - the partition run of the present RTL, and the records of top_real23
     - synthesis and placement under 70 ps; at the top no ``synth.json``,
       and placement and clock tree judged against 0 ps
   * - Scan enable
     - top_real23 with the ``shift`` constraints that held ``scan_en`` at 1,
       and again with ``scan_en`` free but the partition views written with
       it held at 0
     - none of the 12,874 loads timed; then the 6 partition pins without a
       check
   * - Stage records (``tests/checks``)
     - a record judged against 0 ps, a level without ``synth.json``, an
       SLVT share over the cap and a record without the cap, for the margin
       check and the CI gate
     - exit 1 in each case
   * - Static drop of the unit
     - a strap loaded to 4.1% of the supply, an island of VDD, a bump 1.1 um
       off its strap, a power file without its column, and a file whose
       total differs by 1% (``tests/checks``)
     - exit 1 in each case

What the checks leave out
-------------------------

* Extraction is the router's ``extract_parasitics`` with the kit's OpenRCX
  rules. It has not been compared with another extractor.
* Skew is the spread of late arrivals at SS. It carries no OCV or
  reconvergence credit, and clock gate pins are not counted as sinks.
* The reset simulation holds every data input at 0 and sends no packet, so it
  shows only that reset leaves no unknown control state.
* The scan simulation stubs the SRAMs and clocks both domains on the same
  edges. It proves the chains shift, not that capture works.
* A driver without parasitics that has no load is only counted, not failed.
* The scan simulation of the whole unit needs about 5.5 GB and 45 minutes
  alone on the machine, and more beside other runs. ``SCAN_TIMEOUT`` (in
  seconds) sets the limit of each simulation.
* The scan enable check times the top against the partitions' views, so a
  path from ``scan_en`` inside a partition is judged by the partition's own
  ``shift`` mode and by the flat check.
* The drop check models neither the package nor the bumps' own resistance,
  gives M8 and M9 M7's sheet resistance, and spreads each SRAM's current
  evenly over the grid nodes above it, since the kit's SRAMs have no pin
  metal of their own in the DEF.
