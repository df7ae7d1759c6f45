Stage margin record
===================

Each stage of the flow must leave setup slack for the stages after it. The
margins, held in ``flow/settings.tcl``, are 70 ps after synthesis and
placement, 35 ps after the clock tree, and 0 ps after routing, timed on the
extraction. Every stage writes its figures to ``<stage>.json`` in the level's
build folder, together with the margin it was judged against, and ``make
check-margins`` collects them into ``build/checks/margins.txt``. The check
fails a record whose margin differs from the settings. The floorplan session
times the synthesized netlist before it places anything and writes that
record as ``synth.json``.

Present layouts
---------------

Setup WNS in ps at SS, on part_real17 and top_real24 as ``make`` builds
them (``runs/part_real17.rst``, ``runs/top_real24.rst``). The top's synthesis
figure comes from ``synth.json``, before the scan flops are swapped in.

==========  ======  ============  ===========
Stage       Margin  ``ssu_part``  ``ssu_top``
==========  ======  ============  ===========
Synthesis   70      +102.4        +126.9
Placement   70      +62.1         +73.9
Clock tree  35      +27.8         +32.5
Routing     0       +8.3          -17.6
Routed ECO  0       +8.3          +2.1
==========  ======  ============  ===========

Four records miss their margin, and they are listed in ``signoff/pending``.
The partition's placement and clock tree misses come from the input
register's clock gate, whose enable comes straight from ``xb_in_valid``: the
gate clocks 212 flip-flops through an 86 ps subtree, so the tree hangs it
about 140 ps before the register mean that the port budget counts from. The
top's clock tree miss is the crossbar's response path into the far-ready
slots of partition 2, launched 80 ps after its capture clock. The top's
routing record is timed on global routes, because its route stage ended at
the router's iteration bound with 15 violations, which extraction refuses;
the routed ECO then routes clean. Every record carries the margin of its
stage. Until top_real24 the top's placement and clock tree stages wrote
their records with a margin of 0 ps, and the top had no synthesis record.

The release layouts (part_real16 and top_real23) met every margin:
+105.1, +71.4, +47.6, +31.4 and +15.6 ps at the partition, +115.9, +72.7,
+42.2, +37.8 and +42.1 ps at the top.

How the top came to meet them
-----------------------------

On top_real19, the release layout, the top missed three margins (placement
+51.4, clock tree -38.6 and routing -16.2 ps). The placer then counted M8 and
M9 as free signal layers in its congestion estimate; with the router's
layers set before placement (top_real21, top_real22) the top placed at +66.3
and built its tree at +14.6 ps. The clock tree path was ``seq_start`` into
``u_sequencer.start_request``, whose 197 um wire over ``u_part1`` the
placement estimate priced at about three times its routed delay (+93.0 ps
routed and extracted).

The trials are in ``runs/top_trial20.rst``, ``runs/top_real22.rst`` and
``runs/top_real23.rst``. Gating the fabric port's output register in slices
cleared the release layout's clock tree path, and useful skew in the tree cut
its routed TNS from -359.9 to -18.1 ps. A two-packet input buffer in the
decoder takes the switch's arbitration off the placement path, but its read
pointer, which selects all 256 packet bits, placed at +54.5 ps (top_trial21).
Estimating the port wires over ``u_part1`` with the fitted M7 values, and
letting the clock tree's repair close every end within reach, met every
margin (top_trial22), but its clock reached 657.9 ps through the hierarchy
with 135.2 ps of skew, over the plan's 650 and 120 ps, on one fabric port
FIFO entry whose single clock gate served registers across 380 um of the
spine.

top_real23 keeps the M7 estimate and the repair setting, applies the setting
at placement too, prices the port wires again before the tree stage's hold
repair, and splits every clock gate whose registers stretch more than 100 um
along the spine into one copy a stretch (``flow/top/gate_split.tcl``). Its
clock reaches 514.7 to 582.1 ps with 67.4 ps of skew, and every margin is
met.
