signoff_top3: the top's full sign-off run on top_real19
=======================================================

``signoff run signoff/ssu_top.toml -j 3 --record`` on top_real19, from commit
``b8ffa4c`` (the layout that make builds at that commit), 2026-12-23 from
16:49 to 19:57 UTC, after the partition's passing run (signoff_part4) on the
same partition GDS. Sign-off 1.6d.

Report
------

::

    PASS  electrical   13 of 13 items passed
    PASS  drc          3 of 3 items passed, 11051 s
            note: the deck ran on 612 of the die's 3060 windows; --seed draws others
    PASS  levels       1 of 1 items passed
    FAIL  ir           0 of 2 items passed, 2142 s
            fail drop/VDD: 6.527 % (at most 2.2), 45.7 mV at u_part3 (109.728, 352.263)
            fail drop/VSS: 6.3734 % (at most 2.2), 44.6 mV at u_part5 (561.6, 349.947)
    SIGNOFF FAIL ssu_top (not signed off): 28 passed; failed: ir

Every other check passed as in signoff_top2: slack in both modes at every
corner (setup +7.6 ps SS, hold +13.6 ps FF; shift removal +22.4 ps FF),
clocks, SDC, constraints, exceptions, routing, LVS, grid, equivalence,
gate-level runs, bench, coverage and mutants (29 of 30 and 17 of 20, the
same four survivors as signoff_top2).

What changed from signoff_top2
------------------------------

=======================  ==================================  ==================================
Item                     signoff_top2 (top_real18)           signoff_top3 (top_real19)
=======================  ==================================  ==================================
slew, SS                 28 pins over, worst 393.2 ps        0 over, worst 301.2 ps
drc                      2 V0.M1.AUX.3 markers               none in the run's draw
levels                   no run had judged the GDS           passes on signoff_part4
power                    15.03 mW (partitions not counted)   562.9 mW (6 x 91.31 mW partitions)
ir, worst of VDD, VSS    0.90% (partitions at 0)             6.53% VDD, 6.37% VSS
=======================  ==================================  ==================================

The slews and the V0 markers were mended by the top's second ECO round
(``runs/top_real19.rst``). The levels check passed because the top's run
started after the partition's passing run had ended.

The drop
--------

signoff_top2 had started while the partition's own run was still going, so
it counted no power for the partitions, and its 0.90% was the top's cells
alone. Here each partition counts with its own run's 91.31 mW. The analysis
loads each partition instance at one node: ``ir/VDD.voltage.csv`` lists one
node a partition, at the partition's centre and on M1, while the partition's
supply pins are 35 M6 straps a net across its whole width. Each partition's
130 mA thus enters the top's grid at one point, and the drop at the six
centre nodes is 3.5 to 6.5%, while the spine's own cells stay above
0.6934 V (0.95%). The partition draws that current over its straps, which
the top feeds from its M9 straps through about 800 stacks a net and
partition. The item stays open in ``signoff/pending`` as a load model of
the command.

An own solver run that spread each partition's power over tiles laid on
its M6 straps was tried, with the kit's wire resistances and the bump
points of ``signoff/ssu_top.power.toml``; with the top's cells alone it read
137% in the spine's middle, where sign-off reads under 1%, so its set-up is
wrong, no figure of it stands in, and it was not kept.

A second DRC draw (``--seed 2``) on the same layout passed too, on 612 of
3,060 windows, in 6,820 s (so_top19_drc_s2).
