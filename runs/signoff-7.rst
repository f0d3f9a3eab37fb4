Whole sign-off of release 1.0 and release 1.1 from a clean checkout
===================================================================

Run signoff-7 is ``make -j 2 signoff SIGNOFF_JOBS=12`` in a fresh clone of commit da7d739, on a new machine with an
empty build folder (a link to a cache folder). The make rebuilt release 1.0 from the RTL to GDS with its ECO round,
its hand-off views and the project's own checks, then the functional ECO of release 1.1 on that routed database with
its own checks and views, and ran the two whole sign-offs one after the other, configuration ``lap`` first and
``lap-eco1`` second. It was the first ``make signoff`` from a truly clean checkout since the ECO came in: earlier
runs reused a built clone, and commit cee3758 made the make rules complete enough for it. The make started at 10:10
UTC and ended at 14:08 UTC, 14,271 s (3 hours 58 minutes) in all. Run ci-8 shared the machine with the first sign-off for 15 minutes.

Builds and own checks
---------------------

The stage gates of release 1.0 passed as in release 1.0's record (synthesis +71.5 ps, placement +87.9 ps, clock
tree +71.6 ps against their margins), and the ECO's stages matched run eco-2 to the cell::

    eco: changed sinks: 372 register, 0 gate_clock, 0 macro, 0 port
    eco: cells added: 9619 (8951 from the new netlist, 668 by repair and the tree)
    eco: cells removed: 2081
    eco: cells resized: 120, and 41 more swapped to another Vt of the same size
    eco: cells moved: 88
    eco: nets rerouted: 15573
    eco: utilization after: 54% (23811 um2)

The project's own checks passed on both releases, and each failing case failed as it must::

    check-scan: pass, 16 chains of build/layout/6_place.v in 2 s
    check-scan-bad: the trace and the simulation found the open link, as they must
    check-reset: pass in 1 s
    check-reset-bad: the check found rpl_busy unknown after reset, as it must
    slvt: 7,118 of 107,531 cells, 6.6% (limit 35%): pass in build/layout/6_place.v
    check-slvt-bad: the check failed on the share over the limit, as it must

    check-scan: pass, 16 chains of build/eco/layout/eco1_logic.v in 7 s
    check-scan-bad: the trace and the simulation found the open link, as they must
    slvt: 11,005 of 123,173 cells, 8.9% (limit 35%): pass in build/eco/layout/eco1_logic.v
    check-slvt-bad: the check failed on the share over the limit, as it must
    check-reset: pass in 1 s
    check-reset-bad: the check found rpl_busy unknown after reset, as it must
    check_floorplan: 0 misses
    eco-check-floorplan-bad: the check failed on the moved pin, as it must

The first block is release 1.0's, on its placed netlist as in its record; the second is the ECO's, on its final
netlist and, for the floorplan, on an unrouted copy of its final database. The ECO's reset check now runs the
patched testbench, which the check of run eco-2 did not.

Release 1.0, configuration ``lap``
----------------------------------

``signoff run signoff/lap.toml -j 12`` started at 10:15 UTC and took 7,377 s (2 hours 3 minutes)::

    PASS  lock, design (14), size (2), structure (7), coverage (3), placement (4), bench (16)    276 s
    PASS  grid (7), crossings (7), equiv (6), lvs (7), macros (11), rtl (6), gatesim (24)       1649 s
    PASS  electrical (13), parasitics (3), slack (36), corners (11), drc (3), mutants (2)       2369 s
    PASS  power (4), routing (6), ir (2)                                                        4033 s
    PASS  exceptions (3), clocks (16), constrained (19), sdc (21)                               7377 s
    PASS  goals (4), record (19)
    N/A   frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS lap: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check compared the 17 recorded figures with ``runs/signoff.csv`` and found each within 2%, and equal to
the recorded digits. The mutants check caught 30 of 30 and 19
of 20 control mutants, the survivor being mutant 97 of the trainer's sweep term, as in the mutants record. The clocks
check gave a clock skew of 48.7 ps, a port skew of 38.3 ps and a clock slew of 29.4 ps. Release 1.0's figures are
therefore those of run signoff-5, reproduced on a new machine from committed files.

Release 1.1, configuration ``lap-eco1``
---------------------------------------

``signoff run signoff/lap-eco1.toml -j 12`` started at 12:18 UTC, when release 1.0's sign-off had ended, and took
6,547 s (1 hour 49 minutes)::

    PASS  lock, size (2), coverage (3), structure (7), placement (4), bench (16), design (14)    276 s
    PASS  crossings (7), equiv (6), frozen (5), rtl (6), lvs (7), grid (7), gatesim (24)       1649 s
    PASS  drc (3), mutants (2), macros (11), power (4), electrical (13), parasitics (3)        3063 s
    PASS  slack (36), corners (11), routing (6), ir (2)                                         3529 s
    PASS  exceptions (3), clocks (16), constrained (19), sdc (21)                               6547 s
    OPEN  goals        6 of 8 items passed
    PASS  record (23)
    N/A   antenna, rebuilt, levels, faults
    SIGNOFF OPEN lap-eco1 (not signed off): 29 passed; open: goals; not applicable: antenna, rebuilt, levels, faults

The two open goal items are those that ``signoff/pending`` lists under ``lap-eco1:goals:``::

    bench_buffer_random_drops fail 205 (at most 0)
    bench_buffer_random_trains_per_kcycle fail 1956 (at least 2000)
    bench_replay_queue_peak pass 32 (at least 32)
    bench_replay_drain_edges pass 10 (at most 10)

The frozen check found no change to the pins, their order, the outline or the placement outside the excepted
cells, and no listed exception that matches no change. The record check compared the 21 figures that run
signoff-6 wrote for ``lap-eco1`` and found each within 2% (power 111.54 against 111.55 mW, the rest equal to the
recorded digits), so release 1.1's figures of run signoff-6, whose sign-off ran on a copy of the ECO's build, are
now reproduced by the make rules from a clean checkout. This is one more check passed than in signoff-6, whose
``--record`` made the record check not applicable.

Not run
-------

- ``signoff run signoff/lap-eco1.toml --release``: the release bars require nothing open, and the two goals on
  ``test=buffer_random`` stay open and pending. The command refuses ``--only`` with ``--release``, so the bars
  cannot be tried on a few checks either.
- Neither run was made with ``--record``, so ``runs/signoff.csv`` is unchanged.
