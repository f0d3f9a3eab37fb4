First make signoff from a clean checkout
========================================

This run rebuilt the block from a fresh clone of commit 70f6bf0 (the review RTL of c313eb5, the fitted wire table
with its crowding factors, the tree's skew bound and the register files' own supply straps) and ran the whole
sign-off with::

    make signoff SIGNOFF_ARGS=--record

Synthesis, the flow to GDS, the hand-off views and the project's own checks took about five minutes. The own checks
passed, each with its failing case failing as it must::

    check-scan: pass, 16 chains of build/layout/6_place.v in 3 s
    check-reset: pass in 1 s
    slvt: 7,111 of 107,305 cells, 6.6% (limit 35%): pass in build/layout/6_place.v

The flow's own routed timing was +53.3 ps of setup at SS and +9.4 ps of hold at FF, with TNS 0, 51 tracks of
global-route overflow and no router violation, the same layout as run ir-1.

The crossings check failed::

    FAIL  crossings    6 of 7 items passed, 612 s
            fail synchroniser/u_registers.ack: u_registers.ack to u_registers.ack_q1: stage 1 of 2
            (u_registers.ack_q1) must feed one flip-flop of its own clock and nothing else, and feeds scan_out[15],
            u_registers.ack_q2

The rp_clk chain ended on the first stage of the acknowledge synchronizer. The scan stitch moves a first stage away
from the end of its chain, but it knew a first stage only by a register of another clock driving its D pin, and the
synchronizer's reset puts an AND gate there. The stitch now searches back through two levels of logic (512 flops
found), the acknowledge synchronizer moved behind the lap_sync wrapper like the others, and on the layout of commit
990f1ed the rp_clk chain ends on a second stage and ``signoff run --only crossings`` passes 7 of 7.

The run took 108 minutes with 4 jobs and ended in SIGNOFF FAIL, with 27 checks passed and crossings the only
failure; record was not judged because the run wrote ``runs/signoff.csv`` (committed with this record). Every other
check passed, among them ir (2.20% and 2.17%), clocks (16 of 16), slack (36 of 36), drc, lvs, gatesim (22 of 22),
coverage and mutants. The whole run has not yet been repeated on commit 990f1ed, so the block is not signed off.
