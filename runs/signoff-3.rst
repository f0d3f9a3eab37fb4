Whole sign-off of the fixed outline, stopped
============================================

This run repeated ``make signoff SIGNOFF_ARGS=--record`` from a fresh clone of commit f1c8708: the frozen RTL, the
outline fixed at 193.158 x 231.930 um, the crossings fix of commit 990f1ed, and the flow as it stood before the
estimates on global routes. The clone had a locked copy of the limits beside it, so the lock check was applied.

Synthesis, the flow to GDS, the hand-off views (8 of them) and the project's own checks took about 14 minutes,
with other layout runs beside it. The own checks passed::

    check-scan: pass, 16 chains of build/layout/6_place.v in 4 s
    check-reset: pass in 1 s
    slvt: 7,176 of 108,050 cells, 6.6% (limit 35%): pass in build/layout/6_place.v

The flow's own routed timing was +37.5 ps of setup at SS and +7.8 ps of hold at FF.

The sign-off run was stopped after 92 minutes, when the flow had moved on (estimates on global routes, synthesis
at 95% of the period, repair to the stage margins) and the whole sign-off of the new flow, run signoff-4, was due
to start; one whole sign-off runs at a time. Until then every check that had reported passed::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 90 s
    PASS  size         2 of 2 items passed, 94 s
    PASS  structure    7 of 7 items passed, 115 s
    PASS  crossings    7 of 7 items passed, 1238 s
    PASS  lvs          7 of 7 items passed, 1374 s
    PASS  equiv        6 of 6 items passed, 4299 s
    PASS  bench        15 of 15 items passed, 4737 s
    PASS  coverage     3 of 3 items passed, 5162 s
    PASS  grid         7 of 7 items passed, 5488 s

with frozen, rebuilt and antenna N/A (nothing frozen, no rebuilt view, no antenna rules in the kit). The crossings
check, the only failure of signoff-2, passed in a whole run for the first time. The bench had 15 items because the
run ``test=buffer_random`` came later.

Not judged: placement, rtl, macros, electrical, parasitics, slack, corners, power, gatesim, drc, ir, routing,
exceptions, constrained, clocks, sdc, mutants, goals and record. The run took longer than signoff-2 (108 minutes
in all) because up to three layouts and sign-off slack checks ran beside it. Its verdict is not known, and it
wrote no ``runs/signoff.csv``. The sign-off slack check of its layout was run on its own afterwards for run
estimates-1.
