Avellino-SSU specification
==========================

Avellino-SSU is the stout link-smearing unit of the lattice QCD accelerator, built on the ASAP7 PDK for a core clock of 1.45 GHz. In one sweep it replaces every gauge link U of its lattice with exp(iQ) U, where Q is built from the weighted sum of the six staples around the link. The chip carries two of these units beside its Dirac-operator engines.

The unit has two levels. Six identical partitions (``ssu_part``, placed as ``u_part0`` to ``u_part5``) each smear one sub-lattice of up to 4x4x4x4 sites. The top (``ssu_top``) connects them to each other and to the chip fabric, decodes configuration packets, runs the sweep barrier and crosses between the core and fabric clocks. Each partition is hardened once and placed six times, and both levels are signed off under these names. The unit holds about 493,000 cells after synthesis (about 652,000 placed, taps and buffers included) and 66 SRAM macros.

What you see at the ports is specified in :doc:`interface`. The arithmetic of the engine and its one-site schedule are in :doc:`engine`, the units of the partition in :doc:`partition` and those of the top in :doc:`top`, and the model-checked halo, reload and barrier protocol in :doc:`protocol`.

Data flow
---------

The fabric loads the field into the link banks of the partitions as link-load packets. Each bank entry holds rows 0 and 1 of one link, and the third row is rebuilt when the link is read. For every site the partition gathers the 44 links that the staples of its four links read. Links of its own sub-lattice come from the banks, and the others are halo links of the neighbouring sub-lattices, requested ahead of use over the crossbar from another partition or from the fabric. The engine forms the six staples of each link, sums them with the smearing weight, builds Q and the Cayley-Hamilton coefficients f0, f1 and f2, and emits rows 0 and 1 of exp(iQ) U. The smeared links leave through the write-back buffer and the fabric port as smeared-link packets.

.. list-table:: Partition units
   :header-rows: 1
   :widths: 22 78

   * - Unit
     - Contents
   * - Link banks
     - For each direction one ``fakeram_256x128`` and one ``fakeram_256x64``, together one 192-bit entry a site.
   * - Halo buffers
     - Two ``fakeram7_64x256``, each a window of 64 prefetched halo links with their tags. One fills while the other is read.
   * - Write-back buffer
     - One ``fakeram7_64x256``, a FIFO of smeared links with their tags.
   * - Link fetch
     - Bank and halo reads into the operand registers of the engine, registered at every step. Stored rows reach the operand register at most 4 cycles after the read issues.
   * - Engine
     - ``MULTIPLIERS`` complex multipliers with a carry-save accumulator, and the Q and coefficient unit (square root, arccosine, sine, cosine and reciprocal).
   * - Sequencer
     - Site loop, halo prefetch, write-back reservation and the barrier handshake.
   * - Halo service
     - Answers halo requests from other partitions and from the fabric out of the banks.

.. list-table:: Top units
   :header-rows: 1
   :widths: 22 78

   * - Unit
     - Contents
   * - Halo crossbar
     - Seven endpoints (six partitions and the fabric) and four channels, each with its own path through a central switch that is registered on both sides: halo requests, halo responses, data into a partition (halo responses and link loads) and write-back.
   * - Fabric interface
     - Registered 256-bit input and output, and two asynchronous FIFOs with Gray-coded pointers.
   * - Configuration decoder
     - The pending configuration set, applied at ``seq_start``.
   * - Sweep barrier
     - Starts a sweep when all partitions are loaded and sends the sweep-done packet after the last smeared link.
   * - Sequencer interface
     - The ``seq_`` ports.

Sweeps
------

A sweep reads only pre-sweep links, so the old value of a link must stay readable until the last staple that uses it has been formed. Listing the staple reads of a 4x4x4x4 sub-lattice shows that an in-place sweep would have to hold 256 smeared links in lexicographic site order, and 200 in a diagonal wavefront order, against 64 write-back entries. Across partitions it is worse, because a neighbour reads a face that its owner has already rewritten.

The sweep is therefore out of place. The banks are only read during a sweep, every smeared link leaves on the fabric port, and the fabric reloads the field between sweeps. No bank changes during a sweep, so a partition can answer a halo request at any time in it, and a link read needs no check against the write-back addresses. A run of N sweeps is N rounds of sweep and reload, as described in :doc:`interface`.

Number formats
--------------

