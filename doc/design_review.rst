Design review
=============

The plan was reviewed against the requirements before design work began, and again after the protocol details were fixed. Each row gives a case that failed on the plan as it then stood, the fix now in :doc:`plan` and :doc:`interface`, and the run that covers it. Testbench runs are named by their plusargs. R0 was found while the plan was written.

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 29 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R0
     - An in-place sweep at 4x4x4x4 must hold 256 smeared links in lexicographic order (200 in wavefront order) until their last staple reads, against 64 write-back entries. A neighbour partition also reads faces that were already rewritten.
     - serious
     - Sweeps are out of place. Banks are read-only during a sweep and the fabric reloads between sweeps.
     - ``test=multi``, ``multi_2222`` against the model
   * - R1
     - Counting the weight, e^(-iu), e^(2iu) and 1/(9u^2 - w^2) products gives 457 multiplies a link, 114.25 cycles at four multipliers, and the reload adds 8.7, which is 123 against 120.
     - serious
     - The four links of a site are processed together (412 multiplies, about 112 cycles with the reload), and ``cycles_per_link`` is measured from sweep start to sweep start.
     - ``test=workload`` figure, one-site schedule in :doc:`engine`
   * - R2
     - A refused configuration packet at the head of the input FIFO blocks a halo response behind it, the partition waits for the response, the barrier for the partition, and ``fab_in_ready`` stays low. An early link load or a surplus fabric request blocks the same way.
     - serious
     - Every incoming kind is always taken. Extra configuration and early loads are dropped with ``seq_error``, fabric requests have a credit of 4 a partition and responses go to reserved slots.
     - ``test=config``, protocol deadlock check
   * - R3
     - A 2x2x2x2 configuration arriving in sweep 1 of a three-sweep 4x4x4x4 run, applied at the reload, makes the barrier expect 64 loads and start sweep 2 with 960 still coming.
     - serious
     - Configuration is applied only at ``seq_start``.
     - ``test=config``
   * - R4
     - After ``core_rst_n`` falls, a synchronized flag lowers ``fab_in_ready`` only after about 2.5 ns, so three packets are taken into logic in reset and lost. A fabric reset jumps the write pointer to 0 in one edge and the core side can pop a stale entry.
     - serious
     - Each side of each FIFO has its own synchronizer, cleared asynchronously by either pin, gating ready, valid, push and pop at once.
     - ``test=resets``
   * - R5
     - With ``fab_out_ready`` low, each partition fills its 64 write-back entries in about 4.8 us and the next finished link has nowhere to go.
     - minor
     - A site starts only when write-back entries are reserved for its links.
     - ``test=backpressure``
   * - R6
     - With ``fab_out_ready`` low for about 1,500 cycles, a smeared link blocks the shared data output, no halo response can leave and every engine stops. A fabric that couples its input to its output then deadlocks.
     - serious
     - Write-back has its own crossbar channel, and the fabric keeps taking ``fab_out`` whatever ``fab_in`` does.
     - ``test=backpressure``, protocol model
   * - R7
     - The backward staple reads U_nu(n + mu - nu), which at a corner lies in the sub-lattice at (+mu, -nu). Asked from the +mu face neighbour it returns the wrong link, 32 wrong staples a sweep on a 1x1x2x3 arrangement and up to 192 in general.
     - serious
     - The owner table names 8 face and 12 edge-diagonal neighbours, and the halo windows are sized for about 1,984 halo links a sweep.
     - ``test=span``, ``span_2222``
   * - R8
     - Single bank columns on three edges of a 177 x 152 um partition need 504 um of edge against 126 um an edge, and two banks are left over.
     - serious
     - Four 126 um bank columns and a fifth buffer column, with the outline derived from them (about 175 x 155 um).
     - First floorplan run and the floorplan check
   * - R9
     - A 64x256 buffer turned by 90 degrees puts 517 M4 pins at a 48 nm pitch on a horizontal edge, where V4 cuts need 58 nm, and about half lose access.
     - serious
     - SRAMs are placed in R0, MX, MY or R180 only.
     - Floorplan check (orientation), router pin access
   * - R10
     - With bumps 50 um apart in alternating rails, each rail's bumps are 70 to 100 um apart, and one feed point a bump reads about 5.4% against the top's share.
     - serious
     - A 35 um checkerboard (each rail 50 um apart), each bump modelled as points under its pad, and the 3% split as 0.8% and 2.2%.
     - IR check at both levels
   * - R11
     - A partition of about 52,000 cells needs about 300 ps of insertion against 280 ps, and the trunk to ``u_part5`` costs 308 to 333 ps against 300 ps.
     - serious
     - 300 ps for a partition from the middle of its spine edge, 330 ps for the trunk, SLVT clock buffers allowed, insertion measured from the ``core_clk`` pin.
     - Clock tree records of both levels, flat timing
   * - R12
     - A reloaded unit can request a neighbour unit's links before that unit has been reloaded, and read the previous sweep's values.
     - serious
     - The fabric forwards a request for a unit's links only after that unit's last link load of the sweep, and a partition holds requests until it is loaded.
     - ``test=multi``, protocol model
   * - R13
     - With back-pressure in the last cycles of a sweep, the sweep-done packet can overtake smeared links still in the partitions or the crossbar.
     - serious
     - The barrier counts smeared packets into the output FIFO and sends sweep-done only after 6 x 4 x sites of them.
     - ``test=backpressure``, protocol model
   * - R14
     - A core reset alone can change ``fab_in_ready`` or ``fab_out_valid`` asynchronously and break a transfer that the fabric is completing.
     - serious
     - Both come only from ``fabric_clk`` flip-flops without asynchronous clear. Ready falls at a fabric edge before the FIFO resets, and an offered output packet is held until taken.
     - ``test=resets``
   * - R15
     - A fabric reset alone loses packets in flight while the core side waits for them forever.
     - serious
     - It aborts the core domain as a core reset does and sets ``seq_error``. A new ``seq_start`` and a full reload are needed.
     - ``test=resets``
   * - R16
     - Weight, sweep count, extents and six owner tables do not fit one 192-bit payload.
     - serious
     - A set of ``PKT_CFG_GLOBAL``, six ``PKT_CFG_OWNERS`` and ``PKT_CFG_COMMIT``. Only complete sets are applied, at ``seq_start``, and ``seq_status`` shows a pending set.
     - ``test=config``

