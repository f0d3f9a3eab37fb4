Release 1.0
===========

Release 1.0 is commit 5aaa653: the frozen RTL of 6605988, synthesis at 95% of the period, estimates on global
routes from placement on, repair aiming for the stage margins, and the stage margin table of run margins-3 with
its gates on. It was built and signed off in one fresh clone with::

    make signoff SIGNOFF_ARGS=--record

The first whole sign-off in that clone (signoff-4) was ended by a stop of the machine before its timing audits had
finished. The same target was run again in the same clone (signoff-5) and ended in SIGNOFF PASS.

Build
-----

Synthesis, the flow to GDS with its ECO round, the eight hand-off views and the project's own checks took 468 s
with 8 threads. Every stage gate passed::

    stage gate synth: pass, worst setup slack +71.469 ps, synthesis margin +7.3 ps (flow/settings/stage_margins.tsv)
    stage gate place: pass, worst setup slack +87.927 ps, placement margin +44.1 ps (flow/settings/stage_margins.tsv)
    stage gate cts: pass, worst setup slack +71.618 ps, clock tree margin +19.9 ps (flow/settings/stage_margins.tsv)

The own checks passed, and each failing case failed as it must::

    check-scan: pass, 16 chains of build/layout/6_place.v in 5 s
    check-reset: pass in 1 s
    slvt: 7,118 of 107,531 cells, 6.6% (limit 35%): pass in build/layout/6_place.v

The flow's own routed timing was +99.6 ps of setup at SS and +8.3 ps of hold at FF, TNS 0, with 38 tracks of
global-route overflow and no router violation. The routed block has 122,656 instances and 15,628.2 um2 of standard
cells without fillers, 10,288 of its cells SLVT (8.9%). The floorplan check on its placed database found 0 misses,
with 53.11% of the core outside the keep-out used at the start.

Sign-off
--------

Signoff-4 started at 17:18 UTC with 4 jobs, while other runs used part of the machine. After 3 hours and 59
minutes, when a stop of the machine ended it, 23 checks had passed and none had failed, and the timing audits behind
exceptions, constrained, clocks and sdc were still running. It gave no verdict.

Signoff-5 ran ``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=10`` in the same clone on a quiet machine. Make
found synthesis up to date and ran the stages from the scan swap to placement again, because their stamps had
changed. Placement wrote the same database, so every later stage was kept and the stage gates gave the figures above
again. The project's own checks passed again (scan shift through all 16 chains, no unknown control output after
reset, 6.6% SLVT placed), each with its failing case. The whole sign-off then took 9,610 s (2 hours 40 minutes), and
the target 9,734 s::

    PASS  lock, design (14), size, structure (7), placement (4), crossings (7)           501 s
    PASS  lvs (7), equiv (6), bench (16), rtl (6), coverage (3), grid (7)               2926 s
    PASS  electrical (13), parasitics (3), slack (36), corners (11), gatesim (24)      3822 s
    PASS  macros (11), drc (3), mutants (2), power (4), routing (6), ir (2)            5950 s
    PASS  exceptions (3), clocks (16), constrained (19), sdc (21), goals (4)           9610 s
    N/A   rebuilt, frozen, antenna, levels, faults, record
    SIGNOFF PASS lap: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The run renewed ``runs/signoff.csv``. The timing audits of the two modes ran one session each, about 100 minutes
at SS, and set the length of the run. The figures of its report:

