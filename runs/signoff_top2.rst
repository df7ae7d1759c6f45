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
(``signoff run ... --only drc --seed 1``, 612 other windows of 3,060) found
the same two V0 markers and nothing else; a third draw was not run.

Mutant survivors
----------------

Four mutants survive at the top. Three were argued to have no effect at
the ports, and none of them was proved so:

* 19, the busy register's reset in ``partition_control``: ``busy`` only
  feeds the barrier's start condition, and a partition is never busy while
  all six are loaded, because loads are taken only in the reload phase.
* 90, a microprogram staging enable: at two multipliers no ROM word names
  region 16, beat 0 without ``stage_valid``, and ``rom_q`` holds only ROM
  words or 0.
* 109, the CORDIC run flag: ``x`` is read only in the done cycle, before
  the first idle update, and the next start loads it again.

The fourth, 98 (the pair queue's tail kept on a pop), is a real miss: it
needs partition 1's response register to wait four cycles or more while a
second response is queued, which the fabric side of the bench cannot
steer (the longest wait in any run was 3 cycles).
