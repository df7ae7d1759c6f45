top_real1 to top_real8: the top on the real partition
======================================================

These runs take ``ssu_top`` to a routed, filled layout with its GDS, on the
views of the real partition (MULTIPLIERS = 2) at 254.4 x 151.7 um. Its clock
view gives an insertion delay of 259.5 ps at a 20 ps clock slew. The die
follows from the abstract at 789.5 x 368.3 um (aspect 2.14), with 208 rows
in the spine and the cells at 17.0% of the row area after placement. Each
run changes the flow once, and every figure below is from the routed and
extracted layout at SS, unless it says otherwise.

Router markers
--------------

top_real1 ran the flow of top_route6 unchanged and ended with seven M1
corner-spacing markers, like the five of top_route6. Every one of the twelve
lay on a net into the A pin of an HB delay cell, which hold repair had
inserted there::

    srcs: net:_25508_       ( _43331_ Y ) ( hold33367 A )      HB4xp67 at x = 236.412 um
    srcs: net:net32693      ( hold33499 Y ) ( hold65529 A )   HB4xp67 at x = 254.124 um

The A pin of HB1xp67 to HB4xp67 is a bar at 18 to 36 nm from the cell's
edge, with stubs to 55 nm. M1 tracks are 36 nm apart from an offset of
9 nm, so on every other site (a cell origin on a multiple of 36 nm, as at
each marker) the bar lies between two tracks. The router then lands its via
on the horizontal stub, and the via's M1 enclosure comes within the corner
spacing of the stub's end. The M2 short of top_route6 sat on the SI pin of a
flop fed by an HB1xp67, under the M5 strap at x = 261.7 um.

The top now keeps the four L-threshold HB cells out of repair (the SL ones
were already barred), and placement swaps the eight that synthesis used for
BUFx2. From top_real2 on, every run routed with no marker, no open and
no gcell edge without a free track.

The hold repair behind those cells had also grown the top to 76,000 cells.
7,471 of the hold chains ended on scan inputs, because the chains were
stitched by place and most links joined flops on different clock leaves. The
clock tree stage now orders each chain by clock leaf, as the partition does,
which took the links between leaves from 7,564 to 630.

Clock trunk
-----------

In top_real1 the trunk had ten BUFx12f stages 73 um apart, taps with
delay cells for the near partitions, and delay cells balanced on placement
estimates at the M5 resistance. Routed, the trunk runs on M6 and M7, which is
faster than the estimate, while the delay cells are not. The near columns
then came out last.

==========  =====================================================  ==================  ==============  ========
Run         Change                                                 Trunk (ps)          Total (ps)      Skew
==========  =====================================================  ==================  ==============  ========
top_real1   flow of top_route6                                     408.5 to 421.8      632.3 to 681.3  49.0 ps
top_real2   BUFx16f trunk, stages up to 130 um, HB cells out       372.8 to 409.5      622.4 to 693.4  71.1 ps
top_real3   SLVT trunk, M6 estimate, far column driven directly    299.5 to 335.9      534.4 to 595.4  61.0 ps
top_real4   registers 40 ps after the partitions                   300.0 to 326.8      559.5 to 641.9  82.3 ps
top_real5   taps trimmed on global routes                          302.0 to 321.8      561.5 to 630.4  68.9 ps
top_real6   as top_real5, with a new placement                     299.9 to 336.2      559.4 to 625.7  66.3 ps
==========  =====================================================  ==================  ==============  ========

The budgets are 330 ps for the trunk, 650 ps to any register with the
partition's own tree, and 120 ps of skew. The trunk's first buffer now sits on
the spine's lowest row, the last one drives the far column's clock pins
itself, and the trunk buffers are SLVT (12 cells with the taps and the
register root). Before detailed routing, each tap that comes out behind the
far column on global routes loses delay cells, which removed one from each tap
of the middle column in top_real5. In top_real6 global routes put the middle
column 0.5 ps ahead of the far one, so none was removed, and routed it came
out 11 ps behind at 336.2 ps. Global routes rate the trunk's wires slower than
their routes, against the delay cells, so a tap within half a cell delay of
the far column now loses a cell too.

Timing and size
---------------

============  ==========  ============  ============  ========  ======
Run           Setup (ps)  TNS (ps)      Hold (ps)     Cells     DRC
============  ==========  ============  ============  ========  ======
top_real1     -57.3       -748.3        -3.5          75,950    7
top_real2     -64.1       -1,795.7      -6.7          75,343    0
top_real3     -123.7      -14,972.0     +0.8          76,920    0
top_real4     -108.8      -12,551.5     -0.5          77,715    0
top_real5     -53.6       -1,189.3      -10.5         61,912    0
top_real6     -45.2       -1,639.9      +2.2          65,502    0
============  ==========  ============  ============  ========  ======

