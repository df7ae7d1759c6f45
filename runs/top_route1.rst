top_route1: clock trunk and first routing of the top
=====================================================

This run took ``ssu_top`` through placement, the clock trunk and global
routing with the partition views of the trial partition (182.7 x 151.7 um,
Liberty views at SS, FF and TT with its clock tree paths). The spine was
60.5 um, up from 50.2 um after top_place1 showed that the router counted
2,062 tracks where 2,148 nets had to pass the western partition column. The
die is now 574.6 x 368.3 um.

Clock trunk
-----------

The first clock tree of the stock builder put the partitions on a macro tree
and spread the top's registers from 392 to 726 ps (335 ps of skew). The trunk
is now laid by the flow. The partitions come off the port, the tree builder
balances the top's registers alone from the corner pin, and a buffered trunk
along the middle of the spine taps each partition's clock pin. Delay cells
then even out the taps and delay the register tree until it meets the
partitions' registers::

    clock: taps round 0: u_part5 393.0, u_part4 326.1, u_part3 188.1, u_part2 393.1, u_part1 326.2, u_part0 188.0 ps
    clock: registers round 0: mean 473.6 ps, target 566.5 ps
    clock: ssu_part insertion 176.9 ps from its slow view
    clock: core_clk with partitions:  553.1 to  583.9 ps, skew   30.8 ps

=================================  ============  ===========
Figure (SS, placement parasitics)  Result        Budget
=================================  ============  ===========
Trunk to a partition pin           376 to 386 ps 330 ps
Total to any core register         553 to 584 ps 650 ps
Core skew, partitions included     30.8 ps       120 ps
fabric_clk skew                    8.9 ps
=================================  ============  ===========

The trunk misses its budget by 56 ps on these estimates, which take every
clock wire at the M5 resistance. The trunk's long nets will route higher, so
the figure must be read again after routing. The total stays inside 650 ps
only because the trial partition's tree has 177 ps, against the 300 ps that
the plan gives it.

Timing
------

================  ========  =========  =========
Stage             WNS (ps)  TNS (ps)   Hold (ps)
================  ========  =========  =========
Placement         -108.0    -2,066.0   +12.4
Clock tree        -182.2    -7,564.5   +8.9
================  ========  =========  =========

Every failing path was a partition scan chain in functional mode::

    -182.2 u_part5 scan_out[41]
    -169.9 scan_in[44] u_part5
    -157.1 u_part2 scan_out[17]
     162.6 fab_out_ready u_fabric_port.u_out_gate.u_icg

These chains run up to 450 um unbuffered by any register of the top, and
carry no data while ``scan_en`` is held at 0. The functional SDC now drops
their setup checks with a written reason, keeps their hold checks, and shift
mode still times them.

Routing
-------

Global routing stopped with congestion::

    [WARNING GRT-9012] 4% of the die asks for more than detailed routing can fill, up to 139% near (261.1, 152.8) um.
    [ERROR GRT-0116] Global routing finished with congestion.

Of 10,541 congested gcell edges, nearly all lie in the middle of the spine
from x = 240 to 300 um, where the crossbar's central switch sits. The next
run places with routability-driven spreading at a cell density of 0.35.

Not checked
-----------

No detailed routing, extraction, drop analysis or DRC has run on the top.
The partition views are those of the trial partition, whose engine was a
stand-in, so every figure that involves the partitions is an estimate.