A link is 192 bits and holds rows 0 and 1 of its 3x3 SU(3) matrix. Element k = 3 row + column (k = 0 to 5) has its real part at bits [32k+15:32k] and its imaginary part at [32k+31:32k+16]. Each part is a 16-bit two's-complement number in Q1.14, whose value is the integer divided by 2^14. The third row is rebuilt as the complex conjugate of the cross product of rows 0 and 1.

.. list-table::
   :header-rows: 1

   * - k
     - Element
     - Real
     - Imaginary
   * - 0
     - row 0, column 0
     - [15:0]
     - [31:16]
   * - 1
     - row 0, column 1
     - [47:32]
     - [63:48]
   * - 2
     - row 0, column 2
     - [79:64]
     - [95:80]
   * - 3
     - row 1, column 0
     - [111:96]
     - [127:112]
   * - 4
     - row 1, column 1
     - [143:128]
     - [159:144]
   * - 5
     - row 1, column 2
     - [175:160]
     - [191:176]

The smearing weight rho is 16 bits unsigned, with value integer / 2^16. The staple sum is C = rho times the sum of the six staples, Omega = C U^dagger, and Q = (i/2)(Omega^dagger - Omega) - (i/6) tr(Omega^dagger - Omega). The smeared link is emitted in the same format as the input. The internal formats of the engine, its rounding, the bound on rho and the measured error against double precision are given in :doc:`engine`. The RTL engine is bit-exact to the Python model of that document.

Throughput
----------

The throughput target is one smeared link every 120 core cycles in each partition, measured over a run of sweeps with the reload included. The budget counts complex multiplies a link. The sequencer processes the four links of a site together, so that each plaquette-corner product U_mu(n + nu) U_nu(n + mu)^dagger serves two links, and products whose result lies in SU(3) are computed for two rows with the third rebuilt.

.. list-table:: Complex multiplies a link
   :header-rows: 1
   :widths: 60 20 20

   * - Step
     - One link at a time
     - Four links of a site
   * - Three forward staples
     - 162
     - 117
   * - Three backward staples
     - 180
     - 180
   * - Omega = C U^dagger with the rebuild of U
     - 33
     - 33
   * - Q^2 and tr Q^3 for det Q
     - 27
     - 27
   * - Weight, e^(-iu) and e^(2iu) products, 1/(9u^2 - w^2) scalings
     - 25
     - 25
   * - Rows 0 and 1 of exp(iQ) and of exp(iQ) U
     - 30
     - 30
   * - Total
     - 457
     - 412

At four multipliers the engine takes 103 cycles a link. At 4x4x4x4 the reload moves 6,144 links through the 256-bit port at 1 GHz, which takes 6.14 us or 8,917 core cycles, and that is 8.7 cycles for each of the 1,024 links of a partition. The workload run measures ``cycles_per_link`` from the start of one sweep to the start of the next, over 1,024 links, so it includes the reload, the pipeline fill of the engine and the barrier.

.. list-table:: Cycles a link at 4x4x4x4
   :header-rows: 1

   * - MULTIPLIERS
     - Engine
     - Reload
     - Total
     - Target
     - Cycles x multipliers
   * - 4
     - 103
     - 8.7
     - 112
     - 120
     - 448
   * - 3
     - 137
     - 8.7
     - 146
     -
     - 438
   * - 2
     - 206
     - 8.7
     - 215
     - 240
     - 430

The specification limits the product of ``cycles_per_link`` and ``MULTIPLIERS`` to 480. At four multipliers 8 cycles a link remain for pipeline fill, halo stalls and the barrier, which is about 8,000 cycles a sweep. Processing one link at a time would cost 114.25 + 8.7 = 123 cycles and miss.

Sizing
------

``MULTIPLIERS`` is a parameter of ``ssu_part`` with a default of 2 and an accepted range of 2 to 4. The top never overrides it. Its value is set from the first synthesis of the partition and recorded in :doc:`engine`.

The first estimate was 50,000 cells a partition. Synthesis at ``MULTIPLIERS`` = 2 gives about 77,600, because the engine's operand store and microprogram decode are larger than planned: the engine alone synthesizes to about 72,200 cells, and the banks, fetch, halo, write-back and sweep logic take the rest. Layout adds taps, clock buffers, hold buffers and repair buffers. The table gives the planned size from the layouts that went to sign-off (part_real16 and top_real18).

