signoff_top9: the top's full sign-off run on top_real25
=======================================================

``signoff run signoff/ssu_top.toml -j 12 --record`` on top_real25, from
commit ``db1c6aa`` (the layout that make builds there), 2026-12-25 from
19:19 to 20:35 UTC, after signoff_part7 on the same partition GDS. Sign-off
1.6d. A first start at commit ``bae2ac7`` was stopped after twelve minutes,
when its structure check failed on the five neighbour inputs
(``fab_in_data[231:227]``), which the halo-request repair left unread; the
configuration now lists them.

::

    PASS  structure    7 of 7 items passed, 39 s
    PASS  equiv        6 of 6 items passed, 71 s
    PASS  crossings    10 of 10 items passed, 144 s
    PASS  bench        16 of 16 items passed, 218 s
    PASS  electrical   13 of 13 items passed, 1003 s
    PASS  slack        45 of 45 items passed, 1008 s
    PASS  lvs          7 of 7 items passed, 1115 s
    PASS  gatesim      24 of 24 items passed, 1156 s
    OPEN  ir           0 of 2 items passed, 1471 s
            fail drop/VDD: 3.7209 % (at most 2.2), 26 mV at u_part3 (109.944, 352.263) [open: tool: ...]
            fail drop/VSS: 3.6191 % (at most 2.2), 25.3 mV at u_part2 (562.68, 98.253) [open: tool: ...]
    PASS  clocks       16 of 16 items passed, 2093 s
    PASS  mutants      2 of 2 items passed, 2126 s
    PASS  routing      6 of 6 items passed, 2488 s
    FAIL  drc          3 of 4 items passed, 3312 s
            fail rule/V0.M1.AUX.3: 6 of 'V0 must exactly be the same width as M1 along the direction perpendicular to the M1 length' at (301.69, 268.25) in ssu_top, (306.04, 268.25) in ssu_top, (190.27, 266.89) in ssu_top and 3 more; stock blocks have none
            note: the deck ran on 612 of the die's 3060 windows; --seed draws others
    FAIL  levels       1 of 2 items passed, 0 s
            fail pending/ssu_part: nothing fails under the pending row ssu_top:levels:ssu_part: remove the row
    SIGNOFF FAIL ssu_top (not signed off): 26 passed; failed: drc, levels; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

Every other check passed (lock, size, design, placement, rtl, grid,
coverage, macros, parasitics, corners, power, constrained, exceptions, sdc,
goals).

Figures: setup +9.0 ps at SS and hold +13.0 ps at FF, slew within its
limit on every pin, power 562.4 mW (547.5 mW of it in the six partitions),
clock latency 524.6 ps with 56.5 ps of skew among the top's registers,
mutants 29 of 30 and 18 of 20 in the control draw (survivors 17, 90 and 98,
as in top_function).

The levels check passed on the partition (signoff_part7 on the same GDS and
RTL); it failed only on its pending row, which the run had read before the
row was taken out of the run's tree. The row is gone from the list.

The six DRC markers lie inside partitions: at partition coordinates
(73.16, 177.80) and (77.52, 177.80) in u_part4, and (188.11, 179.15) and
(190.67, 180.50) in both u_part0 and u_part3 (mirrored), on the cells
``_109728_``, ``_119231_``, ``_109126_`` and ``_108475_`` of part_real17.
They are the router's V0 patches beside M1 pins that top_real18 and
part_real15 showed before. The partition's own runs draw 88 of its 440
windows and had not drawn these. The partition's second ECO round now moves
these four cells by one site (``flow/part/eco_moves.tcl``).
