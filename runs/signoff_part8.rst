signoff_part8: the partition with its four cells moved, part_real18
===================================================================

``signoff run signoff/ssu_part.toml -j 8 --record`` ran on part_real18 from
commit ``387d026``, 2026-12-25 23:27 to 2026-12-26 01:16 UTC. Sign-off 1.6d.
part_real18 is part_real17 with the four cells under signoff_top9's
V0.M1.AUX.3 markers moved by a site in the second ECO round
(``runs/part_real18.rst``). Commit ``3687f38`` later changed the shared ECO
script's reading of the router's report; make rebuilt the partition's ECO
rounds with it in a second build folder and wrote the same DEFs, netlist,
LEF and timing views byte for byte, the GDS differing only in its write
date. The GDS judged here is the one that the top's run reads.

::

    PASS  lvs          7 of 7 items passed, 294 s
    PASS  electrical   13 of 13 items passed, 385 s
    PASS  slack        36 of 36 items passed, 391 s
    PASS  bench        15 of 15 items passed, 463 s
    PASS  drc          3 of 3 items passed, 3062 s
            note: the deck ran on 88 of the die's 440 windows; --seed draws others
    PASS  gatesim      24 of 24 items passed, 4109 s
    PASS  mutants      2 of 2 items passed, 4247 s
    PASS  power        3 of 3 items passed, 6416 s
    PASS  ir           2 of 2 items passed, 6522 s
    SIGNOFF PASS ssu_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

===========================  ==================  ===================
Figure                       signoff_part7       signoff_part8
===========================  ==================  ===================
Layout                       part_real17         part_real18
Setup, SS                    +13.2 ps            +13.3 ps
Hold, FF                     +8.7 ps             +8.7 ps
Static drop, VDD             0.450%              0.450%
Power                        91.25 mW            91.25 mW
Mutants, all / control       27 of 30, 20 of 20  27 of 30, 20 of 20
===========================  ==================  ===================

The survivors are those of the earlier runs: 15 (the port queue's count
constant), 28 (the request port's reset stuck at 1) and 30 (the reset
bypass's test mode stuck at 0).

The deck's windows do not cover the die. The flow deck's V0.M1.AUX.3 rule
alone was also run over part_real18's whole GDS (a scratch KLayout run,
not a sign-off, ``runs/top_real28.rst``) and marked nothing; over
part_real17's it marked the four cells that were moved.