.. list-table:: Planned cells
   :header-rows: 1

   * - Level
     - After synthesis
     - Added in layout
     - After routing
     - Macros
   * - Partition
     - 77,600 (25,149 registers)
     - repair, hold, clock and about 4,800 taps
     - about 99,800 (ceiling 100,000)
     - 11
   * - Top, own logic
     - 27,800
     - 12,600 repair, 7,200 hold, 3,100 taps, 1,600 clock
     - about 53,400 (ceiling 54,000)
     - 0
   * - Unit
     - 493,400
     -
     - about 652,000
     - 66

The top's repair buffers are mostly on the crossbar's long spine wires, and its hold buffers on the partition inputs and the output FIFO's entries.

Floorplan
---------

The partition outline follows from its macros. Every SRAM has its pins on one long edge, on M4 at a 48 nm pitch. It is therefore placed in R0, MX, MY or R180, with that edge vertical. Turned by 90 degrees its pins would need V4 cuts at a 58 nm pitch and about half would get no access point.

.. list-table:: Partition macros (sizes from the abstract views)
   :header-rows: 1

   * - Macro
     - Size (um)
     - Count
     - Area (um2)
   * - ``fakeram_256x128``
     - 16.72 x 84.0
     - 4
     - 5,618
   * - ``fakeram_256x64``
     - 16.72 x 42.0
     - 4
     - 2,809
   * - ``fakeram7_64x256``
     - 33.25 x 46.8
     - 3
     - 4,668
   * - Total
     -
     - 11
     - 13,095

The two banks of each direction are stacked into one column 126 um tall and 16.72 um wide. Two bank columns stand on the west and east edges of the partition with their pins facing inward, and two stand back to back in the middle with their pins facing outward, so each of the two logic regions between them is fed from both sides. The three 64x256 buffers form a fifth column, 140.4 um tall and 33.25 um wide, which stands beside the logic that serves the spine ports, because every halo and write-back link passes between those ports and the buffers. The five columns are 100.1 um wide in all.

The outline is set by two conditions together: the standard cells fill 62% of the core outside the macros, and six partitions with the spine and channels give a die of about 3:2. The die is three partitions and two 10.8 um channels across and two partitions and the 60.5 um spine up, with 2.16 um edges, so its aspect is (3w + 25.9) / (2h + 64.8) for a partition of w x h. At an aspect of 1.5 that makes w about 24 um more than h.

.. list-table:: Partition outline at 62% utilization and a 3:2 die
   :header-rows: 1

   * - Item
     - Area (um2)
   * - Macros
     - 13,100
   * - Standard cells at 62% (about 16,900 after routing, part_real9)
     - 27,300
   * - Macro halos and pin escape regions
     - 400
   * - Outline, about 216 x 193 um
     - 41,700

The macro columns stand on the far edge, and everything above them is a logic band along the spine edge, about 47 um tall and as wide as the core. The band joins the three logic regions between the columns, so the engine in the middle region can spread sideways above the columns and the pin escape no longer needs its own strip. The ports, the halo service, the write-back port and the link input sit in the band near their pins. The logic regions between the columns are shared by their registers, with at least 12 um each. Utilization is the standard-cell area, taps included and fill excluded, over the core area outside the macros. The pin edge of each macro needs an escape region free of other macros, with room for about five hold buffers on each macro input. The 11 macros have 1,651 inputs, so that is about 8,300 buffers of about 0.06 um2 each (``HB1xp67`` is 0.216 x 0.27 um). All partition pins lie on the spine edge, which is the north edge of the partition as drawn, and its clock pin ``core_clk`` is at the middle of that edge.

The die holds two rows of three partitions, ``u_part0`` to ``u_part2`` in the south row from west to east and ``u_part3`` to ``u_part5`` in the north row. The north row is mirrored about the x axis (MX), so the pin edge of each partition faces the spine between the rows. Channels between partitions are 12 um wide at most and hold no logic. The top's cells are placed in the spine.

The height of the spine is set by the crossbar wires. West of the central switch it carries the wires of ``u_part0`` and ``u_part3``, and east of it those of ``u_part2`` and ``u_part5``. A partition has 698 crossbar signals (two request channels of 30, responses 222, data in 212, write-back 204) and 95 control signals, so two partitions need about 1,590 horizontal wires. M2, M4 and M6 give 27.8, 20.8 and 15.6 horizontal tracks per um, and at half use that is about 32 wires per um, so the spine is about 50 um high. The top's own cells, about 4,000 um2, then take about a quarter of the spine at 62%.

