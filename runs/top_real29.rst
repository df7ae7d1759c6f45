top_real29: top_real28 with four buffers swapped to SLVT
========================================================

top_real28's layout up to the end of its second ECO round, which now ends by
swapping the cells of ``flow/top/eco_swaps.tcl`` to their SLVT twins (commit
``555ef96``), on the path that signoff_top10 timed at -0.3 ps
(``runs/signoff_top10.rst``). make reran the three ECO rounds and the
finishing stage; the first two rounds and the second round's repair, moves
and routing repeated top_real28's figures. The twins keep footprint and
pins, so no wire changed::

    eco: rebuffer2356 swapped from BUFx2_ASAP7_75t_L to BUFx2_ASAP7_75t_SL, slack through it 10.2 ps before and 25.0 ps after
    eco: load_slew43328 swapped from BUFx2_ASAP7_75t_L to BUFx2_ASAP7_75t_SL, slack through it 25.0 ps before and 38.2 ps after
    eco: rebuffer12495 swapped from BUFx2_ASAP7_75t_L to BUFx2_ASAP7_75t_SL, slack through it 38.2 ps before and 53.1 ps after
    eco: load_slew41552 swapped from BUFx2_ASAP7_75t_L to BUFx2_ASAP7_75t_SL, slack through it 53.1 ps before and 69.7 ps after
    eco: 4 cells swapped to SLVT, setup WNS 9.4 ps before and 9.4 ps after

======================  ===========  ===========
Figure                  top_real28   top_real29
======================  ===========  ===========
Cells                   50,740       50,740
Setup, round's own      +9.4 ps      +9.4 ps
Hold                    +13.9 ps     +13.9 ps
SLVT                    29.4%        29.4%
Router violations       0            0
======================  ===========  ===========

The project's checks in ``runs/top_real28.rst`` ran on top_real28; its
netlist differs from top_real29's only in the four buffers' masters.
