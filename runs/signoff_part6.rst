signoff_part6: the partition with the repaired engine signs off
===============================================================

``signoff run signoff/ssu_part.toml -j 6 --record`` ran on part_real17 with
the scan-enable slew repair (commit ``4f178d0``), from 11:56 to 14:13 UTC,
beside the top's layout runs::

    PASS  electrical   13 of 13 items passed, 1862 s
    PASS  slack        36 of 36 items passed, 1866 s
    PASS  drc          3 of 3 items passed, 6141 s
    PASS  gatesim      24 of 24 items passed, 7157 s
    PASS  mutants      2 of 2 items passed, 7330 s
    PASS  ir           2 of 2 items passed, 7620 s
    SIGNOFF PASS ssu_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

===========================  ==================  ===================
Figure                       part_real16         part_real17
                             (release_1_0)       (signoff_part6)
===========================  ==================  ===================
Setup, SS                    +25.2 ps            +13.2 ps
Hold                         +8.9 ps             +8.7 ps
Worst slew                                       282.8 ps
Static drop, VDD / VSS       0.458%              0.450% / 0.430%
Power                        91.31 mW            91.25 mW
Mutants, all / control       27 of 30, 20 of 20  27 of 30, 20 of 20
DRC                          none, 88 windows    none, 88 windows
===========================  ==================  ===================

The worst setup path runs from ``xb_in_link[43]`` into
``u_input.link_q[43]``, as in the flow's routed record. The three
survivors are those of the earlier runs: 15 (the port queue's count
constant), 28 (the request port's reset stuck at 1) and 30 (the reset
bypass's test mode stuck at 0).

The run's bench was the top-level testbench of commit ``4f178d0``. The
later commits that repair the top's halo-request header and ``seq_start``
add three tests to its runs (``constant``, ``late_start`` and unused fields
in ``span``) and change no file of the partition. The top's levels check
needs this run on the GDS that the top reads. The top's build of this round
holds a copy of the GDS that this run judged, byte for byte.
