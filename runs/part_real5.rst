part_real5 to part_real7: fewer hold buffers, clean routes
==========================================================

These runs repeat part_real4 on the same RTL (76,136 synthesized cells) and
outline, with six changes to the layout flow. Their figures are in
``runs/runs.csv``, and the last of them is part_real7.

Scan chains ordered by clock leaf
---------------------------------

In part_real4, hold repair after the clock tree added 18,166 buffers. In
part_real3, which added as many, 17,164 of them sat on the scan inputs of
flops. The chains were stitched by
place before the tree, so nine links in ten joined flops on different clock
leaves. Across leaves the 5% derates act on each branch, and the hold check of
a link from one ``QN`` to the next ``SI`` fell under the 15 ps margin.

The clock tree stage now walks each chain, through the repeaters that repair
put on it, and stitches it again with the flops of each leaf together. The
first and last flops keep their places, so the paths from and to the scan
ports stay as they were::

    scan: 25149 flops, 21638 links between clock leaves before and 2506 after

SRAM clock branches
-------------------

A buffer beside each SRAM, hung on a tree point, loaded the tree net with the
long wire to the SRAM. Registers below that net came later, and the clock tree
stage reached 316 ps of insertion once repair had added its own delay. Each
SRAM now hangs on the tree by two buffers: a driver beside the tree buffer
whose input it shares, and a buffer beside the SRAM's clock pin.

Padded cells
------------

With fewer hold buffers the detailed router left 17 violations, shorts among
them, in a knot of ``OA332``, ``OA331`` and ``AND5`` cells of the engine at
about (142.7, 100.2) um, and extraction then refused the layout for its 12
shorts (the tools' lines are in ``tools/log_excerpts.rst``). A second and third call of the detailed router left the same 17. Cells with
eight signal pins or more now keep one free site on each side, and the route
closed with no violation in a quarter of the time. Where extraction still
fails, the routing stage times the global routes and says so in its record,
so the gate sees the router's figures.

Delay cells kept for hold
-------------------------

Setup repair took ``HB1xp67`` delay cells as buffers on the long wires from the
``ctl_weight`` pins, at 147 ps a stage, and the routed slack fell to -20.9 ps::

     1   18.5   67.6   23.0  706.7 ^ ctl_weight[13] (in)
     1   13.6  253.2  147.4  854.0 ^ rebuffer5154/Y (HB1xp67_ASAP7_75t_L)
                                     -20.9   slack (VIOLATED)

The delay cells are now barred from all repair but hold repair.

Port buffers and pin pitch
--------------------------

Sign-off found eight switching ports that met logic with no buffer between.
Placement now puts a buffer on every port, except ``scan_mode``, which is
constant in both modes, and ``scan_en``, which gets its buffer tree as
before. That took the routed slack of part_real6 to -4.6 ps, again on a
``ctl_weight`` path: hold repair after the tree had turned the pin's buffer
into an ``HB1xp67``, which then drove the 100 um wire from the west end of the
edge. Each half of the pin edge now holds its pins at ``part_pin_pitch``
(0.144 um) next to ``core_clk``, so every channel lies above the middle
region, and hold repair at global routing keeps the setup margin of that
stage. In part_real7 the ``ctl_`` pins start at x = 72.9 um instead of
1.1 um, and the routed slack is 11.6 ps.

Results
-------

=========================  ==============  ==============  ==============
Figure                     part_real4      part_real6      part_real7
=========================  ==============  ==============  ==============
Hold buffers, clock tree   18,166          3,340           3,393
Setup WNS, placement       66.0 ps         85.1 ps         71.2 ps
Setup WNS, clock tree      36.9 ps         46.3 ps         38.5 ps
Insertion, clock tree      262 to 302 ps   259 to 281 ps   262 to 287 ps
Skew, clock tree           40 ps           23 ps           24 ps
Setup WNS, routed          16.9 ps         1.5 ps          11.6 ps
Hold WNS, routed           7.9 ps          12.0 ps         8.3 ps
Insertion, routed          236 to 282 ps   231 to 273 ps   245 to 281 ps
Skew, routed               46 ps           42 ps           36 ps
Router DRC                 0               0               0
Cells, routed              110,684         92,363          93,650
Cell area, routed          17,897 um2      16,756 um2      16,870 um2
Utilization, routed        65.8%           61.6%           62.0%
=========================  ==============  ==============  ==============

The routed netlists of part_real6 and part_real7 were proved equal to the
RTL (30 s each), and both passed all ten checks of ``make part-gate``.
part_real7 went on to GDS, abstract and the three timing views, with 11.3 ps
of setup and 8.3 ps of hold slack after fill. Its worst paths run from the
engine's program ROM register (``rom_q``) into the lanes. The wiring check of
part_real6 found one ring of M1 on a connected net, which is counted apart
from opens and dead ends. The electrical and hold items of the sign-off run
were not repeated on these layouts.