==================================  ==================================================================
Item                                Sign-off figure
==================================  ==================================================================
Setup at SS, func                   +111.0 ps (u_table.u_bank_3.u_ram/wd_in[35])
Hold at FF                          +8.1 ps (a flop's scan input), 36 of 36 slack items
Timed endpoints, exceptions         50,438, with 10 exceptions over 1,948 endpoints
Clock port skew, clk                38.3 ps at SS (limit 62.5), 18.7 ps at FF
Clock slew                          29.4 ps at TT (limit 60), 11,773 clock pins
Worst data slew, capacitance        248 ps at SS (limit 320), 13.7 fF at FF (limit 23.0)
Power                               110.5 mW on test=workload at SS, 100% of 521,488 pins annotated
Static drop                         13.8 mV (2.19%) on VDD, 13.7 mV (2.17%) on VSS (limit 3%)
Cells                               94,044 without buffers and ties (limit 144,000), 15,321 um2
Die                                 44,799 um2 (goal at most 44,850)
Routing                             0 opens of 118,946 signal nets, 0 shorts, 0 rule violations
DRC                                 258 rules on 96 of 480 windows, no judged marker
Coverage                            898 of 898 lines, 244 of 244 branches
Mutants                             27 of 30 (all), 18 of 20 (control)
Bench, gate simulation              16 of 16, 24 of 24 (synthesized and final netlists)
==================================  ==================================================================

The run's notes say what it left out or estimated. The SRAM and register-file paths are estimates on
typical-only views, power and drop count the macros only as far as Liberty states them, the DRC deck leaves the
markers of 15 rules that stock blocks break too unjudged, and the register port's addresses are timed by
``set_max_delay`` alone. The five mutant survivors are a bit of the drain slot select in the chain control, a hit
term of the hop generator's issue check, the refuted-chain compare of the hop buffer's keep logic, the trainer's
sweep term of its enable and the chain compare of the hop generator's full check. Testbench cases written after
the release catch four of them, and the fifth changes no output (run mutants-1).

Sign-off timing next to the flow's
----------------------------------

``scripts/timing_correlate.py`` sets the sign-off timing tables of each mode beside the flow's own timing of
the same routed block (``make`` of a routed dump with ``MARGINS_SOURCE`` naming the release layout, and
``LAYOUT_SDC=constraints/lap_shift.sdc`` for the shift mode). In the functional mode the 20 worst setup endpoints
at SS are the write data of bank 3 and the addresses of bank 7, all SRAM inputs at the far end of the die from
the trainer that drives them::

    setup SS: 20 worst endpoints of sign-off, slack in ps
       sign-off      flow  flow-so  endpoint
          111.0      99.6    -11.4  u_table.u_bank_3.u_ram/wd_in[35]
          117.2     107.0    -10.1  u_table.u_bank_3.u_ram/wd_in[0]
          119.2     108.2    -11.0  u_table.u_bank_3.u_ram/wd_in[54]
          ...
          132.0     118.5    -13.5  u_table.u_bank_3.u_ram/wd_in[47]
      over the 1000 worst: mean -15.9, largest -36.7, within 5 ps 0.0%
    hold FF: 20 worst endpoints of sign-off, slack in ps
            8.1       8.3     +0.2  u_trainer.g_entry[1].pending[0]$_DFFE_PP_/SI
            8.1       8.6     +0.5  u_registers.u_req_sync.q2$_SDFF_PP0_/SI
          ...
            9.8       9.6     -0.2  u_hop_buffer.g_entry[57].chain[0]$_SDFF_PP0_/SI
      over the 1000 worst: mean +0.4, largest -3.3, within 5 ps 100.0%

The two timers name the same 20 setup endpoints in the same order, and the flow reads each 10 to 15 ps low. The
difference is the extraction: the router's holds 8.6% more wire capacitance than the sign-off's OpenRCX on the
same layout (rc-4), and these paths end in long wires. With the sign-off SPEF read into the flow's timer on this
layout (``MARGINS_SPEF`` naming it), the worst endpoint reads +110.0 ps against +111.0 ps, and over the 1,000
worst the mean difference falls to -2.9 ps (largest -24.7 ps, 83.0% within 5 ps) for setup and +0.0 ps (largest
-0.7 ps) for hold. The timers themselves therefore mostly agree, and the cause of the setup difference that
remains was not looked into. Hold is set by the scan paths into the SI pins, which have short wires, and the two agree within
3.3 ps on the router's extraction.

In the shift mode the 20 worst setup endpoints at SS are the D pins of the event counters in the register block,
at +392.5 ps and more::

    setup SS: 20 worst endpoints of sign-off, slack in ps
       sign-off      flow  flow-so  endpoint
          392.5     381.9    -10.6  u_registers.counter[151]$_SDFF_PP0_/D
          394.0     383.5    -10.5  u_registers.counter[315]$_SDFF_PP0_/D
          ...
      over the 1000 worst: mean -7.8, largest -38.8, within 5 ps 20.6%
    hold FF: 20 worst endpoints of sign-off, slack in ps
            8.1       8.3     +0.2  u_trainer.g_entry[1].pending[0]$_DFFE_PP_/SI
          ...
      over the 1000 worst: mean +0.4, largest -3.3, within 5 ps 100.0%

The flow again reads setup about 10 ps low for the same reason, and the hold paths are the same scan paths as in
the functional mode, with the same figures.

Stage margins on the release layout
-----------------------------------

The release layout's own losses against its sign-off timing, from ``make margins`` on its databases with the
routed dump taken from this run's timing tables, all stay inside the table of margins-3, which was measured with
repair aiming for zero slack:

==============  ========================  =========================  ==============
Stage           Statistic                 Release 1.0                Table
==============  ========================  =========================  ==============
synthesis       worst slack drop          -39.5 ps                   +7.3 ps
placement       99th percentile loss      +15.1 ps (worst +31.7)     +44.1 ps
tree            worst loss                -12.0 ps                   +19.9 ps
==============  ========================  =========================  ==============

Repair to the margins raised the slack at placement and after the tree, and routing took less of it than in the
three measuring runs. The tree's estimate is pessimistic on every one of its 1,000 worst endpoints (median
-52.7 ps).

Pictures
--------

.. image:: release-1.0.png
   :width: 700
   :alt: Release 1.0, routed at full wire detail

The routed block at full wire detail, drawn by ``make layout-routed-picture`` and reduced to 700 pixels and 64
colours for this record. The README shows ``release-1.0-units.png`` from ``make layout-units-picture``.

Not run
-------

- The release bars (``signoff run signoff/lap.toml --release``) were not run, because two rows stand in
  ``signoff/pending``: the replay queue that never holds more than one slot, and the write-back buffer's drops
  with a random word order. Both are misses of the frozen RTL.
- CI (``.ci/run``) was not repeated in full on this commit. Its flow and early sign-off part
  (``make ci-flow ci-early``) passed from a fresh clone of commit f04f92b in 816 s with the sign-off running beside
  it, and the bench, coverage and mutants checks are part of this run. The whole of ``.ci/run`` passed later at
  commit 69b2f00, which adds testbench cases and records only (run mutants-1).
