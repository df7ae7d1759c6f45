signoff_part3: the partition on the 3:2 outline
===============================================

``signoff run signoff/ssu_part.toml -j 4`` judged part_real15, the first
partition on the 215.1 x 191.7 um outline, with the M5 straps at 2.7 um, the
fitted RC, the kept reset bypass cells and the RTL without x sources. The
run took 98 minutes (patience 3).

::

    PASS  ir           2 of 2 items passed, 5159 s
    FAIL  drc          3 of 4 items passed, 5428 s
          fail rule/V0.M1.AUX.3: 1 of 'V0 must exactly be the same width as M1 along the direction
          perpendicular to the M1 length' at (192.32, 167.26) in ssu_part; stock blocks have none
    FAIL  mutants      1 of 2 items passed, 5886 s
          fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)
    FAIL  record       14 of 16 items passed, 0 s
    SIGNOFF FAIL ssu_part (not signed off): 26 passed; failed: mutants, drc, record

Every other check passed, among them setup and hold in both modes at all
three corners, the gate-level runs, equivalence with the reference's x held
strict, coverage, LVS, power and the outline goal.

==================================  ==============  ==============
Figure                              signoff_part2   signoff_part3
==================================  ==============  ==============
Die                                 266.98 x 156.06 215.14 x 191.70
Die area (goal at most 42,000 um2)  41,664          41,242
Static IR drop (share 0.8%)         1.04%           0.458%
Setup slack, func, SS               +8.3 ps         +25.1 ps
Hold slack, func, FF                (not kept)      +8.9 ps
Power at the workload               89.9 mW         91.3 mW
Cells after synthesis               78,525          77,574
Mutants caught                      26 of 30        25 of 30
==================================  ==============  ==============

The IR drop fell to 0.458%, under the 0.64% that the grid was sized for,
with the M5 straps twice as dense over the SRAMs.

Diagnosis
---------

The V0 marker lies on ``_118422_``, an OAI21x1 placed MX at (192.078,
167.13) um. The router reaches one of its M1 pins with a via 3 nm to the
right of the pin, and the M1 patch that joins them leaves the cell's V0 with
no M1 edge flush on either side. The deck ran on 88 of the 440 windows; the
same rule over the whole GDS found one more, on ``_118340_``, an OR2x2 at
(30.834, 181.98) um. The second ECO round now moves both cells by a site,
holds them there while it legalizes, and routes their nets again
(``flow/part/eco_moves.tcl``).

The four surviving mutants are those of the earlier runs (a locator constant
bit, an extent sum bit, a port queue count constant and the request port's
reset); the sharper bench runs for them had not landed. The record check
failed because the run did not write the new figures (``--record``).
