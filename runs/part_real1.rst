part_real1: first full partition
================================

This was the first run of the complete partition RTL (``MULTIPLIERS`` = 4)
through synthesis, floorplan, placement and clock tree. Routing failed in
global routing with congestion.

Size
----

Synthesis gave 125,520 cells, 30,494 of them registers, and 33,635 um2 with
the SRAMs, against the plan's 50,000 cells and the sign-off ceiling of
100,000 (the synthesis log lines are in ``tools/log_excerpts.rst``).
The registers are spread as follows (instances named by their first two
levels; combinational cells carry no module name in the flat netlist).

=========================  =========
Block                      Registers
=========================  =========
u_engine (own)             10,048
u_engine.u_store           9,216
u_engine.g_unit[0..1]      2 x 1,418
u_engine.u_sums            1,340
u_engine.g_lane[0..3]      4 x 860
u_banks                    812
u_writeback                647
u_service                  619
u_fetch                    597
other partition logic      938
=========================  =========

At 62% utilization the floorplan derived a core of 346.0 x 149.6 um, twice
the planned 175 um width, so the top's floorplan cannot hold six partitions
as planned. This must be settled in the RTL (the operand store alone is 9,216
flip-flops) before the outline is frozen.

Placement
---------

The placed design held 150,886 cells (24,804 um2, utilization 64.2%, SLVT
22.6%). Setup at SS was -21.9 ps (TNS -57.6 ps, three endpoints), inside the
-34 ps target but short of the 70 ps stage margin. The worst path runs 21
cells deep from the lane's special-case flag into the staple sum adder::

    Startpoint: u_engine.g_lane[3].u_lane.special_kind[0]$_DFF_P_
    Endpoint:   u_engine.u_sums.pending_im[14]$_DFF_P_
     56.2   56.2 v .../special_kind[0]$_DFF_P_/QN (SDFHx4_ASAP7_75t_L)
     ...    OR2, OAI21, OAI22, AO21, INV, OR3, OR2, OR2 (select decode)
     ...    OA222, OA211, AO21, OAI21, OAI21, AO221 (operand select)
     ...    AOI21, NOR2, OAI21, AOI21, XNOR2 (carry and sum)
     21.1  667.4 v .../pending_im[14]$_DFF_P_/D
    -21.9   slack (VIOLATED)

The next paths (10 to 17 ps of slack) are in the lanes' multipliers
(``b_q`` to ``u_multiplier.high``), the coefficient units' multipliers
(``operand_b`` to ``u_multiplier.part``) and the CORDIC (``y`` to ``x``).
The floorplan check passed every rule on this layout.

Clock tree
----------

After the tree, setup at SS was -18.9 ps (TNS -1,801 ps), and hold at SS and
FF was +3.0 ps. The insertion delay reached 369 ps against the 300 ps target,
and the skew 197 ps against 120 ps, because the tree spans the 346 um core.
The worst paths were in ``u_engine.g_unit[0].u_unit.u_multiplier`` and from
``u_engine.rom_q`` into the lanes.

Routing
-------

Global routing stopped with congestion. The router found 42% of the die
over capacity, up to 563% near (215.5, 98.0) um, and 5,814 nets that must
cross the edge of the region from x = 132.8 to 222.9 um, over which it
counted 3,786 tracks (its messages are in ``tools/log_excerpts.rst``).

The five SRAM columns stand 126 to 141 um tall in a core 150 um tall, so
each is a wall that only M6 crosses over the SRAMs, plus the band under the
spine edge. The placer spread the engine over all three logic regions, and
its nets could not cross the buffer column west of x = 215 um.

================================  =============  ===========  ===============  ==============
Attempt                           Place WNS (ps) CTS WNS (ps) Die over 115%    Worst gcell
================================  =============  ===========  ===============  ==============
Equal regions                     -21.9          -18.9        42%              563%
Routability-driven, 4 um escape   -19.4          -51.8        46%              667%
Middle region 60% of the width    +16.5          -13.3        47%              269%
================================  =============  ===========  ===============  ==============

Routability-driven placement and a wider escape region made it worse and
were taken back. Giving the middle region 60% of the logic width
(``part_region_shares``) kept the engine together: placed slack rose to
+16.5 ps and the worst gcell fell from 563% to 269%, but 4,634 nets still
had to cross the region from x = 99.8 to 248.5 um over 3,830 tracks, and
47% of the die stayed over capacity. The clock tree of that run had 354 ps
of insertion and 192 ps of skew.

Conclusion
----------

The partition does not route on M2 to M6 at 62% utilization with this RTL.
Neither placement setting nor region sizes close a demand that is several
times the capacity over half the die. The next step is in the RTL and the
plan: fewer cells and narrower buses in the engine (the operand store and
the register banks of ``u_engine``), or ``MULTIPLIERS`` = 2, and then a new
outline for the top. Shift-mode timing, hold after routing and the views
of the real partition were not reached.
