CI under 20 minutes
===================

Run ci-1, ``.ci/run`` from a fresh clone at commit e661d7e, passed in 22.4 minutes against the 20 minutes aimed at.
Run ci-2 is the same test at commit afd2b8d, after the change below. It passed in 16.5 minutes::

    real	16m32.531s
    user	86m37.277s
    sys	1m57.569s

Other jobs on the machine used between 2.4 and 10.7 of its 15 cores during ci-2, 5.9 on average (sampled every
20 seconds, so short processes are missed and the true share is somewhat higher).

Cause
-----

The sign-off command builds a simulator of the testbench for each of the bench, coverage and mutants checks. The
three builds differ (coverage is instrumented, and the mutants' build carries every mutant behind a plusarg), so
none is shared. Each spends 7 to 11 minutes in a single compiler process, on one file that holds most of the
design. We ran the five function checks alone in one sign-off run with four jobs, and nothing else started while a
build compiled, not even the mutants' preprocessing step of one second. The builds followed one another:

=============================  ==============
Step, one run with four jobs   Wall time
=============================  ==============
Coverage build                 9.1 min
Bench build                    7.5 min
Mutants' build                 7.2 min
Mutants' runs                  4.4 min
Survivors' proofs              2.0 min
Whole run                      30.8 min
=============================  ==============

In ci-1, with six jobs, bench and coverage passed within 15 s of each other and the mutants almost 13 minutes later,
so the mutants' build again came after the other two. The flow side (synthesis, placement, floorplan check and its failing case,
equivalence, early sign-off) took 9 minutes at four threads and was never the longest path. Its early run has six
single-threaded timing sessions, two modes at three corners, and with four jobs the last two waited.

Fix
---

``make ci`` now starts three sign-off runs, one for lock, design and bench, one for coverage and one for the
mutants, so the three builds start together. The mutants' run gets 12 jobs, because its 50 mutants are simulated
after its build, when the rest of CI is done. The early run starts as soon as placement is written, beside the
floorplan check and the equivalence proof, with six jobs. The mutants' number and draw are the command's own and
did not change, and every check of ci-1 still runs.

========================================  =========================  ===============================
Figure                                    ci-1 (e661d7e)             ci-2 (afd2b8d)
========================================  =========================  ===============================
Sign-off runs for the function checks     one, 6 jobs                three, 4, 4 and 12 jobs
Bench passed                              534 s                      643 s
Coverage passed                           548 s                      684 s
Mutants passed                            1,332 s                    978 s
Early run                                 359 s, after equivalence   458 s, after placement
``.ci/run``                               22.4 min                   16.5 min
========================================  =========================  ===============================

Each time is from the start of its own sign-off run. The mutants check still sets the length of CI. In ci-2 its
build took 10.3 minutes, its runs 2.5 and the proofs of the five survivors 2 more. The early run was slower than in
ci-1 because it shared the machine with the three builds, and it still ended more than a minute before the first
of them.

Not checked
-----------

The lock comparison found no locked copy beside the clone, so it was not applied, as in ci-1. The packages that
``.ci/run`` installs were already on the machine. We have no timing of ci-2 on a machine without other jobs.