The revised partition outline and grids in :doc:`plan` were reviewed against the requirements before layout work on them began. Each row gives a case worked on the revised plan.

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 29 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R30
     - At 62% the 16,900 um2 of standard cells need 27,300 um2, and macros, cells and halos sum to 40,800 um2 against 41,700 um2 for 216 x 193 um. The stated definition (core outside the macros, halos included) gives 61.0% with a 1.1 um core margin and 59.1% with none, while the table assumes halos excluded.
     - minor
     - State the core margin (about 1.1 um closes the table) and whether halos count in the core area, and use that definition in the floorplan check. With halos excluded the outline gives 61.9%, so its size holds.
     - Floorplan check (utilization)
   * - R31
     - ``ssu_part`` has 813 ports (698 crossbar, 95 control, 19 reset and scan, and ``core_clk``), one per 0.27 um of the 216 um spine edge. The plan gives no pin layer or pitch, and the spine count uses 793 wires a partition instead of the 812 that leave it.
     - minor
     - Holds with room. At 0.192 um on M5 (four tracks) the pins take 156 um. The write-back and link-input channels (416 pins, 80 um on M5 or 40 um on M3 and M5) fit above the buffer column and its logic region. State the layers, the pitch and the keep-off from the spine's M5 straps.
     - Floorplan check (pin sides), router pin access
   * - R32
     - The top has 646 ports, 645 of them on the south edge below ``u_part1``. M7 gives 3,375 tracks over 216 um, so they use 19%, and each unbuffered 200 um M7 run (about 2.5 kohm and 30 fF, about 40 ps) fits the 550 ps and 600 ps left by the fabric budgets.
     - none
     - Holds, provided the M8 to M6 stacks over ``u_part1`` leave those M7 tracks free (R37).
     - Global route of the top's first floorplan run
   * - R33
     - From the southwest corner to the ``core_clk`` pin of ``u_part5`` at (564, 256) um the shortest route is 820 um, not 790, because the spine is 60.5 um tall. Scaling the earlier 316.9 to 335.5 ps by length gives 288 to 323 ps against 330 ps. The first 227 um over ``u_part0`` can hold no buffer. At about 0.35 ps/um for buffered M6 and M7 at SS and 300 ps for a partition tree whose farthest sink is now 300 um from its pin (288 um before), the total is at most about 623 ps against 650 ps.
     - moderate
     - Correct the length and keep 330 ps, which holds with 7 to 42 ps of margin. Route the unbuffered entry on double-width M7 (about 1.4 kohm, about 20 ps) and state the input transition assumed at ``core_clk``.
     - Clock insertion check of the top
   * - R34
     - The trunk balances the top's own registers to the partition pins, about 310 ps, while partition registers sit at the trunk plus the partition tree, up to 630 ps. That is a skew of up to about 300 ps against 120 ps over all clock pins. It shows in the planned 8,700 hold buffers on the partition inputs, about four for each of their 2,000 bits.
     - serious
     - Balance the top's registers to the latency of the partition registers (the trunk plus the insertion in the partition's timing model, about 600 ps). This adds about 270 ps of tree in the spine, raises its clock power (R38) and removes most of the hold requirement at the partition inputs.
     - Clock insertion check, skew in sign-off, flat timing
   * - R35
     - The plan does not say against which clock latency the 345 ps ``seq_`` budgets are taken. Against an ideal clock an output launched at about 310 ps arrives at about 425 ps (55 ps clock to output, 60 ps to the south edge) against 324 ps, and 390 ps late once balanced as in R34. Against a chip clock at 650 ps the inputs need a register latency of at least 400 ps and fail by about 90 ps at 310 ps.
     - serious
     - Refer the ``seq_`` budgets to the chip clock at the unit's own insertion (a source latency equal to the measured latency of the port registers) and balance those registers as in R34. Outputs then hold with about 210 ps of slack and inputs with about 250 ps.
     - Port budgets in sign-off, flat timing
   * - R36
     - The M5 pitch is derived from 59 mW of SRAM power, four times the 14.6 mW that the specified IR figures give a partition, at which a bank column draws about 1.8 uA/um2, as much as the logic. The argument also puts the whole 1.04% in M5 and V4. A halved M5 pitch halves the current of each strap but not its length, which the M6 spacing sets, and that spacing is not given. At 59 mW a 256x128 has 654 V4 crossings of about 14 uA, and with M5 straps of about 2 ohm/um the M5 term reaches 5 mV only with M6 feeds about 23 um apart.
     - moderate
     - Run the partition IR analysis with the specified SRAM powers, report the drop by layer (M1 to M4, M5, M6 and the stacks) and state the M6 pitch and width. Keep the 2.7 um pitch only if M5 then carries most of the drop, and end it at the top of the columns so that the band keeps its M5 tracks.
     - Sign-off IR of the partition
   * - R37
     - M8 and the partition's M6 straps both run horizontally, so a stack reaches an M6 strap only where an M8 strap lies over it. The plan gives neither pitch nor offset, and the north row is placed MX. An M6 strap with no M8 above it is fed through M5 at twice the length, which quadruples that term. If the partition analysis feeds each M6 strap along its whole length, the drop along M6 to the stacks falls in neither the 0.8% nor the 2.2% share.
     - moderate
     - Place the partition's M6 straps symmetrically about its horizontal centre line and make the M8 pitch a multiple of the M6 pitch, with an M8 strap over every fed M6 strap in both rows. Feed the partition analysis only at those stacks.
     - Sign-off IR of both levels, unconnected-supply check
   * - R38
     - The spine's 21.6 um case checks (2.7 uA/um on a rail, 28 ohm/um, 4.4 mV), but at 5.4 um the same formula gives 0.28 mV, not under 0.1 mV. The M8 and M9 mesh and the 35 um bumps have no figure on the new die, and the clock power rises with the tree that R34 adds.
     - minor
     - Correct the figure (0.04%, so the 5.4 um pitch holds). Report the mesh and bump part of the 2.2% from the top analysis with the clock power after R34.
     - Sign-off IR of the top
   * - R39
     - The spine height counts M2 at half use for the long crossbar wires, but M2 also carries the rails and pins of the top's cells, among them about 26,000 repair and hold buffers on those wires. With 1,624 wires west of the switch and M2 at a quarter, the plan's half-use rule needs about 75 um, and 89 um without M2, against 60.5 um.
     - moderate
     - Read the overflow west and east of the switch in the top's first global route. If it exceeds the plan's rule, raise the spine to about 75 um, which gives a die of about 674 x 465 um (1.45, still about 3:2).
     - Global route of the top's first floorplan run
   * - R40
     - The engine is about 92% of the cells (72,200 of 78,400), about 25,000 um2 at 62%. The middle region (about 38 x 140 um) and the band (216 x 47 um, less about 2,200 um2 of port logic) hold about 13,300 um2, so almost half of the engine lies beyond a bank column, which only M5 and M6 cross. The band also carries the escape of the 813 pins and the 192-bit link-load data to all four bank columns.
     - moderate
     - Keep the product array, the accumulator and the operand registers in the middle region and the band above it with region guides, and put the operand store and microprogram decode in the side regions. Check the accumulate loop and the fetch paths at placement against the 70 ps margin.
     - Placement timing and global route of the first floorplan run
   * - R41
     - The escape regions are sized for five hold buffers on each of the 1,651 SRAM inputs (8,300 buffers, about 480 um2 of cells), but the planned count has 4,700 hold buffers in the whole partition and the area table gives 400 um2 to halos and escape together.
     - minor
     - Derive the buffers for each SRAM input from the FF hold check and keep one figure. At five an input the extra 3,600 buffers add about 210 um2 (0.8 points of utilization), and the pin side needs a strip of about 2.6 um at the buffer column and 0.8 um at a bank column, free of placement blockage.
     - Hold at FF in sign-off, floorplan check (keep-outs)
   * - R42
     - Channels are 10.8 um against 12 um, and the die is 673.9 x 450.8 um (1.495). The bank columns are placed R0 and MY (MX and R180 for a stacked bank), and the MX placement of the north row turns these into MX, R180, R0 and MY, all with the pin edge vertical.
     - none
     - Holds.
     - Floorplan check (orientation, channel width)
