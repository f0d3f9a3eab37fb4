CI time with the testbench forked by test
=========================================

``.ci/run`` from a fresh clone at commit 69b2f00 passed in 1,166 s, only 34 s inside the 20 minutes aimed at. Its
bench, coverage and mutants checks ended 217, 251 and 168 s later than in run ci-2 (860, 935 and 1,146 s against
643, 684 and 978 s). This record finds where the time went and gives the change that brings it back. CI with the
fix and with the ECO's bench added passed in 859 s (run ci-7, below).

Cause
-----

Each of the three checks builds its own simulator of the testbench. In the run at 69b2f00 the C++ compile of
each build took 823 s (914 s for coverage), and every object but one was done within a minute of the start. The
last one holds the initial block that runs the tests. The simulator inlines every task it calls, so the ten tests
and all the helpers they call had become a single function of 172,056 lines, and one compiler process worked on it
alone for 13.7 minutes. The three builds therefore had one process each at work for most of the run. Apart from
the first few minutes, when synthesis and the equivalence proof ran with eight threads, CI used at most 9 of the
15 cores (the three compiles and the six timing sessions of the early run), so the builds did not wait for cores.
The machine was otherwise quiet.

That function grew with the testbench. We built it from the testbench of each commit, three at once on one core
each, with the same compiler options as the sign-off's build:

=========================  ==============  ===========
Testbench of               Function lines  Compile (s)
=========================  ==============  ===========
afd2b8d (run ci-2)         163,864         751
3612f0a                    165,376         777
69b2f00                    172,056         852
=========================  ==============  ===========

A second session with fewer other jobs on the machine built the first and the last in 676 and 766 s. Both sessions
give 13% more time for 5% more lines, because the compile time grows faster than the function. The builds kept
from run mutants-1 agree. Its bench and mutants builds took 714 and 747 s before the four cases and 787 and 827 s
after them.

The growth of the testbench therefore explains about 100 s of each check's delay, of which the four cases of
mutants-1 take about 75 s and the replay queue check and buffer_random run of 3612f0a the rest. We could not
reproduce the remainder. The build folders of ci-2 are gone, and the same compile moved by 11% between our two
sessions with the load on the machine, so the machine's state during ci-2 and the run at 69b2f00 may account for
it. The ci-2 record also gives the mutants' build 10.3 minutes in CI, beside the other builds and the flow,
against 7.2 minutes alone.

Fix
---

The testbench now forks each test as a process of its own and waits for it (``fork test_refute(); join``). The
simulator builds each forked process as a function of its own, so the ten tests compile as ten functions spread
over the build's four compiler processes. The largest, test=refute, has 43,857 lines and took 84 s to compile in
the session that took 766 s for the single function. The whole build at one job took 414 s of compiler time, and with
four jobs about two minutes.

The design, the checks that the testbench makes, the mutants' draw, the sign-off command and the job counts did
not change. The twelve runs print the same lines as before, the simulator's closing report aside, and they pass
in the team's simulator as well. CI now also runs the ECO's bench check on its patched copy of the RTL and
testbench (``build/ci/eco-bench``), whose patch keeps each test forked.

Results
-------

Each check of the fix ran alone with four jobs, one after another, while other jobs kept 5 to 13 of the 15 cores
busy (10.4 on average, up to 4 of them ours, sampled every 20 s). The figures before are from CI at 69b2f00, where
the mutants had 12 jobs and the three checks ran at once.

================================  ==================  ========================
Figure                            CI at 69b2f00       Fix, alone with 4 jobs
================================  ==================  ========================
Bench build, C++ compile          823 s               108 s
Coverage build, C++ compile       914 s               127 s
Mutants' build, C++ compile       823 s               133 s
Bench check                       860 s               142 s
Coverage check                    935 s               146 s
Mutants check                     1,146 s             586 s
Early run                         634 s               not run
``.ci/run``                       1,166 s             not run
================================  ==================  ========================

Of the mutants check's 586 s, 68 s went to preparing the mutants, 171 s to the build, 305 s to the fifty mutants'
runs and 42 s to the survivor's proof. At 69b2f00, with 12 jobs, the runs and the proof took 214 s. The checks
report as before::

    PASS  bench        16 of 16 items passed, 142 s
    figures: bench_lookups_per_kcycle=3000 bench_hops_per_kcycle=1000 bench_trains_per_kcycle=2000 bench_cycles=6122
    PASS  coverage     3 of 3 items passed, 146 s
        lines pass 100 % (at least 90), 898 of 898 covered
        branches pass 100 % (at least 90), 244 of 244 covered
    PASS  mutants      2 of 2 items passed, 586 s
        all pass 100 % (at least 85), 30 of 30 caught (0 others proved equivalent)
        control pass 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)

