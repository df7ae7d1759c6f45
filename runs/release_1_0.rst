release_1_0: make signoff from a fresh clone
============================================

The release run is ``make -k -j4 signoff SIGNOFF_JOBS=6``, run in a fresh
clone of commit ``a6ef24b`` whose ``build`` link pointed to an empty folder
on a new machine, from 21:51 UTC on 2026-12-23. It rebuilt both levels from
the RTL to GDS, ran ``signoff run`` on the partition and then on the top, and
ran the project's checks beside them. ``-k`` lets every check run after one
fails. The machine's 15 cores were shared with trials of the top's stage
margins and with the hand-off views (``make handoff``) during the
partition's run, so its times are upper figures.

Layouts
-------

The rebuilt layouts are part_real16 and top_real19: every stage record of
both levels gives the same figures as those runs (partition placement
+71.4 ps, clock tree +47.6 ps, routing +31.4 ps, final +15.4 ps and 99,807
cells; top routing -16.2 ps, final +5.2 ps, hold +13.7 ps and 53,440 cells).

==========================  ================  ===============
Step                        Finished (UTC)    Took
==========================  ================  ===============
Partition to GDS and views  22:05             14 min
Top to GDS                  22:40             35 min
Partition sign-off          01:02             176 min
Top sign-off                03:30             147 min
Whole run                                     5 h 39 min
==========================  ================  ===============

Partition sign-off
------------------

::

    PASS  drc          3 of 3 items passed, 8855 s
          note: the deck ran on 88 of the die's 440 windows; --seed draws others
    PASS  gatesim      24 of 24 items passed, 9416 s
    PASS  mutants      2 of 2 items passed, 9930 s
    PASS  power        3 of 3 items passed, 10367 s
    PASS  ir           2 of 2 items passed, 10588 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS ssu_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The figures equal signoff_part4's: setup +25.2 ps at SS, hold +8.9 ps at
FF, static drop 0.458%, power 91.31 mW at the workload (59.0 mW of it in the
SRAMs), 216.2 cycles a link at 2 multipliers, 27 of 30 and 20 of 20 mutants.
The record check, which compares the run's main figures with
``runs/signoff.csv``, passed as well.

Top sign-off
------------

The top's run started after the partition's had passed, so its levels check
read that verdict on the same GDS.

::

    PASS  mutants      2 of 2 items passed, 5374 s
    PASS  drc          3 of 3 items passed, 8807 s
          note: the deck ran on 612 of the die's 3060 windows; --seed draws others
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF OPEN ssu_top (not signed off): 29 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults

The figures equal signoff_top3's: setup +7.6 ps at SS, hold +13.6 ps at
FF, worst slew 301.2 ps with no pin over 320 ps, power 562.9 mW with the six partitions at their own run's 91.31 mW, 29 of
30 and 17 of 20 mutants, and no DRC marker in the draw. In shift mode setup has +264.8 ps. The only item that
fails is the drop, 6.527% on VDD and 6.373% on VSS, with each partition's
power loaded at one node at its centre. It is on the pending list, so the
verdict is OPEN. make ended with an error because three of the project's
checks failed (below), and ``-k`` let the others finish.

Project checks
--------------

=====================================  ==========================================================  =======
Check                                  Result                                                      Verdict
=====================================  ==========================================================  =======
Reset unknowns (RTL of both levels)    4,394 samples of 109 controls, none unknown                 PASS
Scan shift, partition                  8 chains                                                    PASS
Scan shift, unit                       56 chains; stopped at its 3,600 s limit (see below)         FAIL
Clock insertion, partition             235.2 to 275.9 ps, skew 40.7 ps                             PASS
Clock insertion, unit                  520.3 to 610.2 ps, skew 89.8 ps                             PASS
Flat timing, partition                 func +15.6 ps setup, +10.1 ps hold (FF); shift met          PASS
Flat timing, unit                      func +5.2 ps setup, +10.1 ps hold (FF); shift +231.0 ps     PASS
Floorplan, partition                   SLVT 23.2%, pins and macros in place                        PASS
Floorplan, top                         die 671.76 x 448.2 um (1.499), channels 10.8 um             PASS
RC correlation, partition              capacitance -1.46%, slack 31.7 ps apart                     FAIL
RC correlation, top                    capacitance -2.85%, slack 75.4 ps apart                     FAIL
Stage margins, partition               +105.1, +71.4, +47.6, +31.4, +15.6 ps                       PASS
Stage margins, top                     +115.9, +51.4, -38.6, -16.2, +5.2 ps                        FAIL
=====================================  ==========================================================  =======

The RC correlation and the top's stage margins fail as listed in
``signoff/pending`` (``doc/rc_correlation.rst``, ``doc/stage_margins.rst``).

The unit's scan simulation compiled the six partitions and the top and had
shifted 1,000 of its 3,240 cycles when its 3,600 s limit (``SCAN_TIMEOUT``)
ended it, at 5.42 GB. On the earlier run of the same layouts it took 44.5
minutes alone on the machine; here it shared the machine with the
partition's sign-off run and the trials. It was run again on the same
netlists with a limit of 7,200 s, beside the top's sign-off run, and passed
in 70.3 minutes at 5.48 GB (``scan: PASS ssu_top, 56 chains``, every chain's
length and polarity as traced).

Static drop of the unit
-----------------------

The drop check was added to ``make signoff``'s checks after this run had
started, so it was run by hand on the run's layouts and on the power files
of both sign-off runs, with the command that ``make check-ir-top`` gives:

::

    ir_spread: 14.600 mW of macro power added to the instances of build/signoff/ssu_part/power/instances.tsv
    ir_spread: VDD top's share: 18.223 mV, 2.603% (limit 2.2%) over, at M6 (456.192, 352.263) in u_part5
    ir_spread: VDD whole unit: 19.665 mV, 2.809% (limit 3.0%) ok, at M4 (455.604, 349.512) in u_part5
    ir_spread: VSS top's share: 14.434 mV, 2.062% (limit 2.2%) ok, at M6 (215.492, 106.353) in u_part0
    ir_spread: VSS whole unit: 16.365 mV, 2.338% (limit 3.0%) ok, at M4 (455.412, 114.432) in u_part2
    ir_spread: finished in 52 s, peak memory 2.10 GB
    ir_spread: FAIL

With ``--part-power-scale 0`` (the top's 15.03 mW alone) it reads 0.953% on
VDD and 0.908% on VSS, where the sign-off analysis read 0.90% for the same
load (signoff_top2). The grid has 992,264 VDD and 1,015,104 VSS nodes, and
each partition is fed at 840 to 900 landings a net. The top's share is
missed on VDD, at the M6 landings over the SRAM column by the west edge of
the east partitions.
