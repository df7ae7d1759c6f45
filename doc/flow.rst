Layout flow
===========

``make`` builds both levels from the RTL to GDS in stages. Each stage is one batch session of the router that reads the database of the stage before it, does its work and saves its own database, DEF, netlist, reports and figures (``<stage>.json``) in ``build/ssu_part`` or ``build/ssu_top``. The partition is built first, because the top reads its abstract and timing views. The tools behind synthesis, the router and the simulator, with their versions, are listed in ``tools/README.rst``. The make variables for them come from ``tools/tools.mk``.

Running the flow
----------------

.. list-table::
   :header-rows: 1

   * - Command
     - Result
   * - ``make part-final``
     - the partition from synthesis to its GDS, abstract and three timing views
   * - ``make top-final``
     - the top from synthesis to its GDS, with the bump feed points for the drop analysis
   * - ``make part-eco``, ``make top-eco``
     - both levels up to their last routed ECO round
   * - ``make part-equiv``, ``make top-equiv``
     - the proof that the level's last routed netlist is equivalent to its RTL
   * - ``make part-<stage>``, ``make top-<stage>``
     - one level up to that stage (``synth``, ``floorplan``, ``place``, ``cts``, ``route``)
   * - ``make handoff``
     - the hand-off views of both levels, read back, with a manifest for each level

You can give ``PART=``, ``TOP=`` and ``BUILD=`` on the command line to build in another folder. Each layout session runs on the threads of its settings file, 8 at the partition and 6 at the top.

Restarting from a stage
~~~~~~~~~~~~~~~~~~~~~~~

Each stage has a content stamp, ``build/<level>/stamps/<stage>.sum``, which holds the checksum of everything that the stage reads apart from the database before it: its scripts, the settings, the constraints and the technology set-up, and for synthesis the RTL and the design description. A stage is redone only when that checksum changes or when the database before it is newer than its own, and every later stage then follows. A fresh checkout or a ``touch`` of an unchanged file therefore rebuilds nothing.

To redo a stage and all that follows it without a change, remove its stamp and call the last target, for example ``rm build/ssu_part/stamps/cts.sum`` and then ``make part-final``. The routed ECO rounds share ``eco.sum``. The top's synthesis stamp holds the partition's slow view and its floorplan stamp holds the partition's abstract and all three views. A new partition therefore rebuilds the top from the stage that reads it.

Technology set-up
-----------------

``flow/tech/make_tech.py`` reads the installed ASAP7 platform and writes ``build/tech/asap7.tcl``, the tracks and the kit's layer RC. Every stage reads these files, and nothing of the kit is copied into the repository. The set-up restricts the design as follows.

.. list-table::
   :header-rows: 1

   * - Item
     - Restriction
   * - Threshold voltages
     - LVT and SLVT cells only, flops LVT only, SLVT at most 32% of the cells with transistors (``slvt_cap``). Well taps hold no transistor and are left out of that count, as fill and decap cells are
   * - Barred cells
     - the kit's fractional sizes (``*xp*`` and ``*x1p*``) apart from the hold buffers, the latches and the flops without a scan twin. Synthesis may not use the scan flops or the clock gates, which enter by the scan swap and the clock-gate wrapper, and layout frees the scan flops so that repair can size them
   * - Corners
     - ss, tt and ff, with setup repaired at ss and hold at ss and ff (``setup_corners``, ``hold_corners``)
   * - Partition layers
     - signals M2 to M6, clock M4 to M6, grid M1 to M6, pins on M5
   * - Top layers
     - signals M2 to M7, clock M4 to M7, grid M1 to M9, pins on M5 to M7
   * - Physical cells
     - the kit's fill and decap cells and ``TAPCELL_ASAP7_75t_L``
   * - Extraction
     - the kit's one set of extraction rules, which serves every corner

Before the first routed extraction each level estimates its wires from a fit to its own extraction (``flow/rc/part.tcl``, ``flow/rc/top.tcl``), which replaces the kit's layer RC.

Stage margins
-------------

