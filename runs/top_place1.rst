top_place1: first top placement
===============================

This was the first run of ``ssu_top`` through synthesis, floorplan and
placement, with the six partitions as fixed abstracts. The partition views
were not final. The LEF was written from a placed trial partition of
184.0 x 150.7 um, and the Liberty view was a budget view in which every
input needs 276 ps of setup and every output is valid 276 ps after
``core_clk`` (40% of the period inside the partition, no clock insertion).
All slack figures below are estimates on those views.

Synthesis and floorplan
-----------------------

Synthesis gave 29,081 cells of the top's own, 10,976 of them registers
(estimate 27,000, ceiling 54,000). The floorplan derived its outline from the
partition abstract::

    floorplan: ssu_part is 184.032 x 150.660 um
    floorplan: die 578.340 x 355.860 um, channels 10.800 um, rows 153.900 to 201.960 um

The spine holds 178 rows (48.1 um). The M9 straps stand at a quarter of the
35 um bump pitch, lined up so that every 16 um pad covers two straps of its
own net, and 6,903 stacked vias join them to the partitions' M6 straps. The
bump list has 85 bumps of each rail and 510 feed points each.

Placement
---------

================================  ==========  ===========  ==========  ===========
Run                               WNS (ps)    TNS (ps)     Hold (ps)   Spine util.
================================  ==========  ===========  ==========  ===========
top_place1, partition 184 um      -249.5      -16,340.8    +13.0       24.6%
top_place2, partition 348 um      -369.6      -29,843.8    +12.7       14.5%
================================  ==========  ===========  ==========  ===========

In top_place1 every failing endpoint is a partition scan port in functional
mode, which the locked limits hold to the 345 ps sequencer budget::

    Startpoint: u_part5 (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint:   scan_out[45] (output port clocked by core_clk)
    -249.5   slack (VIOLATED)
    Startpoint: scan_in[41] (input port clocked by core_clk)
    Endpoint:   u_part5 (rising edge-triggered flip-flop clocked by core_clk)
    -229.8   slack (VIOLATED)

These chains run from the south edge to the far partition, about 450 um, and
the budget view leaves them 68 ps for it. With a balanced tree the partition's
own insertion delay moves this figure, so the real views decide it. The
top's own paths met. The worst register path ended at the input FIFO's read
pointer with +14.3 ps, and the fabric port paths had more than 250 ps.

top_place2 repeated the run with an abstract written from the partition's
later placement, which is 348.2 um wide. The die grew to 1070.8 x 358.0 um
(3:1 instead of 3:2). The crossbar's ready paths then failed as well::

    u_fabric_port.u_in_fifo.read_gray[1]$_DFFE_PP_/D  -137.3 (VIOLATED)
    u_part2/xb_wb_out_ready (ssu_part)                 -75.3 (VIOLATED)

Repair took SLVT to 32.1% of the cells there, over the 32% cap, because it
chased the scan ports. The top floorplan cannot follow a 348 um partition,
and the partition's width must come back towards the planned 175 um.

Not checked
-----------

``signoff run --early`` on the top_place1 DEF passed lock, placement (taps),
exceptions, constrained and sdc in both modes (SIGNOFF PARTIAL). It ran with a
configuration kept outside the repository and with no Liberty for
``ssu_part``, so paths into and out of the partitions were not judged there.
No clock tree, routing, drop analysis or DRC has run on the top.
