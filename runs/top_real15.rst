top_real13 to top_real15: the top on the 3:2 die
================================================

The top was built three times on the new partition outline: top_real13 and
top_real14 on the views of part_real10 and part_real11, and top_real15 on
part_real15, the partition that goes to sign-off. Each run also tried the
flow's new shift-mode round. Figures are in ``runs/runs.csv``.

Die and trunk
-------------

The floorplan takes its size from the partition's abstract::

    floorplan: ssu_part is 215.136 x 191.700 um
    floorplan: die 671.760 x 448.200 um, channels 10.800 um, rows 196.020 to 252.180 um

The die is 1.499:1 against 2.195:1 before. The trunk to the farthest
partition is about 50 um shorter, and at the routed stage of top_real15 it
reaches the partition pins in 273.8 to 305.8 ps against 316.9 to 335.5 ps on
top_real12 (budget 330 ps).

Shift-mode hold
---------------

A routed ECO round timed with the shift SDC now runs between the two
functional rounds. Its first version repaired hold at the registers, put
4,451 buffers on data pins that the functional paths share, and the next
functional round read -282.0 ps (top_real13, stopped). The round now grows a
chain of buffers on each reset pin's own net, behind its port buffer, until
every path from the pin holds, and then repairs what is left.

On top_real15 the chain grew to 20 and 18 buffers and the pins' functional
bound of 689 ps failed by 274.1 ps before the second functional round. The
cause was the constraint: the shift SDC gave each reset pin a budget on both
clocks, so the pin's budget on ``fabric_clk`` was also set against the
removal of the core synchronizers, about 250 ps apart at SS. The interface
now says that the tester drives both shift clocks from one edge and the
pins within their budgets against each domain's own clock, and the SDC drops
hold only across the two clocks through the reset pins. The chains then took
2 and 3 buffers::

    eco: routed setup 177.2 ps, hold -31.1 ps
    eco: core_rst_n takes 2 delay buffers, hold slack 27.1 ps
    eco: fabric_rst_n takes 3 delay buffers, hold slack 20.6 ps
    eco: routed setup -21.2 ps, hold 12.0 ps

Results
-------

==============================  ============  ===========  ===========
Figure                          top_real12    top_real14   top_real15
==============================  ============  ===========  ===========
Partition views                 part_real9    part_real11  part_real15
Die                             827.3x376.9   671.8x448.2  671.8x448.2
Placed setup WNS, SS            +93.0         +55.8        +54.8
Clock tree setup WNS, SS        +37.0         -0.1         -14.3
Routed setup WNS, SS            -27.8         -11.9        -12.9
Setup WNS after the ECO         +4.8          +4.5         +5.3
Hold WNS after the ECO          +12.9         +13.8        +12.0
Trunk at the partition pins     316.9-335.5   272.5-298.2  273.8-305.8
Top registers' clock            (not kept)    460.2-533.2  488.9-577.3
Cells after routing             57,318        51,536       57,442
SLVT share                      30.3%         25.9%        26.5%
Router violations               0             0            0
==============================  ============  ===========  ===========

The fitted estimate (``runs/rc_fit.rst``) takes the placed stage from
+93.0 to about +55 ps, against its 70 ps margin, and the clock tree stage
under its 35 ps margin: the estimate no longer reads the crossbar's long
wires at M3's value. The routed layouts close after the ECO rounds, which
also move the clock of the crossbar's write-back source registers about
50 ps later (useful skew), so the top's registers spread over 88.4 ps.

Cells
-----

The 57,442 cells of top_real15, by what made them:

======================  ======
Kind                    Cells
======================  ======
Logic and registers     28,504
Repair, rebuffering     9,532
Repair, slew and load   7,077
Hold buffers            7,191
Taps                    3,146
Clock tree              1,527
Tie cells               339
Port buffers            51
Other repair            70
Reset delay chains      5
======================  ======

Hold repair put 2,000 buffers on 187 endpoints in the first ECO round, on
partition inputs and the output FIFO's entries, and the shift round 3,483
more on 338 endpoints, because the first round's reroute left the FIFO
entries 31 ps short. top_real14, whose first round left no such miss, had
51,536 cells. The count stays over the plan's 54,000; a hold repair that
buffers a shared driver once, rather than each endpoint, is the known way
down and is not built.
