part_real10 to part_real15: the 3:2 outline
============================================

The partition was rebuilt on an outline derived from the die aspect and the
62% utilization together, with a denser M5 grid over the SRAM columns. Five
runs and three trials led to the layout that goes to sign-off
(part_real15). Figures are in ``runs/runs.csv``.

Outline
-------

The first layouts were 264 x 156 um, which made a die of 827 x 377 um
(2.2:1). The floorplan stage now tries each row count from the tallest macro
column up and keeps the one at which three partitions and two channels
across, two partitions and the spine up come closest to 1.5::

    macros: 13095 um2 of macros and 27237 um2 of logic at 62%
    macros: core 212.976 x 189.540 um, die 215.136 x 191.700 um, 112.3 um of logic width, 46.1 um band, unit aspect 1.498

The macro columns stand on the far edge, and a 46 um band of logic runs
along the spine edge over them. The cell growth factor of the outline was
taken from part_real9 (1.25 from synthesis to routing, against 1.15 before).

Runs
----

part_real10 was the first layout on the new outline. Its clock tree of LVT
and SLVT stages reached 303.8 ps against the partition's 300 ps, because
the farthest sinks now lie 190 um south of the pin. The routed stage left
three router violations, so it wrote no extraction, and the ECO repaired on
global routes, which read the port paths about 10 ps too well::

    eco: no extraction of the routed stage, timing on global routes
    eco: routed setup -2.1 ps, hold 3.9 ps

It ended at -10.3 ps on ``xb_in_link[76]`` into ``u_input.link_q[76]``,
whose register is clocked 50 ps before the tree's mean.

part_real11 took three changes: the layer and wire RC fitted to the routed
extraction (``runs/rc_fit.rst``), a tree of SLVT stages only, and a second
ECO round on the first round's extraction. The tree fell to 221.9 to 260.7 ps
and the routed layout met timing with nothing left to repair, but the fitted
estimate is more pessimistic on short nets, and the placed and clock tree
stages read +58.0 and +27.5 ps against their 70 and 35 ps margins, on the
multiplier lanes (``u_lane.a_q`` into ``u_multiplier.low``).

Three trials on part_real11 tried to reach the stage margins with the flow's
settings alone. None is kept.

============  ==========================================  ========  ==========
Run           Change                                      Placed    Clock tree
============  ==========================================  ========  ==========
part_real11   none                                        +58.0     +27.5
part_trial12  repair effort high                          +58.0     +29.1
part_trial13  area priced at 20% of the period in repair  +69.8     +32.7
part_trial14  area priced at 30% of the period in repair  +44.1     +33.9
============  ==========================================  ========  ==========

part_real15 is part_real11 with the RTL that removed the equivalence
reference's x sources and with synthesis building buffer trees on wide
register nets (the synthesized netlist had met only +27.7 ps against 70 on a
NAND2 into 57 copies of a beat register). Its netlist meets every stage
margin:

===========  =========  ===========  ===========  ============
Stage        Margin     part_real9   part_real11  part_real15
===========  =========  ===========  ===========  ============
Synthesis    70 ps      +27.7        +102.0       +105.1
Placement    70 ps      +79.2 (r8)   +58.0        +71.4
Clock tree   35 ps      (not kept)   +27.5        +47.6
Routed, ECO  0 ps       +5.8         +23.0        +15.4
===========  =========  ===========  ===========  ============

The margins of part_real15 rest on one netlist. The trials show that the
placed slack moves by 10 to 25 ps between netlists of equal function, so the
placement margin holds with about 1 ps to spare.

Result
------

==============================  ============  ============
Figure                          part_real9    part_real15
==============================  ============  ============
Outline                         264.0 x 156.1 215.1 x 191.7
Cells after synthesis           78,525        77,574
Cells after routing             96,677        99,807
Setup WNS, SS, extracted        +5.8 ps       +15.4 ps
Hold WNS                        +7.9 ps       +10.1 ps
Clock insertion                 246.7-282.4   235.2-275.9
Clock skew                      35.7 ps       40.7 ps
SLVT share                      12.7%         23.2%
Utilization (floorplan check)   61%           64.0%
Router violations               0             0
==============================  ============  ============

The partition now holds 99,807 cells after routing, 193 under the ceiling
of the plan. The SLVT clock tree and the fitted estimate each added SLVT
cells, within the 32% cap.
