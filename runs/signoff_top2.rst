signoff_top2: the top on the 3:2 die
====================================

``signoff run signoff/ssu_top.toml -j 3 --record`` judged top_real18 on the
views of part_real16. It ran beside the partition's passing run and took
about 150 minutes.

::

    OPEN  electrical   7 of 13 items passed, 1178 s
    PASS  ir           2 of 2 items passed, 1456 s
    PASS  mutants      2 of 2 items passed, 6366 s
    FAIL  drc          3 of 4 items passed, 9076 s
          fail rule/V0.M1.AUX.3: 2 of 'V0 must exactly be the same width as M1 along the direction
          perpendicular to the M1 length' at (435.27, 236.38) in ssu_top, (355.78, 210.46) in ssu_top
    FAIL  levels       0 of 1 items passed, 0 s
          fail ssu_part: no run of its own has judged this GDS
    SIGNOFF FAIL ssu_top (not signed off): 26 passed; failed: drc, levels; open: electrical

Setup and hold pass in both modes at every corner, the shift-mode hold and
removal of the reset pins among them, and so do the port buffers, the
crossings, the gate-level runs, equivalence, LVS, power and the die goal.

==================================  ==============  ==============
Figure                              signoff_top1    signoff_top2
==================================  ==============  ==============
Die                                 827.3 x 376.9   671.8 x 448.2
Die area (goal at most 315,000)     311,818 um2     301,083 um2
Static IR drop (share 2.2%)         2.38%           0.90%
Setup slack, SS                     +4.8 ps (flow)  +7.2 ps
Hold slack                          +12.9 ps (flow) +13.6 ps
Shift hold and removal, SS          -149.4, -230.8  met
Ports without a buffer              4               0
M7.W.2 markers                      1,440           0
V0.M1.AUX.3 markers                 1               2
Mutants, draw "all" / "control"     28/30, 17/20    29/30, 17/20
==================================  ==============  ==============

The two V0 markers lie on cells of the top's spine (y = 210 and 236 um),
where, as in the partition, a router via stands off a cell's M1 pin. The
second ECO round moves such cells only at the partition; the top's cells
were not moved in this pass. The levels check failed because the
partition's passing run ended during this one. The 28 slew pins stay open
with their cause in ``signoff/pending``. A second draw of the deck's windows
(``--seed 1``) on top_real18 was started and had not finished.
