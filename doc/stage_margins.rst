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

Release run
-----------

Setup WNS in ps at SS, from the release run (``runs/release_1_0.rst``), on
part_real16 and top_real19 as ``make`` builds them.

==========  ======  ============  ===========
Stage       Margin  ``ssu_part``  ``ssu_top``
==========  ======  ============  ===========
Synthesis   70      +105.1        +115.9
Placement   70      +71.4         +51.4
Clock tree  35      +47.6         -38.6
Routing     0       +31.4         -16.2
Routed ECO  0       +15.6         +5.2
==========  ======  ============  ===========

The partition meets every margin. The top misses three:

- Placement: the crossbar's source registers reach all 256 bits of
  ``u_decoder.packet`` through the decoder's ``in_ready`` in one cycle,
  across the spine (ten logic levels and four repeaters).
- Clock tree: ``fab_out_ready`` reaches the enable of the fabric port's
  output clock gate, whose clock pin sits 160 ps up the tree of the 256
  registers it gates.
- Routing: the crossbar's arbitration paths are launched 77 ps after their
  capture, because the branches behind clock gates come out later once
  routed than the placement estimate said, and the ungated ones sooner.

The trials on the three misses are in ``runs/top_trial20.rst``. Gating the
output register in slices clears the clock tree miss's path, and useful skew
in the tree cuts the routed TNS from -359.9 to -18.1 ps. An input register
for the decoder's links takes the switch's arbitration off the placement
path, but the decoder's own load enable then limits placement at +36.9 ps.
None of them is in the flow yet. The item is open in
``signoff/pending`` (``stage_margins``).
