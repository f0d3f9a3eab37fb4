Mutants-1: testbench cases for the survivors of release 1.0
============================================================

The mutants check of release 1.0 (commit 5aaa653) caught 27 of 30 mutants in the whole draw and 18 of 20 in the
control draw. Both pass their bars, but each survivor marks behaviour that no run reached, so we added testbench
cases for them from the specification, with the RTL and the draw unchanged. The four cases went into existing runs,
because the bench already has the twelve runs that the sign-off allows.

Survivors and cases
-------------------

Each survivor was traced through the mutated netlist to the instance it changes. The new cases sweep every
position of that logic, not only the mutated one, and each survivor's own bench command
(``mutants/runs/NUMBER.log.cmd`` of the check) was run again to show that it now fails.

====  ==============================================  ======================  ===========================================
No.   Mutated logic                                   Case (run)              Why no earlier run reached it
====  ==============================================  ======================  ===========================================
3     consumer read of the replay drain, bit 4        RPL-1 (test=refute)     no run replayed a consumer with bit 4 set
      stuck at 0 (chain control, producer entry 40)                           from entry 40
15    drop of an R2 candidate whose slot is issued    HOP-4 (test=hops)       no run issued a slot again while its own
      again (hop generator, pipe 0)                                           return was in R2
29    chain compare of the V2 cancel (hop buffer)     VFY-1 (test=verify)     DR-6 met V2 only with a refutation from
                                                                              port 0 against a verify on port 1
97    sweep term of the trainer's enable              none                    no stimulus can reach it (below)
109   chain compare of the full-chain check           HOP-5 (test=refute)     HOP-1 only ever filled one chain
      (hop generator, entry 100, pipe 2)
====  ==============================================  ======================  ===========================================

The cases:

- RPL-1 runs six rounds of chains at slot strides of 1, 44, 87, 106, 29 and 51, so that every producer entry
  replays consumers whose slot numbers have each bit both set and clear, and it counts one replay mark per hit.
- HOP-4 returns a claimed producer on each pipe and issues its slot again on each issue port one, two and three
  edges later. Exactly nine requests (those three edges later) must go out, and the hop count must rise by nine.
- VFY-1 refutes hop 0 of a chain from each of the three verify ports and the three issue ports, so that the
  broadcast meets the verify of hop 1 in V0, V1, V2 or just after V3. That verify must miss in the first three
  and hit, with its consumer replayed, in the last. A hop of another chain verified in the same cycle must hit.
- HOP-5 holds a chain at 32 live hops while its oldest hop steps through all 128 slots three times, and in each
  step a joining hop of a second chain reaches R3 on a rotating pipe. All 830 hops must be made with no drop.

Survivor 97 cannot be reached. The trainer's enable matters only when the trainer has a request, and every request
comes from a write-back buffer entry or a miss at T3. The table starts its sweep on the same reset edge that clears
the trainer state behind those requests, and during the sweep retires are masked at T1, so nothing enters the
buffer. The trainer registers without a reset are masked by valid bits that have one. The term is therefore
redundant at the outputs. The sign-off's own proof of that did not finish within its minute on the whole design,
so the mutant stays a survivor.

Results
-------

Sign-off runs with ``--only`` on the branch that added the cases, before (commit 252d1a8) and after (merged at
8fed80d), with 4 jobs beside other work:

=======================================  ================  ================
Figure                                   Before            After
=======================================  ================  ================
Mutants, all                             27 of 30          30 of 30
Mutants, control                         18 of 20          19 of 20
Bench, sum of the 12 runs                10.1 s            11.5 s
Cycles simulated, all runs               79,762            87,475
Coverage, lines and branches             all (release)     all (898, 244)
=======================================  ================  ================

The draw is the same before and after, and no new survivor appeared. The bench stays well under its 40 s. The
bench build grew by about a minute, because one large simulator function grew by about 4%.

The gate-level simulation check (``--only gatesim``, 12 jobs, alone on the machine) ran the twelve runs with the new
cases on the synthesized and the final netlist of release 1.0, each from four starting states, and passed 24 of 24
items in 1,339 s. The whole sign-off has not been run on a commit that holds the new cases.

CI
--

``.ci/run`` from a fresh clone at commit 69b2f00, with an empty home folder and nothing else running, passed in
1,166 s. Its sign-off runs gave bench 16 of 16 (860 s), coverage 3 of 3 (935 s) and mutants 30 of 30 and 19 of 20
(1,146 s), the last setting the length as before. That is 34 s inside the 20 minutes aimed at. In run ci-2 (commit afd2b8d, 16.5 minutes) the
same three checks ended at 643, 684 and 978 s, so each now ends 220 to 250 s later. The bench has grown since then,
by these cases among others, but we have not measured how much of the time the growth explains. A further bench
case would need the builds shortened first.