Design repair on global routes buffered 15,000 to 16,000 nets in top_real1 to
top_real4, nearly all those that enter or cross a partition, against
crosstalk that no limit asks for. The crossbar's paths from the partitions
then ran through chains of BUFx2 at about 45 ps a stage::

    415.4  735.3 ^ u_part0/xb_wb_out_link[86] (ssu_part)
     48.2  783.5 ^ load_slew34876/Y (BUFx3_ASAP7_75t_L)
    ...  (ten such buffers)
   1251.0 ^ u_crossbar.g_source[0].u_wb.hold_data[86]$_DFF_P_/D   -87.7 slack

From top_real5 on, the routing stage repairs design rules on placement
estimates before global routing, and only timing on global routes. That
inserted two buffers and took the top from 77,715 to 61,912 cells and the
worst path from -108.8 to -53.6 ps. At FF, top_real5 met setup by 178.8 ps
and missed hold by 0.1 ps. top_real6 released the case analysis on the test
controls for design repair. It changed the placement, but not the slew on
``scan_en``, and met hold by 13.0 ps at SS and 2.2 ps at FF.

The partition at 264 um
-----------------------

top_real7 took the whole flow of top_real6, with the trim and with the
register tree's root on the trunk, onto the partition views that were
written next: 263.95 x 156.06 um, with an insertion delay of 217.3 ps. The
die grew to 818.1 x 376.9 um (aspect 2.17), and the cells took 16.2% of the
spine's rows. It routed with no marker, and the top's floorplan check passed
(channels of 10.8 um, every port below ``u_part1``, 12.3% SLVT).

=======================  ==================  ==================
Figure (routed)          top_real7           Budget
=======================  ==================  ==================
Trunk to partition pins  304.9 to 320.4 ps   330 ps
Total to any register    522.3 to 613.8 ps   650 ps
Skew, with partitions    91.5 ps             120 ps
fabric_clk skew          19.0 ps
Setup, SS                -32.7 ps            0
Setup TNS, SS            -202.6 ps
Hold, SS                 -3.1 ps             0
Setup, FF                +180.4 ps
Hold, FF                 -22.5 ps            0
Cells                    59,218              54,000
Router markers           0                   0
=======================  ==================  ==================

The hold misses at FF end in one entry of the fabric port's output FIFO,
whose gated clock comes late, on scan links from other entries::

    -22.5 ff u_fabric_port.u_out_fifo.g_entry[1].entry_data[234]$_DFF_P_ -> u_fabric_port.u_out_fifo.g_entry[6].entry_data[245]$_DFF_P_
    -14.7 ff u_crossbar.u_fab_rsp_stage.out_data[198]$_DFF_P_ -> u_fabric_port.u_out_fifo.g_entry[6].entry_data[238]$_DFF_P_

Hold repair on global routes had stopped at its buffer limit. top_real8
raised the limit to 35% of the cells. It added 3,000 more hold buffers and
left hold at -23.4 ps and setup at -54.4 ps, so the limit was put back.

Not met or not checked
----------------------

- Setup at SS misses by 32.7 ps in top_real7, on the far partitions'
  ready and valid outputs into the clock gates and valid registers in the
  middle of the spine (``u_part2`` to ``u_crossbar.g_target[2].u_req.u_gate``
  and ``u_decoder.u_packet_gate``). On the narrower partition the synchronous
  reset from ``u_core_reset`` failed as well.
- The top has 59,218 cells in top_real7 against the ceiling of 54,000. Hold
  repair at the routing stage still adds about 9,000 buffers, mostly on paths
  from the partitions into the crossbar and into the fabric port's FIFO.
- The branches of ``scan_en`` to the clock gates keep a slew up to 1.3 ns
  (39 to 60 pins over the 320 ps limit), since case analysis keeps repair off
  the port's net. The stage scripts pass the router's own repair options
  from the tool settings, where one can take such nets in.
- 35 reserved header bits of ``fab_in_data`` drive nothing, and count as
  unconstrained endpoints once the clocks are propagated. They stay listed
  with their input delay taken off, so the constraints cannot clear them, and
  the gate of the routed top fails on them.
- The views of top_real1 to top_real6 are those of a layout whose own hold
  misses by 2.7 ps. The partition of top_real7 is wider than the one before,
  not the 215 x 195 um that a 3:2 die needs, so the die stays at 2.17.
- ``make top-early`` passed on the placement of top_real7 (lock, placement,
  exceptions, constrained and sdc, with 48,943 timed endpoints). No sign-off
  deck (DRC, LVS, drop) has been run on the top's GDS.