.. list-table:: Die
   :header-rows: 1

   * - Dimension
     - Derivation
     - Size (um)
   * - Width
     - 3 x 216 + 2 x 10.8 channels + 2 x 2.16 edges
     - about 675
   * - Height
     - 2 x 193 + 60.5 spine + 2 x 2.16 edges
     - about 451
   * - Aspect
     - 675 / 451
     - 1.50

The fabric port, sequencer and scan pins lie on the south edge below ``u_part1``, about 650 pins in all. They reach the spine on M7 over the south row, which routes only up to M6. Over the 216 um of ``u_part1`` M7 has about 3,300 vertical tracks, and 1,650 at half use. ``fabric_clk`` enters beside the fabric port. ``core_clk`` enters at the southwest corner from the chip spine.

The partition and die figures rest on the macros' abstract views and are estimates until the first floorplan run has placed them.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 38 48

   * - Clock
     - Period
     - Reaches
   * - ``core_clk``
     - 0.689 ns (1.45 GHz at SS, 0.63 V, 100 C)
     - The partitions and most of the top.
   * - ``fabric_clk``
     - 1.0 ns, asynchronous to ``core_clk``
     - The fabric-side registers, the write side of the input FIFO and the read side of the output FIFO.

In mode ``shift`` both clocks run at 10 ns. Setup uncertainty is 20 ps and hold uncertainty 8 ps in both modes, with 5% OCV. Setup is checked at SS, and hold at SS and FF. Crossings between the two clocks pass only through the two FIFOs and the synchronizers, and each crossing path is bounded at 0.689 ns.

The insertion delay of the core clock, from the ``core_clk`` pin to every register and SRAM clock pin, is at most 650 ps, and its skew is at most 120 ps over all of them. The budget is split between the levels as follows.

.. list-table::
   :header-rows: 1

   * - Part of the tree
     - Insertion budget
   * - Partition tree, from its pin at the middle of its spine edge
     - 300 ps
   * - Top trunk, from the ``core_clk`` pin to each partition pin
     - 330 ps
   * - Total
     - 630 ps against 650 ps

The longest trunk branch reaches ``u_part5``. It runs about 227 um north on M7 over ``u_part0`` to the middle of the spine, about 560 um east along the spine on M6 and 30 um across the spine, about 820 um in all against about 870 um on the 264 um wide outline of the first layouts. The trunk is balanced so that every partition pin sees the latency of that branch. The top's own registers are clocked from taps of the trunk 15 ps before the mean register of the partitions, not at the partition pins, so that the skew over every register of the unit stays within its limit. Port budgets count from the mean clock arrival at the registers behind the ports, so the chip's clock must reach the unit balanced to that insertion (about 560 to 630 ps). SLVT clock buffers may be used on both trees within the SLVT limit below.

Power
-----

Each partition builds its grid from M1 to M6 and has its supply pins on M6 straps. The top builds its own M1 to M7 grid in the spine and an M8 and M9 mesh over the whole die, which reaches the M6 straps of the partitions through stacked vias. M8 and M9 carry power only. Supplies come from bumps in a checkerboard of 35 um pitch, so the bumps of one rail are about 50 um apart. In the analysis each bump is modelled as feed points on the M9 straps under its 16 um pad, because one point a bump reads about twice the drop on the same mesh.

The static IR drop limit of 3% a rail is shared between the levels, since their drops add. A partition may drop 0.8% and the top 2.2%. The grids are sized for 80% of those shares, so that later ECOs keep margin.

The drop is set where current is dense and the grid is sparse. At the partition the SRAMs draw about two thirds of the power (59 of 90 mW at the workload, signoff_part2) through their M4 supply pins, which the grid reaches only where an M5 strap crosses them. On the first layouts, with M5 straps at 5.4 um, the drop peaked at 1.04% beside the top of a bank column, where the high bank's current and the SRAM clock buffer meet. Halving the M5 pitch to 2.7 um doubles the M4 to M5 connections over every SRAM and halves the current through each via stack and the length of M5 that carries it, so the SRAM share of the drop falls to about half, about 0.5% against the 0.64% aim. The logic rails are no concern. At 1.6 uA/um2 of logic current a VDD rail (0.54 um apart, about 28 ohm/um for M1 and M2 together) fed from straps L apart drops i r L^2 / 8, which is 0.1 mV at L = 5.4 um.

