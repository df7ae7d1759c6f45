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

Again on the present flow
-------------------------

The flow has changed since (split clock gates, port-wire pricing, the
second ECO round's cell move), so the test command ran again from an empty
build, on 2026-12-24, on a machine whose build folder had just been rebuilt
from nothing. Each run used a fresh clone with its ``build`` link on an empty
folder, an empty HOME and an environment of PATH, FLOW_HOME, PDK_ROOT and
PYTHON_EXE only:

==========================  ==========  ================================  ==============
Commit                      Started     Machine shared with               Whole run
==========================  ==========  ================================  ==============
``ea72106``                 20:34 UTC   two top DRC draws (7 jobs each),  exit 0, 8,217 s
                                        a power run
``eb0ea87``                 22:55 UTC   one power simulation (one core),  exit 0, 6,130 s
                                        a top power run at its end
==========================  ==========  ================================  ==============

Every step passed in both, with the same figures (partition bench 15 of 15,
top 16 of 16, mutants 27 of 30 and 20 of 20 at the partition, 29 of 30 and
17 of 20 at the top; gates of both levels 10 of 10, partition setup +15.6 ps,
top +42.1 ps). The layouts are those of the developers' build: the
partition's final DEF and the top's second-round DEF have the same MD5 sums
in both runs' folders and in the rebuilt developers' folder. At 102.2
minutes, the run nearest to having the machine alone, the test command
stays inside CI's 180 minutes.
