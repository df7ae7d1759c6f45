top_real21: M8 over the partitions and the placer's layers
==========================================================

The release layout (top_real19) missed the top's share of the static drop
by the project's own check: 2.603% on VDD against 2.2%, at the M6 landings
beside the SRAM column on the west edge of ``u_part2`` and ``u_part5``. Its
placement and clock tree stages also missed their margins. top_real21
changes the top's grid and one step of its placement set-up. Its stages up to routing ran by make in a second work tree holding the same files, and were copied into the build folder, where make ran the ECO and final stages. The RTL, the
synthesis netlist and the partition (part_real16) are unchanged.

Drop over the partitions
------------------------

The M9 straps of each net are 8.75 um apart, and a 16 um bump pad covers two
of them. Over the partitions the top had no M8, because the spine's M8
straps run horizontally over the partitions' M6 straps and would take the
stacks' landings. So half of each net's M9 straps over a partition lay under
no pad of that net and were fed only through the partition's M6. At the
west edge of the east partitions the nearest fed VDD strap is 17.5 um from
the SRAM column, which is where the check read its worst point:

::

    ir_spread: VDD top's share: 18.223 mV, 2.603% (limit 2.2%) over, at M6 (456.192, 352.263) in u_part5

The partition's M6 straps come in VSS-VDD pairs every 5.4 um with 4.7 um
gaps between them. ``flow/top/pdn.tcl`` now lays a 1.6 um M8 strap in each
gap, one net a gap, through a grid of its own for each orientation of the
partition (the gap centres lie 4.485 um above the outline's lower edge in
R0 and 3.615 um in MX), and joins M8 to M9 with the spine's cut pitch. A
first draft offset the straps by half a width: that put each 0.76 um from
the stacks' M8 pads, and the grid builder dropped every stack of one net in
each row (the connectivity check stopped the floorplan). Centred in the
gaps the straps keep 1.56 um from the pads and every stack stays.

With the release run's power files on top_real19's cells and the new
grid's special nets, before any layout was built, the check read:

::

    ir_spread: VDD top's share: 9.769 mV, 1.396% (limit 2.2%) ok, at M6 (9.942, 330.663) in u_part3
    ir_spread: VDD whole unit: 12.854 mV, 1.836% (limit 3.0%) ok, at M4 (3.732, 333.384) in u_part3
    ir_spread: VSS top's share: 8.911 mV, 1.273% (limit 2.2%) ok, at M6 (460.567, 117.153) in u_part2
    ir_spread: VSS whole unit: 11.103 mV, 1.586% (limit 3.0%) ok, at M4 (455.412, 114.432) in u_part2

Placement and the power straps
------------------------------

The first layout with the new grid, top_real20, was built from the same
netlist by make and placed differently from top_real19: +31.7 ps after
placement against +51.4 ps, and -4.9 ps setup and -5.6 ps hold after the
routed ECO. The grid had changed nothing below M8. The placer's routability
mode, though, estimates congestion with the router's default layers, which
take in M8 and M9, and the new straps there changed that estimate. The top
routes signals only up to M7. ``flow/top/place.tcl`` now sets the router's
signal and clock layers and its layer adjustment before global placement,
so that the estimate counts only the layers that the router will use.

Results
-------

Setup and hold WNS in ps at SS, from each stage's record.

==================  ==============  ==============  ==============
Stage               top_real19      top_real20      top_real21
==================  ==============  ==============  ==============
Synthesis           +115.9          +115.9          +115.9
Placement           +51.4           +31.7           +66.3
Clock tree          -38.6           -31.2           +14.6
Routing             -16.2           -17.4           +16.7
Routed ECO, setup   +5.2            -4.9            +19.2
Routed ECO, hold    +13.7           -5.6            +10.5
Cells               53,440          52,904          49,875
==================  ==============  ==============  ==============

top_real21 meets the routing margin (0 ps) and ends its ECO with +19.2 ps
of setup, where top_real19 ended with +5.2 ps. Placement and the clock tree
still miss their margins of 70 and 35 ps. The paths under them:

