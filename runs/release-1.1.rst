Release 1.1
===========

Release 1.1 is commit b9f1302. It is release 1.0 (commit 5aaa653) with one functional ECO on its routed
database: the replay pending vector moves up to four marks an edge into the 32-entry replay queue, one from each
quarter, and the slot sent at an edge counts as room, so the queue fills and the producer entries are released
four times as fast (review cases DR-18 and DR-23). The patch to the RTL (``eco/rtl.patch``) changes
``lap_chain_control.sv`` alone, and the testbench patch (``eco/bench.patch``) brings the reference model, the
replay-queue assertion and the cases RPL-2 to RPL-5, RST-4 and RST-5. The ten-entry write-back buffer is unchanged,
and its drops in ``test=buffer_random`` remain a listed miss (DR-19, runs buffer-1 and eco-1).

The ECO's database is run eco-2 (record eco-1), built by the stages of ``tools/eco.mk`` at commit b9f1302 from
release 1.0's routed database of commit 5aaa653. Later commits change the ECO's make rules (content stamps, its own
finish, stream and picture rules), the protocol models and the documents, and not the patches, the ECO's scripts or
the sign-off configuration.

Sign-off
--------

Run signoff-6 is the whole sign-off of the ECO's configuration, ``signoff run signoff/lap-eco1.toml -j 12
--record``, in a fresh clone of commit b9f1302 with a copy of the ECO's build. It did not rebuild the ECO through
make (the ECO's stages then followed file dates, and a copied build would have run them again), and it ran the
command directly. It started at 07:27 UTC and took 6,611 s (1 hour 50 minutes) with 12 jobs, while CI's run ci-7
shared the machine for 14 of them::

    PASS  lock, design (14), size (2), structure (7), coverage (3), bench (16)             390 s
    PASS  placement (4), grid (7), crossings (7), equiv (6), frozen (5), rtl (6)          1084 s
    PASS  lvs (7), gatesim (24), macros (11), drc (3), mutants (2)                        2558 s
    PASS  electrical (13), parasitics (3), slack (36), corners (11), power (4)           3358 s
    PASS  routing (6), ir (2)                                                            4166 s
    PASS  exceptions (3), constrained (19), clocks (16), sdc (21)                        6611 s
    OPEN  goals        6 of 8 items passed
    N/A   rebuilt, antenna, levels, faults, record (21 figures written to runs/signoff.csv)
    SIGNOFF OPEN lap-eco1 (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record

The two open goal items are the write-back buffer's figures in ``test=buffer_random``, 205 dropped updates against
none and 1,956 trains per 1,000 cycles against 2,000, which ``signoff/pending`` lists under
``lap-eco1:goals:``. The goals on the replay queue passed, 32 slots at the peak (at least 32) and 10 edges from the
marks to an empty pending vector (at most 10), and so did those on the workload's throughput and the die. The
frozen check passed with the pins, their order, the outline and the placement kept, and the 2,174 removed,
renamed and moved start cells excepted. The equivalence and RTL checks compared the ECO's final netlist with the
resynthesized patched RTL and with the patched RTL itself. The timing audits of the two modes set the length of
the run, as in release 1.0. The run renewed ``runs/signoff.csv`` with the configuration's 21 figures, and the
record check therefore compared nothing.

Run signoff-7 (record signoff-7) is ``make -j 2 signoff SIGNOFF_JOBS=12`` in a fresh clone of commit da7d739 on a new
machine with an empty build folder. It rebuilt release 1.0 from the RTL and the ECO on that database through the make
rules, ran the project's own checks on both, and ran the two whole sign-offs one after the other in 14,271 s in
all. Release 1.0's configuration ``lap`` ended in SIGNOFF PASS with 29 checks passed in 7,377 s, and its record
check found its 17 figures within 2% of ``runs/signoff.csv``. The ECO's configuration ``lap-eco1`` ended in
SIGNOFF OPEN in 6,547 s, with 29 checks passed and the same two goal items open, and its record check found the 21
figures of signoff-6 within 2%::

    SIGNOFF PASS lap: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF OPEN lap-eco1 (not signed off): 29 passed; open: goals; not applicable: antenna, rebuilt, levels, faults

Release 1.0 and release 1.1 side by side
----------------------------------------

Both columns are those of run signoff-7, one ``make signoff`` of commit da7d739 that built and signed off both
releases. Release 1.0's sign-off figures are equal to those of its release run signoff-5 at commit 5aaa653 except
for the mutants, where the testbench cases added after release 1.0 catch more, and the bench's time. Release 1.1's
are equal to those of run signoff-6. The own checks' figures are from the builds of signoff-7.

==================================  ==========================  ==========================  =====================
Figure                              Release 1.0 (signoff-7)     Release 1.1 (signoff-7)     Check or run
==================================  ==========================  ==========================  =====================
Setup at SS, func                   +111.0 ps                   +35.8 ps                    slack
Hold at SS                          +21.5 ps                    +24.9 ps                    slack
Setup at FF, func                   +388.6 ps                   +388.7 ps                   slack
Hold at FF                          +8.1 ps                     +9.6 ps                     slack
Setup at SS, shift                  +392.5 ps                   +392.4 ps                   slack
Cells at synthesis                  94,596                      96,849                      size
Logic cells, final netlist          94,044                      96,126                      placement
Placed cells (fill and taps in)     115,635                     123,173                     placement
Cell area                           15,321 um2                  16,201 um2                  placement
Utilization                         52.3%                       54.3%                       placement
Wire length, vias                   1,100,853 um, 1,512,118     1,192,002 um, 1,686,211     routing
Leakage at SS                       3.34 mW                     3.41 mW                     power
Power on the workload at SS         110.5 mW (94.9 in macros)   111.5 mW (94.9 in macros)   power
Static drop                         2.19% (13.8 mV)             2.19% (13.8 mV)             ir
Clock skew, port skew, clock slew   48.7, 38.3, 29.4 ps         49.9, 39.0, 30.1 ps         clocks
SLVT share                          6.6% placed (7,118)         8.9% routed (11,005)        own check
Scan shift through the 16 chains    pass (placed netlist)       pass (final netlist)        own check
No unknown control output           pass                        pass                        own check
Floorplan check                     0 misses (placed)           0 misses (unrouted copy)    own check
Frozen: cells added, removed        not applicable              9,619, 2,081                frozen, ECO build
Frozen: resized, moved, rerouted    not applicable              161, 88, 15,573 nets        ECO build
Coverage, lines and branches        898 of 898, 244 of 244      924 of 924, 246 of 246      coverage
Mutants, all and control            30 of 30, 19 of 20          30 of 30, 19 of 20          mutants
Bench, gate simulation              16 of 16, 24 of 24          16 of 16, 24 of 24          bench, gatesim
Bench simulation time               11.3 s                      13.2 s                      bench
Replay queue peak, drain edges      not printed                 32, 10                      goals
Drops and trains, buffer_random     not printed                 205, 1,956 per 1,000        goals (open)
==================================  ==========================  ==========================  =====================

Setup at SS fell by 75 ps. Release 1.0's worst endpoint was bank 3's write data, and the ECO changed the cone of no
macro input. Release 1.1's worst path runs inside the chain control, from a broadcast tag register
(``u_chain_control.broadcast_tag[7]``) to a chain's in-use flag (``u_chain_control.chain_in_use[4]``), across the
hop-buffer entries' compare. Its gates are release 1.0's, but the tag's net now also drives the ECO's new cones,
and the ECO's repair put two slew buffers on it (``load_slew31914`` and ``load_slew31915``) and moved and resized
a third cell of the path. Hold and
the figures of the shift mode barely moved, and the drop is unchanged to the digit, as the macros, whose powers are
fixed by the limits, set it. The scan, reset, SLVT and floorplan checks ran in the builds of signoff-7, release
1.0's on its placed netlist as in its record and the ECO's on its final netlist (the floorplan on an unrouted copy
of its final database), each with its failing case failing as it must. The ECO's reset check ran the patched
testbench. The SLVT shares of the two columns are of different stages: release 1.0's routed share, 8.9%, is that of
its record.

Not run, and open
-----------------

- ``make signoff`` from a clean checkout ran once (run signoff-7), on commit da7d739, not on b9f1302 itself. The
  commits between them change the make rules, the protocol models, the own floorplan check's unrouted copy of the
  ECO's database, the wording of ``signoff/pending`` and the documents, and the figures of the two runs agree.
- The release bars (``--release``) were not run, because the two goals on ``test=buffer_random`` stand in
  ``signoff/pending`` (205 dropped updates against 0, 1,956 trains per 1,000 cycles against 2,000), and a release
  run allows nothing open. A release run also runs every check: ``--release --only lock`` was refused at once
  ("a release runs every check: drop --only"), so even a run that only shows the bars' verdict takes as long as a
  whole sign-off, and none was started.
- The ECO's code for new flops (scan stitching, the clock tree, new clock gates) was used only in run eco-1, which
  was stopped at global routing, so it has not been routed, checked or proved.
- The ECO copies 8,951 cells for a change of 372 registers, because it reuses a net of the database only where a
  proof shows it equal and no deeper in logic. A looser depth rule would make the ECO smaller and was not tried.