Each stage repairs setup to its own margin above the target, and its record shows whether the level met it. A stage passes its margin to its record (``setup_margin_ps``), and the stage margin check fails a record whose margin differs from the settings. At both levels the floorplan session first times the synthesized netlist and writes it as the synthesis record (``synth.json``).

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup margin
     - Hold margin
   * - Synthesis (``synth_setup_margin``)
     - 70 ps
     -
   * - Placement (``place_setup_margin``)
     - 70 ps
     -
   * - Clock tree (``cts_setup_margin``, ``cts_hold_margin``)
     - 35 ps
     - 15 ps
   * - Routing, on global routes (``route_global_setup_margin``)
     - 15 ps
     -
   * - Routing, extracted (``route_setup_margin``, ``route_hold_margin``)
     - 0 ps
     - 5 ps
   * - Routed ECO (``eco_setup_margin``, ``eco_hold_margin``)
     - 5 ps
     - 8 ps

The ECO keeps its margins because sign-off timed hold about 4 ps worse than the flow's extraction, and at the typical corner too, which the flow leaves out. It also holds every slew 10% below its limit (``eco_slew_margin``).

Synthesis
---------

Synthesis reads the RTL of the level, the slow corner's LVT and SLVT libraries and the functional constraints with the 70 ps margin added on every register and output. It keeps every register of the source with its polarity, so that the sign-off register match holds and every flop gets a scan cell. It also buffers the nets into many register pins itself (``synth_pin_trees``), which it would otherwise leave to layout. The top is synthesized with the partition as a black box timed by its slow view. The netlist goes to ``synth/<level>.v`` and the inner stages, which the equivalence check needs, to ``synth/stages``.

Scan
----

The router has no scan commands. Scan is therefore inserted by database edits in three steps.

#. After the floorplan every plain flop is swapped for its scan twin (``DFFHQNx<n>`` for ``SDFHx<n>``). The reset synchronizers keep their asynchronous flops.
#. After a first global placement the flops are stitched by location. At the partition each of the 8 chains takes a vertical band, runs south along its west half and returns north, so that both ends lie near the scan pins on the spine edge. At the top chains 48 to 53 take the ``core_clk`` flops and chains 54 and 55 the ``fabric_clk`` flops, each in a band along the spine. The partitions' chains 0 to 47 are wired straight through in the source.
#. After the clock tree each chain is ordered again by clock leaf, so that neighbours share their clock path and their hold checks need no buffer.

Floorplan
---------

At the partition the 11 SRAMs stand in five columns with their pin edges vertical. The outline is derived from the synthesized cell area grown by ``part_cell_growth`` (1.25) at ``part_utilization`` (62%), with the height chosen so that three partitions, two channels and the spine across and two partitions up come closest to the die aspect ``part_die_aspect`` (1.5). The rows stop ``part_pin_halo`` (2 um) short of an SRAM's sides, which leaves an escape region for its M4 pins. The logic splits into a west, a middle and an east region, sized by their share of the registers. Taps stand every 25 um (``tap_distance``), and every pin lies on the north edge on M5, at a pitch of 0.144 um, with ``core_clk`` at the middle.

At the top the die follows from the partition's abstract, with channels of ``top_channel`` (10.8 um), a spine of ``top_spine`` (60.48 um) and edges of ``top_edge`` (2.16 um). The south row keeps orientation N and the north row is mirrored (FS), so that every partition's pins face the spine. Rows are cut in the spine only, and the pins lie on the south edge on M7, with ``core_clk`` at ``top_clock_corner`` (6 um) from the southwest corner. The other pins stand below ``u_part1``, west to east the scan, sequencer and reset pins, the fabric input, ``fabric_clk`` and the fabric output (``flow/top/pins.tcl``). Each pin's wire climbs straight to the spine on M7, so no pin stands where that wire, with the inputs' spacing, would meet an M7 pad of the supply stacks over the partition: those pads stand in a column every 4.375 um and leave about 171 of the 212 um free. The free span is shared out by weight, ``top_input_pin_share`` (3) for an input, whose wire keeps three times the spacing, and 1 for an output, so that the global router finds the M7 tracks over the partition about equally used across the field. With equal shares and pins under the pad columns (top_real25), the 258 fabric inputs held 84 um that their spaced wires overfilled, and about a hundred of them ran up to 45 um along the south edge into the output field before climbing.