At the top, half of the 14.8 mW is clock power in the spine, concentrated at the crossbar's clock buffers. With M5 straps 21.6 um apart a rail carries current over 10.8 um, and at about 5 uA/um2 under the buffers that alone is about 4 mV (0.6%). The spine's M5 straps are therefore laid every 5.4 um, which takes that part to about 0.3 mV (0.04%), and its M7 straps every 10.8 um, which halves the lateral path from the M8 mesh down to M6. The bump pattern stays as it is.

Over the partitions the spine's M8 straps would cover the partitions' M6 straps, which also run horizontally, and take the landings of the stacks. Of each net's M9 straps over a partition, 8.75 um apart, only two in four lie under a pad of that net. The others got their current through the partition's M6 straps alone, and the drop check read the top's VDD share at 2.60% beside the SRAM column at the west edge of ``u_part2`` and ``u_part5``, where the nearest fed strap is 17.5 um away. M8 straps of 1.6 um therefore lie in the 4.7 um gaps between the partition's M6 strap pairs, one net a gap, so that each net has one every 10.8 um, and join every M9 strap to its neighbours. A partition draws 130 mA over about 41,000 um2 (3.2 uA/um2). An M9 strap with no pad collects about 5.3 mA over the partition's height and takes it from about 18 M8 straps, each carrying 0.3 mA over at most 8.75 um at 0.25 ohm/um, which is under 1 mV. With the release run's power the drop check then reads the top's share at 1.40% on VDD and 1.27% on VSS, within 80% of 2.2%.

.. list-table:: SRAM power for IR analysis (estimates, typical-only macro views)
   :header-rows: 1

   * - Macro
     - Power a macro
     - A partition
   * - ``fakeram_256x128``
     - 1.6 mW
     - 6.4 mW
   * - ``fakeram_256x64``
     - 1.0 mW
     - 4.0 mW
   * - ``fakeram7_64x256``
     - 1.4 mW
     - 4.2 mW
   * - Total
     -
     - 14.6 mW, 87.6 mW for the unit

Cells and threshold voltages
----------------------------

LVT cells are used freely. SLVT cells are at most 32% of the cells at each level. Flip-flops are LVT, and clock buffers are LVT or SLVT. Every flip-flop except those of the reset synchronizers is a scan flip-flop (SDFH), and every clock gate is an ICG reached through the clock-gate wrapper.

Timing closure
--------------

The flow holds a setup margin at each stage, and the record of each stage shows the level meeting it.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup margin
   * - After synthesis and after placement
     - 70 ps
   * - After the clock tree
     - 35 ps
   * - After routing, with extracted parasitics
     - 0 ps

The per-layer resistance and capacitance used before routing are fitted to extraction on this block. On every routed level the estimate must meet these correlation targets:

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
   * - Estimated total net capacitance against extracted
     - within 5%
   * - Slack of the worst 100 paths, estimated against extracted
     - within 15 ps

Timing through the SRAMs rests on typical-only macro views, so the SS slack of every path that starts or ends at a macro is an estimate.

Modes, scan and resets
----------------------

There are two modes, ``func`` and ``shift``, in that order. In ``shift`` ``scan_mode`` is held at 1 and both clocks run at 10 ns, with 4.0 ns budgets at the scan ports. Chains never cross between clock domains. Each partition has 8 chains with their own ports. The top has 6 chains on ``core_clk`` and 2 on ``fabric_clk``, numbered in the ``scan_in`` table of :doc:`interface`. The RTL ties every ``scan_out`` bit to 0, and the flow inserts and stitches the chains by location.

Each domain has its own asynchronous active-low reset pin. Each pin passes through a two-stage synchronizer in its own clock, with asynchronous assertion and release at the second edge, and every other flip-flop resets synchronously, because the kit has no scan flip-flop with an asynchronous reset. The top registers the synchronized core reset and distributes it as ``part_rst_n``. Each side of each clock-crossing FIFO has its own synchronizer, cleared by either pin, whose output gates ``fab_in_ready`` and every push and pop. The output register behind ``fab_out_valid`` is reset by ``fabric_rst_n`` alone.

