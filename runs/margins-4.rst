Stage margin table, on the flow as it runs
==========================================

The table of run margins-3 came from three runs in which repair aimed for zero slack, because no table existed
yet, while the release flow repairs to the margins. These three runs measure it again on the flow of commit
20ba6a2 (m4-a) and 4855e3a (m4-b and m4-c), which differ in no file that the runs read: release 1.2's netlist, extraction with OpenRCX (run
extract-1), the wire table of run rc-5, and repair on the placement and after the tree aiming for the margins of
margins-3 and 2 ps more, with the gates on. Each run built its own layout folder with 8 threads, and its sign-off
slack check ran with 4 jobs on ``12_final``, the routed block before the power recovery, which spends the slack
that the margins leave::

    make margins-run MARGINS_RUN=m4-a LAYOUT_DIR=build/margins/m4-a/layout
    make margins-run MARGINS_RUN=m4-b PLACE_SEED=2 LAYOUT_DIR=build/margins/m4-b/layout
    make margins-run MARGINS_RUN=m4-c PLACE_SEED=3 LAYOUT_DIR=build/margins/m4-c/layout
    make margins-table MARGINS_RUNS="m4-a m4-b m4-c"

The three runs share the netlist (synthesis dump SHA-256 beginning 96cad967f7349dce) and differ in the seed of
global placement. Their sign-off slack checks passed 36 of 36 items each, in about 30 minutes with the three
running side by side.

================================  ========  ========  ========
Figure (ps)                       m4-a      m4-b      m4-c
================================  ========  ========  ========
Synthesis estimate, worst setup   +82.2     +82.2     +82.2
After repair on the placement     +94.7     +98.7     +107.3
After the tree                    +79.6     +70.0     +77.6
Routed setup at SS, sign-off      +102.2    +111.7    +121.6
Routed hold at FF, sign-off       +9.4      +7.9      +9.3
================================  ========  ========  ========

Losses
------

Stage slack minus sign-off routed slack over the 1,000 worst setup endpoints of each stage, in ps.

===============  ======  ======  ======  ======  ======
Run, stage       Mean    Median  90th    99th    Worst
===============  ======  ======  ======  ======  ======
m4-a, placement  -31.1   -20.3   +11.0   +28.4   +39.7
m4-a, tree       -34.0   -27.3   -10.5   +3.7    +17.6
m4-b, placement  -25.9   -16.7   +9.7    +27.2   +49.3
m4-b, tree       -51.5   -48.2   -20.7   +3.9    +34.1
m4-c, placement  -26.4   -20.4   +10.3   +28.4   +43.7
m4-c, tree       -62.2   -52.7   -20.9   -6.3    +6.1
===============  ======  ======  ======  ======  ======

The table, now ``flow/settings/stage_margins.tsv``::

    synth  -19.9  worst slack drop      m4-a  u_table.u_bank_7.u_ram/wd_in[4]
    place  +28.5  99th percentile loss  m4-a  u_table.u_bank_7.u_ram/wd_in[8]
    cts    +34.1  worst loss            m4-b  u_table.u_bank_2.u_ram/wd_in[63]

========  ============  ============  ===============================================================
Stage     margins-3     margins-4     What moved it
========  ============  ============  ===============================================================
synth     +7.3          -19.9         every routed block now keeps more than the estimate's +82.2 ps
place     +44.1         +28.5         repair to the margin leaves less slack for routing to take
cts       +19.9         +34.1         one endpoint of m4-b lost 34.1 ps to routing, the write data of
                                      bank 2, where the other two runs lost at most 17.6
========  ============  ============  ===============================================================

A negative synthesis margin means that no run routed worse than its synthesis estimate, so the synthesis gate
stops only a netlist whose estimate falls 19.9 ps below zero. Repair after the tree now aims for 36.1 ps, against
21.9 before. The three runs reached +70.0 to +79.6 ps after the tree with the old aim, so the new one is within
reach. The losses are the routed block's before the power recovery; the recovery then takes the block to the
guard band on purpose.

What was not covered
--------------------

- The three layouts were built before commit 5443702, which keeps every pin where release 1.0 has it. Their pins
  came from the pin placer, which on release 1.2's netlist moved 1,235 pins within their stretches. The release is
  built with the frozen pins and this table, and no run measured the table on frozen pins.
- Endpoints outside the 1,000 worst of a stage are not covered, as in margins-3.
