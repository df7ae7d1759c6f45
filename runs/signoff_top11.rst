signoff_top11: the top gives SIGNOFF OPEN on top_real29, only the drop open
===========================================================================

``signoff run signoff/ssu_top.toml -j 12 --record`` ran on top_real29 from
commit ``25f67c0``, 2026-12-26 02:24 to 03:09 UTC, in the build folder that
holds part_real18 and signoff_part8's passing run. Sign-off 1.6d.

::

    PASS  equiv        6 of 6 items passed, 58 s
    PASS  crossings    10 of 10 items passed, 123 s
    PASS  bench        16 of 16 items passed, 169 s
    PASS  power        4 of 4 items passed, 803 s
    PASS  lvs          7 of 7 items passed, 881 s
    PASS  gatesim      24 of 24 items passed, 917 s
    PASS  electrical   13 of 13 items passed, 995 s
    PASS  slack        45 of 45 items passed, 998 s
    OPEN  ir           0 of 2 items passed, 1474 s
            fail drop/VDD: 3.7211 % (at most 2.2), 26 mV at u_part3 (109.944, 352.263) [open: tool: ...]
            fail drop/VSS: 3.6194 % (at most 2.2), 25.3 mV at u_part2 (562.68, 98.253) [open: tool: ...]
    PASS  mutants      2 of 2 items passed, 1849 s
    PASS  drc          3 of 3 items passed, 2693 s
            note: the deck ran on 612 of the die's 3060 windows; --seed draws others
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF OPEN ssu_top (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

=========================  =================  =================  =================
Figure                     signoff_top9       signoff_top10      signoff_top11
=========================  =================  =================  =================
Layout                     top_real25         top_real28         top_real29
Setup, SS                  +9.0 ps            -0.3 ps (1 end)    +7.6 ps
Hold, FF                   +13.0 ps           +13.5 ps           +13.5 ps
Power                      562.4 mW           562.0 mW           562.0 mW
Wire length                1.547 m            1.453 m            1.453 m
DRC                        6 V0 markers       none               none
Mutants, all / control     29/30, 18/20       29/30, 18/20       29/30, 18/20
Verdict                    FAIL               FAIL               OPEN
=========================  =================  =================  =================

Every check passes but the drop, whose two items stay on the pending list's
``tool:`` row: the command loads each partition's 91.25 mW at one node at
its centre. The project's drop check (``scripts/checks/ir_spread.py``, the
command of ``make check-ir-top``) on top_real29 with this run's and
signoff_part8's power reads the top's share at 1.354% VDD and 1.198% VSS
against 2.2%, and the whole unit at 1.836% and 1.501% against 3%, as on
top_real28 with signoff_top10's power. The surviving mutants are those of the earlier runs: 17
(the partition control's busy reset stuck at 0), 90 (a microprogram staging
enable) and 98 (the pair queue's tail kept on a pop).
