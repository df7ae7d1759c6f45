drc_seeds: two more DRC draws on each level
===========================================

The sign-off deck runs on a sample of the die's windows: on the partition
88 of 440. The release run (``runs/release_1_0.rst``) judged part_real16 on
the default draw. Two more draws ran on the same layout, each as
``signoff run signoff/ssu_part.toml --only drc --seed N -j 3`` with a folder
of its own, side by side, from 14:53 UTC:

::

    --seed 1
    PASS  drc          3 of 3 items passed, 2195 s
            note: the deck ran on 88 of the die's 440 windows; --seed draws others
            note: 84361 markers lie in 15 rules that stock blocks break too, and are not judged
    --seed 2
    PASS  drc          3 of 3 items passed, 2256 s
            note: the deck ran on 88 of the die's 440 windows; --seed draws others
            note: 87551 markers lie in 15 rules that stock blocks break too, and are not judged

Both verdicts are SIGNOFF PARTIAL, as for any ``--only`` run; the DRC check
itself passed with no marker in a judged rule. With the default draw the
partition has three clean draws of 88 windows; the draws may overlap, so
they cover at most 264 of the 440 windows.

The top
-------

The top's deck runs on 612 of the die's 3,060 windows. signoff_top8 judged
top_real23, with the second ECO round's cell move, on the default draw. The
layout was then rebuilt by ``make top-final`` in an empty build folder on
another machine, on 2026-12-24 from commit ``ea72106``: every stage record
gave top_real23's figures (placement +72.7 ps, clock tree +42.2, routing
+37.8, ECO +42.1, hold +9.9 ps, 47,438 cells). Two more draws ran on that
layout, each as ``signoff run signoff/ssu_top.toml --only drc --seed N -j 7``
with a folder of its own, side by side from 20:30 UTC, while the machine
also ran the test command from an empty build and a power run:

::

    --seed 1
    PASS  drc          3 of 3 items passed, 7995 s
            note: the deck ran on 612 of the die's 3060 windows; --seed draws others
            note: 499900 markers lie in 19 rules that stock blocks break too, and are not judged
    --seed 2
    PASS  drc          3 of 3 items passed, 7897 s
            note: the deck ran on 612 of the die's 3060 windows; --seed draws others
            note: 485868 markers lie in 19 rules that stock blocks break too, and are not judged

Both DRC checks passed with no marker in a judged rule, and the GDS held
every wire, via, pin and cell of the database. With the default draw the
top has three clean draws of 612 windows, at most 1,836 of the 3,060
windows since the draws may overlap; the windows that no draw took are
unchecked.

part_real18 and top_real29
--------------------------

On 2026-12-26, after signoff_part8 and signoff_top11 had judged the default
draws, ``signoff run signoff/ssu_part.toml --only drc --seed N -j 6`` (N = 3
and 4) and ``signoff run signoff/ssu_top.toml --only drc --seed 3 -j 7`` ran
on the same layouts, each with a folder of its own::

    ssu_part --seed 3
    PASS  drc          3 of 3 items passed, 638 s
    ssu_part --seed 4
    PASS  drc          3 of 3 items passed, 613 s
    ssu_top --seed 3
    PASS  drc          3 of 3 items passed, 3026 s
            note: the deck ran on 612 of the die's 3060 windows; --seed draws others

Each verdict is SIGNOFF PARTIAL, as for any ``--only`` run. The partition
has three clean draws of 88 of its 440 windows on part_real18 and the top
two of 612 of 3,060 on top_real29; the draws may overlap. Besides, the flow
deck's V0.M1.AUX.3 rule alone, the only rule that any sign-off draw has
marked on these layouts' forebears, marks nothing over either level's whole
GDS (``runs/top_real28.rst``).
