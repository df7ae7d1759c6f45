signoff_top10: the top on top_real28, one setup miss of 0.3 ps
==============================================================

``signoff run signoff/ssu_top.toml -j 11 --record`` ran on top_real28 from
commit ``c03042a``, 2026-12-26 01:17 to 02:07 UTC, in the build folder that
holds part_real18 and signoff_part8's passing run. Sign-off 1.6d.

::

    PASS  equiv        6 of 6 items passed, 51 s
    PASS  crossings    10 of 10 items passed, 122 s
    PASS  bench        16 of 16 items passed, 189 s
    PASS  electrical   13 of 13 items passed, 879 s
    FAIL  slack        44 of 45 items passed, 882 s
            fail setup/func/SS: -0.000288 ns (at least 0), u_part2/xb_req_out_tag[20] to u_crossbar.g_source[2].u_req.hold_data[20]$_DFF_P_/D; 1 of 26807 endpoints miss, by 0.000288 ns in all
    PASS  lvs          7 of 7 items passed, 959 s
    PASS  gatesim      24 of 24 items passed, 977 s
    PASS  power        4 of 4 items passed, 1324 s
    OPEN  ir           0 of 2 items passed, 1675 s
    PASS  mutants      2 of 2 items passed, 2274 s
    PASS  drc          3 of 3 items passed, 2981 s
            note: the deck ran on 612 of the die's 3060 windows; --seed draws others
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF FAIL ssu_top (not signed off): 27 passed; failed: slack; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

DRC passes, with no V0.M1.AUX.3 marker, and levels passes on signoff_part8.
The drop reads 3.72% VDD and 3.62% VSS on the command's one-node model, its
``tool:`` row. Hold is +13.5 ps, power 562.0 mW, mutants 29 of 30 and 18 of
20 with the survivors of the earlier runs (17, 90, 98).

The one miss
------------

The path runs from ``u_part2``'s output ``xb_req_out_tag[20]`` (arrival
396 ps after the partition's clock pin, by its slow view) through four LVT
``BUFx2`` and one SLVT ``BUFx3`` to the crossbar's request register, about
160 um along the spine::

    u_part2/xb_req_out_tag[20] (ssu_part)      0.3960  0.7136
    rebuffer2356/Y (BUFx2_ASAP7_75t_L)         0.0756  0.7893
    load_slew43328/Y (BUFx2_ASAP7_75t_L)       0.0666  0.8558
    rebuffer12495/Y (BUFx2_ASAP7_75t_L)        0.0755  0.9314
    load_slew41552/Y (BUFx2_ASAP7_75t_L)       0.0885  1.0199
    rebuffer12498/Y (BUFx3_ASAP7_75t_SL)       0.0653  1.0852
    -0.0003   slack (VIOLATED)

The second ECO round's own extraction timed the same path at +10.2 ps, so
the two extractions part by 10.5 ps on it; the next worst sign-off paths at
SS read +7.6 and +12.3 ps. The four LVT buffers are swapped to their SLVT
twins at the end of the second round (``flow/top/eco_swaps.tcl``), which
gives top_real29 (``runs/top_real29.rst``).
