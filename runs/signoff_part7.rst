signoff_part7: the partition judged again on the repaired top's RTL
====================================================================

``signoff run signoff/ssu_part.toml -j 8 --record`` ran on part_real17 from
commit ``0d77947``, 2026-12-25 from 17:14 to 19:04 UTC. Sign-off 1.6d. The
layout is the one that signoff_part6 judged: make at that commit rebuilt no
stage (the synthesis step wrote the same netlist), and the GDS, LEF, DEF and
timing views are those of signoff_part6 byte for byte. The run was made
because the partition's bench is the top-level testbench on the top's RTL,
and the halo-request and ``seq_start`` repairs changed five of the top's RTL
files after signoff_part6 (commit ``4f178d0``). No file that this run reads
changed in the later commits up to the top's sign-off run.

::

    PASS  electrical   13 of 13 items passed, 657 s
    PASS  slack        36 of 36 items passed, 662 s
    PASS  rtl          7 of 7 items passed, 1378 s
    PASS  coverage     3 of 3 items passed, 1575 s
    PASS  drc          3 of 3 items passed, 4147 s
            note: the deck ran on 88 of the die's 440 windows; --seed draws others
    PASS  gatesim      24 of 24 items passed, 4550 s
    PASS  mutants      2 of 2 items passed, 4848 s
    PASS  ir           2 of 2 items passed, 6614 s
    SIGNOFF PASS ssu_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

===========================  ==================  ===================
Figure                       signoff_part6       signoff_part7
===========================  ==================  ===================
Setup, SS                    +13.2 ps            +13.2 ps
Hold, FF                     +8.7 ps             +8.7 ps
Static drop, VDD             0.450%              0.450%
Power                        91.25 mW            91.25 mW
Mutants, all / control       27 of 30, 20 of 20  27 of 30, 20 of 20
Bench (top-level testbench)  commit 4f178d0      15 of 15 items,
                                                 commit 0d77947
===========================  ==================  ===================

The survivors are those of the earlier runs: 15 (the port queue's count
constant), 28 (the request port's reset stuck at 1) and 30 (the reset
bypass's test mode stuck at 0). The power changed in its fifth decimal
(91.2507 to 91.2508 mW), from the present bench's workload.
