part_real3 and part_real4: the partition routes
===============================================

These runs take the partition RTL of the engine schedule at 414 cycles a site
through routing, with the clock tree, regions and pin order of part_trial2.
part_real4 repeats part_real3 after the engine's gated register arrays were
written as single registers. Synthesis gave 75,608 and 76,136 cells
(13,277 and 13,308 um2 without the SRAMs), against 125,520 in part_real1.
That is still 1.5 times the plan, so the outline is wider than the planned
175 um.

Floorplan
---------

The outline follows from the cell area in the plan's terms: 13,095 um2 of
macros, 2,497 um2 of escape band, far-edge halo and pin halos, and
24,626 um2 of logic at 62%. That gave a core of 261.4 x 153.9 um. The
regions were shared by registers::

    macros: west   region  12.0 um wide for   408 registers
    macros: middle region 136.7 um wide for 24866 registers
    macros: east   region  12.0 um wide for   204 registers

The wide link channels (``xb_rsp_out``, ``xb_in``, ``xb_wb_out``) now lie on
both sides of ``core_clk``, above the middle region, and the control and scan
pins take the west end of the edge.

In part_real1 the engine was spread over all three regions, and global
routing stopped with 5,814 nets to cross a column over 3,786 tracks. Here the
engine stayed whole in the middle region, and global routing closed with
546 gcell edges over their adjusted capacity, all with free tracks (the
router's lines are in ``tools/log_excerpts.rst``).

Results
-------

=========================  ==============  ==============  ==============
Figure                     part_real1      part_real3      part_real4
=========================  ==============  ==============  ==============
Synthesized cells          125,520         75,608          76,136
Core (um)                  346.0 x 149.6   261.4 x 153.9   261.8 x 153.9
Setup WNS, synthesis       not recorded    21.7 ps         32.8 ps
Setup WNS, placement       -21.9 ps        74.1 ps         66.0 ps
Setup WNS, clock tree      -18.9 ps        37.5 ps         36.9 ps
Insertion, clock tree      up to 369 ps    254 to 286 ps   262 to 302 ps
Skew, clock tree           197 ps          32 ps           40 ps
Global routing             congested       closed          closed
Setup WNS, routed          not reached     27.7 ps         16.9 ps
Hold WNS, routed           not reached     1.6 ps          7.9 ps
Insertion, routed          not reached     238 to 282 ps   236 to 282 ps
Skew, routed               not reached     43 ps           46 ps
Router DRC                 not reached     1               0
Cells, routed              not reached     109,477         110,684
Utilization, routed        not reached     66.0%           65.8%
=========================  ==============  ==============  ==============

The one router violation of part_real3 is an M1 corner spacing at
(43.18, 135.10) um, in the escape band just above bank1, where the nets that
cross the columns run. part_real4 routed clean and passed all ten checks of
``make part-gate``.
The router also reported 247 pins walled in by supply wires, most of them
``ctl_`` pins at the west end of the edge, above bank0. All were routed.

Open points
-----------

- Hold repair after the tree added 17,656 buffers, 17,164 of them on the
  scan inputs of flops. With ideal clocks the chain links from one flop's
  ``QN`` to the next ``SI`` had 27 ps of hold slack at FF on average. Once the
  5% derates apply to the separate branches of neighbouring flops, most fall
  under the 15 ps margin of the clock tree stage. Cell area grew 35% from
  synthesis to routing, against the 15% that the outline allows, so the
  routed utilization was 66%.
- Synthesis missed its 70 ps margin (21.7 ps by the timing of the unplaced
  netlist), although placement met its own.
- The first equivalence run of part_real3 named no reset, and the second
  held ``part_rst_n`` low for two cycles. Both ended with no answer after
  about 1,500 s. The reference holds x where the engine reads past the end
  of an array (eight reads in the operand store, the staple sums, the
  coefficient unit and the lane inputs), and the netlist cannot match every
  value of such an x. With ``golden_x``
  set to ``dont_care`` where the reference has x, part_real4's routed netlist
  was proved equal to the RTL in 37 s.
- The clock tree stage reached 302 ps of insertion by the estimate, over the
  300 ps target, although the routed tree stayed at 282 ps.
- Placement of part_real4 missed its 70 ps margin by 4 ps.
- The final stage, the timing views, shift-mode timing and
  ``signoff run --early`` were not run on these layouts.