A core reset alone clears the core domain and unloads the banks. A fabric reset alone clears the fabric side and aborts the core domain as a core reset does, and leaves ``seq_error`` set, so the fabric must reload and start again. Either pin must be held low for at least 16 ns. The full effects and the port behaviour during and after each reset are given in :doc:`interface`.

Verification
------------

This specification, :doc:`interface` and a bit-accurate reference model come before the RTL. The model is in ``model/``. ``model/arith.py`` is the engine's arithmetic, and ``model/lattice.py`` gathers the 44 links of each site over a global lattice of sub-lattices, with their owners, and runs sweeps out of place. ``model/vectors.py`` writes the test cases into ``tests/cases/``, and ``python3 model/vectors.py --check`` regenerates them and compares them with the committed files. ``pytest model`` checks the lattice model against a straightforward double-precision implementation over the whole lattice.

.. list-table:: Test cases
   :header-rows: 1
   :widths: 18 16 16 10 40

   * - Case
     - Extents
     - Partition grid
     - Sweeps
     - Purpose
   * - ``workload_4444``
     - 4x4x4x4
     - 1x1x2x3, all six partitions
     - 2
     - Sustained workload. Every partition is its own x and y neighbour.
   * - ``small_2222``
     - 2x2x2x2
     - 2x1x1x3, all six partitions
     - 1
     - Smallest geometry.
   * - ``mixed_2424``
     - 2x4x2x4
     - 2x1x2x2, two held by the fabric
     - 2
     - Mixed extents with fabric neighbours.
   * - ``span_2222``
     - 2x2x2x2
     - 3x3x3x3, 75 held by the fabric
     - 2
     - Every neighbour index has partition and fabric owners, and every partition has both among its faces and its edge-diagonals.
   * - ``multi_2222``
     - 2x2x2x2
     - 1x2x2x3, six held by the fabric
     - 3
     - Reload between sweeps.

The top-level testbench is written from this specification by someone other than the RTL's author. Its fabric model holds the global field from a test case, answers halo requests for sub-lattices that the fabric holds, sends its own halo requests, checks every smeared link against the model and reloads after each sweep-done packet.

.. list-table:: Testbench runs
   :header-rows: 1
   :widths: 22 78

   * - Run
     - What it covers
   * - ``test=workload``
     - ``workload_4444``. Sustained throughput, printing ``FIGURE cycles_per_link`` and ``FIGURE multipliers``, and the activity for power.
   * - ``test=small``
     - ``small_2222`` and ``mixed_2424``. Small and mixed geometries.
   * - ``test=span``
     - ``span_2222``. Face and edge-diagonal halo links from partitions and from the fabric. With ``+unused_fields=1`` every field that a packet kind does not use is set on every packet in, and checked to be 0 on every packet out.
   * - ``test=constant``
     - Every link diag(e^0.3i, e^0.5i, e^-0.8i) at weight 0x4000. Every plaquette is 1, so every smeared link must equal it.
   * - ``test=late_start``
     - ``seq_start`` at every edge while ``seq_busy`` is high is ignored, with a set pending and ``seq_error`` set, and a start at the first edge with ``seq_busy`` low is taken.
   * - ``test=multi``
     - ``multi_2222``. Three sweeps with reloads, fabric requests held until a reload completes.
   * - ``test=config``
     - A configuration set during a run, a second set while one is pending, an incomplete commit and early link loads, each with ``seq_error`` checked and the run checked against the model.
   * - ``test=backpressure``
     - ``fab_out`` and ``fab_in`` held back for long stretches with halo traffic between partitions, and back-pressure in the last cycles of a sweep, with no link lost and the sweep-done packet after every smeared link.
   * - ``test=resets``
     - Each reset alone and both together in mid-traffic, at the minimum length, in each cycle of a crossing, with an access in the first cycle after each reset ends.

A run may list tests, such as ``test=stray,late_start``, which run in turn with a reset between them.

Each unit has its own testbench (engine, partition and top), the halo, reload and barrier protocol is model-checked as described in :doc:`protocol`, and a short scan shift simulation passes through every chain. Equivalence of the final netlist of each level to its RTL, flat timing across the hierarchy and the floorplan checks run as part of the flow. The results are kept in ``runs/``.
