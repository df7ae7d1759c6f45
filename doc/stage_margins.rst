Stage margin record
===================

Each stage of the flow must leave setup slack for the stages after it. The
margins, held in ``flow/settings.tcl``, are 70 ps after synthesis and
placement, 35 ps after the clock tree, and 0 ps after routing, timed on the
extraction. Every stage writes its figures to ``<stage>.json`` in the level's
build folder, and ``make check-margins`` collects them into
``build/checks/margins.txt``. Synthesis writes no record of its own, so its
netlist is judged as the floorplan stage times it, before any placement or
repair.

Present layouts
---------------

Setup WNS in ps at SS, on part_real16, from the release run
(``runs/release_1_0.rst``), and on top_real22 (``runs/top_real21.rst``,
``runs/top_real22.rst``), as ``make`` builds them.

==========  ======  ============  ===========
Stage       Margin  ``ssu_part``  ``ssu_top``
==========  ======  ============  ===========
Synthesis   70      +105.1        +115.9
Placement   70      +71.4         +66.3
Clock tree  35      +47.6         +14.6
Routing     0       +31.4         +16.7
Routed ECO  0       +15.6         +19.0
==========  ======  ============  ===========

The partition meets every margin. The top meets routing and the ECO, and
misses two:

- Placement: the crossbar's source registers reach the load enable of
  ``u_decoder.packet`` through the switch's arbitration and the decoder's
  ``in_ready`` in one cycle, across the spine (+66.3 ps), and the slots of
  ``u_crossbar.g_target[5]`` (+69.7 ps).
- Clock tree: ``seq_start`` into ``u_sequencer.start_request`` (+14.6 ps)
  and the other sequencer ports, whose 197 um wires over ``u_part1`` the
  placement estimate prices at about three times their routed delay
  (``seq_start`` has +93.0 ps routed and extracted), then the crossbar's
  far-ready rings into the partition pins of ``u_part5`` and ``u_part2``
  (+28.0 ps).

On top_real19, the release layout, the top missed three margins (placement
+51.4, clock tree -38.6 and routing -16.2 ps). The placer then counted M8 and
M9 as free signal layers in its congestion estimate. With the router's
layers set before placement (top_real21), the same netlist places and routes
as in the table.

Trials
------

The trials on the top's misses are in ``runs/top_trial20.rst`` and
``runs/top_real22.rst``. Gating the fabric port's output register in slices
clears the release layout's clock tree path, and useful skew in the tree
cut its routed TNS from -359.9 to -18.1 ps. A two-packet input buffer in the
decoder takes the switch's arbitration off the placement path, but on the
present flow its read pointer, which selects all 256 packet bits, placed at
+54.5 ps (top_trial21). Estimating the port wires over ``u_part1`` with the
fitted M7 values, and letting the clock tree's repair close every end within
reach, met every margin (+71.9, +50.2, +25.5 and +6.3 ps, top_trial22), but
that layout's clock reached 657.9 ps through the hierarchy with 135.2 ps of
skew, over the plan's 650 and 120 ps. None of them is in the flow. The item
is open in ``signoff/pending`` (``stage_margins``).
