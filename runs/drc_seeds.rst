drc_seeds: two more DRC draws on the partition
==============================================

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
they cover at most 264 of the 440 windows. The top (top_real23) has had
only its default draw, in signoff_top7.
