Stage margin table of release 1.3
=================================

The placement row of the table of run margins-4 was the 99th percentile loss (+28.5 ps), so a placement that passed
its gate could route below zero on one of its ten worst endpoints: m4-b lost 49.3 ps on one. The placement row now
covers the largest loss over the runs, as the tree row does (``scripts/margin_table.py``), and the table was
measured again on release 1.3's netlist, whose trainer and register port changed. Each run built its own layout
folder with four threads and the gates off, repair aimed for the margins of margins-4 and 2 ps more, and its
sign-off slack check ran with four jobs on ``12_final``, the routed block before the power recovery::

    make margins-run MARGINS_RUN=m5-a LAYOUT_DIR=build/margins/m5-a/layout LAYOUT_THREADS=4 SIGNOFF_JOBS=4 STAGE_GATES=off
    make margins-run MARGINS_RUN=m5-b PLACE_SEED=2 (otherwise as m5-a)
    make margins-run MARGINS_RUN=m5-c PLACE_SEED=3 (otherwise as m5-a)
    make margins-table MARGINS_RUNS="m5-a m5-b m5-c"

The runs were made at commit 0844db6, whose flow equals that of the release but for the table itself, and they
keep release 1.0's pins, which the runs of margins-4 did not. The three share the netlist (synthesis dump SHA-256
beginning 3160e2452f16cae8) and differ in the seed of global placement. Their slack checks passed 36 of 36 items
each, in 909 to 981 s with the three side by side.

================================  ========  ========  ========
Figure (ps)                       m5-a      m5-b      m5-c
================================  ========  ========  ========
Synthesis estimate, worst setup   +68.1     +68.1     +68.1
After repair on the placement     +78.0     +96.2     +77.0
After the tree                    +46.8     +48.4     +53.8
Routed setup at SS, sign-off      +69.9     +94.3     +77.0
Routed hold at FF, sign-off       +8.8      +5.9      +8.0
================================  ========  ========  ========

Stage slack minus sign-off routed slack over the 1,000 worst setup endpoints of each stage, in ps:

===============  ======  ======  ======  ======  ======
Run, stage       Mean    Median  90th    99th    Worst
===============  ======  ======  ======  ======  ======
m5-a, placement  -19.7   -10.8   +21.8   +39.6   +59.8
m5-a, tree       -35.7   -30.4   -18.7   -2.8    +20.3
m5-b, placement  -11.7   -4.3    +14.8   +30.2   +42.7
m5-b, tree       -32.3   -32.7   -2.7    +25.7   +38.9
m5-c, placement  -12.6   -4.8    +20.2   +35.7   +51.8
m5-c, tree       -35.0   -23.9   -2.0    +13.0   +27.4
===============  ======  ======  ======  ======  ======

The table, now ``flow/settings/stage_margins.tsv``::

    synth  -1.7   worst slack drop  m5-a  u_table.u_bank_1.u_ram/wd_in[36]
    place  +59.9  worst loss        m5-a  u_table.u_bank_1.u_ram/wd_in[36]
    cts    +38.9  worst loss        m5-b  u_trainer.update_hit[14]$_DFF_P_/D

========  ============  ============  ===============================================================
Stage     margins-4     margins-5     What moved it
========  ============  ============  ===============================================================
synth     -19.9         -1.7          the estimate fell from +82.2 to +68.1 ps with the trainer's new
                                      read decision, and m5-a routed to +69.9
place     +28.5         +59.9         the largest loss in place of the 99th percentile (which is
                                      +39.6 here), set by one write-data pin of bank 1 in m5-a
cts       +34.1         +38.9         one trainer register of m5-b lost 38.9 ps to routing
========  ============  ============  ===============================================================

Each run passes the new gates, with 17.1 ps or more to spare after placement and 7.9 ps or more after the tree. The
release layout, whose repair aims for the new margins (61.9 and 40.9 ps), showed +111.7 ps after placement and
+84.4 ps after the tree.

What was not covered
--------------------

- The runs repaired towards the margins of margins-4, and the release repairs towards these, so its stages keep
  more slack than the runs did and routing may take a different share of it.
- Endpoints outside the 1,000 worst of a stage are not covered, as before.
- The runs used four layout threads and the release eight, so their layouts are not the release's.
- The three make calls were started together on a fresh build folder. The set-up stage's content stamp was written
  by all three at once, so each of them ran the set-up and synthesis again in the same folders. The netlist that
  the three floorplans read was checked afterwards against a synthesis into a folder of its own (SHA-256 equal), but
  the flow has no lock against make calls that share the set-up or synthesis folder.