The fifty mutants and their verdicts are the same as at 69b2f00, survivor 97 included. The run named as the first
to catch a mutant differs in 12 of the fifty rows.

Whole run
---------

Run ci-7 is ``.ci/run`` from a fresh clone at commit bd8e942, with the fix and the ECO's bench check. It passed in
859 s (14.3 minutes)::

    CI exit 0 after 859 s

The whole sign-off of release 1.1 ran beside it on the same machine, so ci-7 did not have the machine to itself. The
load average, sampled every 20 s, was 13.6 on average and 27 at most, in the first minutes, when CI's builds and
synthesis met the sign-off's routing and timing sessions. Each check's own time, from the start of its sign-off
run:

================================  ==============  ==============
Check                             CI at 69b2f00   ci-7
================================  ==============  ==============
Bench                             860 s           208 s
Coverage                          935 s           220 s
ECO bench on the patched copy     not in CI       247 s
Mutants                           1,146 s         551 s
Early run (exceptions, sdc)       634 s           681 s
``.ci/run``                       1,166 s         859 s
================================  ==============  ==============

The early run, which starts once placement is written, now sets the length of CI, as expected. Its six timing
sessions were not changed. The flow's floorplan check and its failing case, and the equivalence proof of the
placed netlist, passed as before.

Run ci-8 is ``.ci/run`` from a fresh clone at commit da7d739, on a new machine with an empty build folder. It passed
in 917 s (15.3 minutes)::

    CI exit 0 after 917 s

It ran beside the first half of run signoff-7, the whole sign-off of release 1.0 from a clean checkout (routing,
IR and the timing audits, 12 jobs), so it too did not have the machine to itself. The check times from the start
of each sign-off run were 206 s for the bench, 211 s for coverage, 238 s for the ECO's bench on the patched copy,
571 s for the mutants and 726 s for the early run, which again set the length. Every check passed, and the flow's
failing floorplan case failed as it must (``vfy0_hit`` on the wrong edge).

Run ci-9 is ``.ci/run`` from a fresh clone at commit 99fba53, the release 1.2 flow with release 1.1's RTL and the
locked testbench, and without the ECO's bench, which is now the bench. It passed in 1,010 s (16.8 minutes)::

    ci exit 0 after 1010 s

It ran beside the layout of run signoff-8 in a clean checkout of the same commit (placement, repair, the clock tree
and routing with 8 threads, and the own checks), and the load was higher than in ci-8. The check times from the
start of each sign-off run were 247 s for the bench (16 of 16 items), 269 s for coverage, 642 s for the mutants and
830 s for the early run (sdc 21 of 21, constrained 19 of 19, exceptions 3 of 3), which again set the length.
Placement took 100 s. The floorplan check found 0 misses and its failing case failed as it must, and the placed
netlist was proved equal to the RTL in 96 s. The margin to the 20 minutes is 190 s.

Run ci-10 is ``.ci/run`` from a fresh clone at commit 2d13715, which differs from 99fba53 in the sign-off
configuration's goal on logic power, the record and documents. It passed in 834 s (13.9 minutes) with the machine
otherwise idle: the bench in 187 s, coverage in 203 s, the mutants in 503 s and the early run in 684 s. The
floorplan check found 0 misses with its failing case failing, and the placed netlist was proved equal to the RTL in
61 s.

Run ci-11 is ``.ci/run`` from a fresh clone at commit 603a730, release 1.3, with an empty ``HOME`` folder. It passed
in 435 s (7.3 minutes)::

    exit 0 after 435 s

It ran beside the timing audits of run signoff-11 (load about 3.5 before it started). The bench passed 16 of 16
items in 116 s with the two new cases, coverage 3 of 3 in 130 s, the mutants 2 of 2 in 256 s and the early run
(sdc 21 of 21, constrained 19 of 19, exceptions 3 of 3) in 351 s, which again set the length. Placement took 44 s,
the floorplan check found 0 misses with its failing case failing, and the placed netlist was proved equal to the
RTL in 44 s.
