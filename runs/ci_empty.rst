CI from an empty build folder
=============================

The test command (``.ci/run``, which runs ``make ci``) ran in a fresh clone
of commit ``3e545d5`` with its ``build`` link on an empty folder, an empty
HOME and a minimal environment, on 2026-12-23 from 17:40 to 18:57 UTC. It
shared the machine's 15 cores with the top's full sign-off run
(signoff_top3, 3 jobs), a DRC draw of the top (3 jobs) and the unit's scan
simulation, so its time is an upper figure for this machine.

==================================================  ===============
Step                                                 Result
==================================================  ===============
models, generated cases, design descriptions         pass
partition: lock, design, bench, coverage, mutants    5 passed
top: lock, design, bench, coverage, mutants          5 passed
partition layout from synthesis to GDS, its gates    pass
top layout to the second ECO round, its gates        pass
whole run                                            exit 0, 4,655 s
==================================================  ===============

At 77.6 minutes the run from an empty folder stays inside CI's 180
minutes. The layouts it built are the ones signed off: the partition's
final DEF and the top's second-round DEF have the same content as those of
part_real16 and top_real19 in the developers' build (the same MD5 sums),
so the flow rebuilds its layouts exactly from the committed files with the
thread counts that the settings pin.