Power grid
----------

The partition builds rails on M1 and M2 and straps on M5 and M6. Its M6 straps are its supply pins, and its M5 straps stand close (``part_strap_pitch``, 2.7 um) because the SRAMs draw most of their current through M4 pins that the grid reaches only under an M5 strap.

The top builds its own rails and M5 to M7 straps in the spine and an M8 and M9 mesh over the whole die. The M9 straps are ``top_strap_width`` (1.6 um) wide at ``top_strap_pitch`` (8.75 um), a quarter of the 35 um bump pitch, and they are placed so that every 16 um bump pad covers two straps of its own net. Stacked vias join M9 to a partition's M6 straps wherever the two cross on one net. Over a partition the M8 straps lie in the gaps between its M6 strap pairs, with one grid for each orientation of the partition (``partition_grid`` in ``flow/top/pdn.tcl``), so that they tie the M9 straps together and leave the stacks' landings free. The stack keeps two columns of cuts so that its M7 pads stay within the M7 width rule. The bump feed points for the drop analysis are written from the floorplan's DEF to ``signoff/ssu_top.power.toml``.

Placement
---------

Global placement runs at ``place_density`` (0.70 at the partition, 0.35 at the top, where the crossbar's wires crowd the middle of the spine). At the top the placer's congestion estimate is given the signal and clock layers of the router first, because without them it counts M8 and M9 as free signal layers and the power straps there move the placement. The top's port wires cross ``u_part1`` on M7, the only signal layer above the partition's obstruction, so at placement and at the clock tree every two-pin port net that runs mostly over the partition is estimated with the fitted M7 values instead of the mean signal values (``flow/top/port_wires.tcl``). The mean values priced a 197 um port wire at about three times the delay that it has once routed. After placement each clock gate whose registers stretch more than ``top_gate_span`` (100 um) along the spine gets a copy for each stretch of at most that length with at least 16 registers, placed among them and sharing the gate's clock, enable and test enable (``flow/top/gate_split.tcl``). The fabric port's FIFO entries follow their pins over 330 to 380 um of the spine, and with one gate an entry the tree builder hung each entry on one gated root whose first nets ran 200 um and more; routed, one such stage took 107 ps and put an entry 65 ps after the rest of the top. The split moves that distance into the ungated tree, which the tree builder balances: 43 gates get 60 copies. Cells with eight or more pins keep a free site on each side, because rows of them left knots of shorts that detailed routing could not open. Every switching port gets a buffer. ``scan_en`` is held low in functional mode, where repair would leave all its loads on one wire. It is released for one repair with the tester's driver to get a buffer tree. Repair then fixes design rules and setup to the 70 ps margin (at the top closing every end within its reach, as at the clock tree below), and the cells are legalized. At the top the delay cells of synthesis are swapped for buffers, because the router reaches their input pin only against the M1 corner spacing, and the top repairs hold with buffers alone.

Clock tree
----------

At the partition the register tree is built of SLVT ``BUFx12f`` stages from a ``BUFx16f`` root, with a skew bound of ``cts_max_skew`` (40 ps) and wires estimated on M5. The SRAM clock pins are taken off the clock before the tree is built, because the tree builder would put them on a tree of their own about 120 ps early. Each SRAM then hangs on the register tree by a branch of two buffers, at a point chosen so that its clock pin lands within ``cts_sram_window`` (8 ps) of the registers' median.

At the top a trunk of SLVT ``BUFx16f`` buffers, one every ``top_trunk_step`` (130 um), climbs from the corner pin over ``u_part0`` on M7 and runs east along the middle of the spine, with an SLVT ``BUFx12f`` tap for each partition. The top's registers hang on the trunk so that they are clocked ``top_register_lead`` (15 ps) before the partitions' mean register, because a later top put thousands of hold buffers on the partition outputs. At both levels the port budgets are then timed against the built tree and setup and hold are repaired to the stage margins. At the top the repair is told to close every end within its reach (``tools/pnr_top_hooks.tcl``), because by default it stops at the worst end and left dozens of paths a few picoseconds under the 35 ps margin. Repair re-estimates the nets it changes with the mean values, so the top's port wires are priced again as M7 between setup and hold repair. The partition repairs both twice, since hold buffers on port paths take setup slack.

Routing
-------

Global routing runs on the level's signal layers and keeps a share of each layer's tracks free (``route_layer_adjustment``, 0.25 at the partition and 0.12 at the top). Setup is repaired on the global routes to the 15 ps margin, and detailed routing follows. The stage then extracts the routed layout and times it. If extraction refuses a layout with shorts, the stage times the global routes instead, so that its figures still reach the gate.

At the top hold repair waits for the ECO's extraction, because on global routes the crossbar's gated clock branches read up to 110 ps later at the fast corner than once extracted. The top repairs design rules on placement estimates rather than on global routes, where the repair also buffered nearly every net that enters or crosses a partition against crosstalk, which no limit asks for. Before global routing every input net of the top gets the rule ``top_input_ndr``, three times the spacing on M7, because each runs about 200 um over ``u_part1`` from its pin on the south edge to its first cell in the spine, side by side with the others.

Routed ECO
----------

The ECO times the layout on the route stage's extraction, repairs setup and then hold to its margins and repairs slews and loads, then routes again only the nets whose pins changed or moved and the nets around each router violation (``eco_route_reach``, 1 um), in up to ``eco_route_rounds`` (3) rounds of detailed routing. With nothing to repair it saves the routed layout unchanged.

Both levels run a second round (``eco2``) on the first round's extraction, which repairs timing alone and routes only the nets it changed. At the top a round in mode ``shift`` (``eco_shift``) stands between the two. Shift mode leaves ``scan_en`` free, because the tester lowers it for each capture between shifts, so its paths to every scan flop, clock gate and partition are timed and repaired there against the tester's budget of 4.0 ns. With ``scan_mode`` at 1 the reset pins reach the synchronizers' clears and the registers behind the bypass selects directly, and the functional constraints drop their hold. The round grows a chain of ``top_reset_delay_cell`` buffers on each reset pin's own net, behind its port buffer, until every path from the pin holds in shift mode with ``top_reset_hold_extra`` over the ECO's hold margin, and then repairs hold as the other rounds do. A chain at the registers' data pins would delay their functional paths as well. At the top every round also puts a buffer back on each input that repair left without one. The first round repairs slews and loads to ``eco_slew_margin`` (10%) under their limits on estimated wires.

The second round of each level also repairs slews on the extraction (``flow/common/eco_slew.tcl``). Sign-off checks slews in every mode, and so on the ``scan_en`` tree, which the functional constraints hold at 0 and hide from the timer; the round lifts that case, picks the nets with a load pin over 90% of the limit, holds every other net for the repair, which aims 25% under the limit, and sets the case again. At the top (``flow/top/eco_slew.tcl``), input nets among them route again without the spaced rule, which can turn a wire away from the tracks beside a stack column's M7 pads, and a port's own cell that stands more than 5 um along the spine from its pin is moved above the pin before legalizing, since that run is on the lower layers. A repair of every net at once buffered 681 nets and cost 91 ps of setup once routed (``runs/top_real19.rst``).

After its extraction, the second round of the top moves the one load of each input port still over 90% of the slew limit to the M7 column that carries most of the port net's global route, gives the net the inputs' spaced rule back, routes the touched nets again and extracts anew (``flow/top/port_detours.tcl``). An input pin's wire runs about 196 um on M7 over u_part1, and where the tracks above the pin are taken it climbs another column and comes back along the channel on the lower layers; on top_real24 that gave one pin 468 ps of slew at sign-off. The round then returns SLVT cells (``flow/top/eco_last.tcl``) to their LVT twins, which have the same footprint and pins (``flow/top/vt_return.tcl``). It works on the round's own extraction, because no wire changes, and takes the cells from the most setup slack down until SLVT makes up ``top_slvt_goal`` (30%) of the cells with transistors. A swap stands only if every path through the cell keeps the ECO's 5 ps setup margin at the slow corner and every pin that the cell drives stays 10% under its slew limit. Clock cells and cells on constant nets keep their flavour. The round then saves its layout again and times it as it stands. At the top, setup repair on the global routes raises SLVT from about 20% of the cells after the clock tree to about 34%, and the ECO rounds leave 33%.

The second round of each level finally moves, by a site, the cells listed in ``flow/part/eco_moves.tcl`` or ``flow/top/eco_moves.tcl``: cells whose M1 pin the router reaches with a via 3 nm off the pin, which the sign-off deck marks as V0.M1.AUX.3. The lists name instances of the present netlists and must be found again after any change upstream of the round. Sign-off's deck runs on a fifth of the die's windows, so the present lists come from the flow deck's V0.M1.AUX.3 rule run alone over each level's whole GDS (``runs/top_real28.rst``). A moved cell's nets route again in the round's rounds of detailed routing; the router's opens count among the violations that the next round takes up. At the top the round ends by swapping the cells listed in ``flow/top/eco_swaps.tcl`` to their SLVT twins, which keep footprint and pins, so that no wire changes: the four LVT buffers of the one path that sign-off timed 0.3 ps short on top_real28, where the round's own extraction read +10.2 ps (``runs/signoff_top10.rst``). That list too must be found again after any change upstream of the round.

Equivalence
-----------

CI proves the netlist of each level's last routed ECO round (``eco2.v``) equivalent to the level's RTL with ``make part-equiv`` and ``make top-equiv``. Both build the level up to that round first, if needed. The reference is written from the RTL, and the inner stages of the synthesis run guide the proof, so the netlist must come from the same synthesis run. Reports and logs go to ``build/<level>/equiv``. Each level takes about a minute.

The target passes only if every compare point is proved. A difference, a proof left undecided when the budget runs out (1,800 s, ``EQUIV_BUDGET``), a compare point that one side lacks or that was skipped, and a missing or unreadable report all fail it. A real fault can end undecided after the whole budget rather than with a difference.

Registers are not paired one to one. The claim is that the netlist, from any start state with its reset pins held low, behaves as the RTL does from some start state. The proof holds ``scan_en`` at 0 and compares ``scan_out`` on neither side, because the RTL ties the level's own scan outputs low and the layout drives them from the chains. Scan shift is therefore checked by the scan simulation (:doc:`checks`), not by this proof. ``scan_mode`` stays free, so the test legs of the reset bypass selects are proved as well.

At the top the six partitions are black boxes, taken from the partition's slow timing view and compared at their pins. The top has two clocks, and the checker's guard against pulses on clocks and resets is turned off there, because beside several clocks it needs paired registers. Glitches and clock domain crossings are left to timing and sign-off.

The clock gate copies made at placement (``flow/top/gate_split.tcl``) are proved in two steps, because the checker finds no partner for a register behind a copy that synthesis never made. The RTL is proved against a copy of the netlist in which every gate copy is folded back into its gate, and that copy is proved against the real netlist with the registers paired and gate copies allowed. The second step assumes that the copies of one gate power up alike, which holds from the first low phase of the clock on. The reset delay chains, port buffers, hold buffers and swapped cells need no step of their own.

Finishing
---------

The finishing stage fills the rows, extracts the layout and writes the level's SPEF, its netlist without fill and tap cells and, at the partition, its abstract. The partition fills with fill and decap cells. The top fills with fill cells alone, because the decap cells carry M1 that can break spacing to wires routed before them. The GDS merge then reads the final DEF with the kit's layer map and replaces every cell abstract with the kit's layout, and at the top every partition with the partition's GDS. The kit ships no layout for its SRAMs, and their cells stay empty.

Views
-----

The partition's timing views (``ssu_part_ss.lib``, ``_tt`` and ``_ff``) are written from the final layout and its SPEF, one corner a session. With two corners loaded, a view takes slow delays into the fast corner. The functional constraints are read without their driving cells (``sdc_no_drivers``), so that the top's own drivers count and no slow cell is named in a fast view. ``scan_en`` is released from its case analysis for the view, so that the view holds a setup and a hold check on it, which the top's shift mode times. In the top's functional mode the pin is held at 0 and the check falls away.

Hand-off
--------

``make handoff`` gathers the views that chip integration needs into ``build/handoff/<level>``, reads each one back with a tool that uses it and writes ``manifest.json`` with every view's file, checksum and maker, the run of the layout and the commit that recorded it. You can move the folder with ``HANDOFF=``, and ``THREADS`` sets the threads of its sessions. The target reads the final layouts as files and starts no layout stage. Build both levels first. It fails if an input is missing, and it redoes a view only when the content of its inputs or its script changes.

.. list-table:: Views of each level
   :header-rows: 1

   * - View
     - File
     - Source
   * - GDS
     - ``<level>.gds``
     - the flow's GDS merge
   * - Abstract
     - ``<level>.lef``
     - the partition's final stage. The top's is written from its final database, with its M9 straps as supply pins
   * - Timing views
     - ``<level>_ss.lib``, ``_tt``, ``_ff``
     - the partition's views. The top's are written one corner a session from the final database, with each partition timed by its view of that corner, and from the functional constraints without their driving cells
   * - Netlists
     - ``<level>.v``, ``<level>_physical.v``
     - the final database, without and with the fill, decap and tap cells
   * - Parasitics
     - ``<level>.spef``
     - the final stage's extraction, which serves the max, typical and min RC corners of sign-off because the kit has one rule set
   * - Constraints
     - ``<level>_func.sdc``, ``<level>_shift.sdc``
     - ``constraints/``. The flow closes mode ``func``, and sign-off times both

The top's timing views take each partition as its own timing view, not as its netlist and parasitics. The top was closed and signed off against those views, and the session stays at the top's 57,000 cells. The flat timing of the whole unit is the project's flat check (:doc:`checks`).

.. list-table:: Read-backs
   :header-rows: 1

   * - Read-back
     - What passes
   * - ``layout``
     - KLayout reads the GDS and the abstract. The top cell is present, its box and the abstract's size equal the die of the final DEF, every component is placed, every DEF pin has a label and an abstract pin, the supply pins run across the die on the level's top supply layer (M6, M9), the signal pins lie on the level's pin layers and every routing layer is blocked
   * - ``netlist``
     - OpenROAD links the netlist with physical cells against the cell abstracts, with exactly as many instances as the DEF has components
   * - ``ports_<corner>``
     - OpenSTA times every port of the netlist with its SPEF and of the timing view in a wrapper netlist, under the same functional constraints with the port budgets counted from the clock pins, and each port's worst setup and hold slack for each capture clock agree within 5 ps
   * - ``top_flow``, partition only
     - the abstract, GDS and views in the hand-off are the files that the top's floorplan stage, its synthesis and its GDS merge read

Each verdict goes to ``readback/<name>.status`` with its log beside it, the manifest records all of them, and ``make handoff`` fails unless every read-back passed. A truncated GDS, abstract, view or netlist fails its read-back.

On part_real9 and top_real12 every read-back passes except the top's ``ports_ss``, ``ports_tt`` and ``ports_ff``. The top's timing view reads ``core_rst_n`` and ``fabric_rst_n`` about 230 to 300 ps more optimistic than the netlist, because the functional constraints bound them with ``set_max_delay -ignore_clock_latency`` and the view's check arcs count from the clock pin. Every other port of the top agrees within 1.0 ps, and every port of the partition within 0.7 ps.