* Placement, +66.3 ps: ``u_crossbar.g_source[2].u_rsp.hold_valid`` through
  the switch's arbitration and the decoder's ``in_ready`` into the load
  enable of ``u_decoder.packet[250]``, and +69.7 ps into the slots of
  ``u_crossbar.g_target[5]``.
* Clock tree, +14.6 ps: ``seq_start`` into ``u_sequencer.start_request``,
  then ``seq_status[1]`` (+26.3 ps), and the crossbar's far-ready rings into
  ``u_part5`` and ``u_part2`` (+28.0 and +28.6 ps, a slot's read pointer
  driving a weak OAI21 through three buffers to the partition pin).

The ``seq_start`` path is priced by the placement estimate. Its port wire
runs 197 um from the south pin over ``u_part1`` to its buffer at the spine's
edge, where M7 is the only signal layer above the partition. Estimated with
the signal wire values it has 43.8 fF and the buffer takes 162.6 ps, for
+10.3 ps on top_real21's clock tree database. The same net estimated with
the fitted M7 values alone (28.7 fF) gives +100.7 ps, and the routed,
extracted flat timing of top_real21 gives +93.0 ps. This was measured in a
session of its own on the saved database, and nothing of it is in the flow.

Checks on top_real21
--------------------

=====================================  ==========================================================  =======
Check                                  Result                                                      Verdict
=====================================  ==========================================================  =======
Floorplan, top                         die 671.76 x 448.2 um (1.499), channels 10.8 um, SLVT 27.6%  PASS
Clock insertion, unit                  515.3 to 592.7 ps, skew 77.4 ps                              PASS
Flat timing, unit                      func +19.4 ps setup, +10.1 ps hold (FF); shift +140.5 ps     PASS
RC correlation, top                    capacitance -3.10%, slack 110.6 ps apart                     FAIL
Stage margins, top                     +115.9, +66.3, +14.6, +16.7, +19.2 ps                        FAIL
=====================================  ==========================================================  =======

The unit's scan shift on top_real21's netlists passed (``scan: PASS ssu_top,
56 chains``).

Sign-off run
------------

signoff_top4 ran ``signoff run`` on top_real21 and was stopped after 75
minutes, once its slew check had failed, so that the next layout's run could
have the machine. Until then 23 checks had passed, among them LVS, gate-level
simulation, equivalence, routing, slack at every corner and the power. The
drop analysis, with each partition still loaded at one node, read:

::

    OPEN  ir           0 of 2 items passed, 3157 s
            fail drop/VDD: 3.7511 % (at most 2.2), 26.3 mV at u_part3 (109.728, 352.263)
            fail drop/VSS: 3.6561 % (at most 2.2), 25.6 mV at u_part2 (561.6, 98.253)

against 6.527% and 6.373% on the release layout. The slew check failed on
two input pins (``runs/top_real22.rst``). DRC, mutants and the record were
not reached.

The RC correlation is worse than on top_real19 (75.4 ps). Its worst paths
start at ``u_part2``'s response outputs and end at
``u_crossbar.g_source[2].u_rsp.hold_data``. On ``hold_data[0]`` the
estimate gives the last wire 20.7 fF and 25.3 ps, the extraction 27.5 fF and
63.7 ps with a slew of 218.9 ps at the D pin, so the routed wire is longer
and more resistive than any per-micron value predicts there.

The second ECO round's cell moves (``flow/top/eco_moves.tcl``) name two
cells that top_real18's V0 markers lay in. The instances exist in this
netlist too and were moved and legalized, but they were placed afresh, so
the moves no longer answer a marker. The sign-off deck decides whether any
V0 marker is left.

A trial of the RTL from top_trial20h and top_trial20d (the decoder's two-packet
input buffer and the fabric port's output gate in slices), on this flow
from synthesis (top_trial21), placed at +54.5 ps, on the decoder's new read
pointer into its count (the pointer selects all 256 packet bits), and gave
+4.9 ps at the clock tree. It was stopped there and is not in the flow.
