signoff_part4: SIGNOFF PASS on part_real16
==========================================

``signoff run signoff/ssu_part.toml -j 4 --record`` judged part_real16: the
layout of signoff_part3 with the two cells under the V0 markers moved by a
site in the second ECO round, and the testbench with its new runs. The run
took 110 minutes (patience 3).

::

    PASS  drc          3 of 3 items passed, 5531 s
          note: the deck ran on 88 of the die's 440 windows; --seed draws others
    PASS  gatesim      24 of 24 items passed, 5728 s
    PASS  mutants      2 of 2 items passed, 6157 s
    PASS  goals        1 of 1 items passed, 0 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS ssu_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

A first attempt at this run stopped at the design check, which failed the
bench for binding checks into ``ssu_part`` and for 13 runs against 12. The
bound checks went, and the plain small case runs only with ``scan_mode`` at
1; the run was then started again.

==================================  ==============  ==============
Figure                              signoff_part3   signoff_part4
==================================  ==============  ==============
DRC markers in the sampled windows  1 (V0)          0
Static IR drop (share 0.8%)         0.458%          0.458%
Setup slack, func, SS               +25.1 ps        +25.2 ps
Hold slack, func, FF                +8.9 ps         +8.9 ps
Power at the workload               91.3 mW         91.3 mW
Mutants caught, draw "all"          25 of 30        27 of 30
Mutants caught, draw "control"      20 of 20        20 of 20
Bench runs                          10              12
==================================  ==============  ==============

The same single rule over the whole GDS of part_real16 finds no V0 marker,
where it found two on part_real15.

The three survivors are a port queue count constant (the mutated port waits
one cycle more after a full queue drains, which the interface allows), the
request port's reset stuck at 1 (the top resets its crossbar on the same
edge, so the unit's ports cannot show it; the checks bound into the
partition that caught it broke the design check), and the bypass select's
test mode stuck at 0 (the internal reset starts one edge late in test mode,
which the 16 ns reset covers).
