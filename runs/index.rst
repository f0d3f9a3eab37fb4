Runs
====

The table has one row per run that built the block to a stage and gave that stage's figures. WNS and TNS are setup
at SS in the functional mode, hold is the worst hold slack at FF, overflow is global-route overflow in tracks, and
DRC is the router's marker count. Cells is the standard-cell area in um2, tap cells included and fillers left out,
and Macros is the area of the 14 macros. In a layout the macros count at their LEF outlines (7,303 um2), and at
synthesis at their Liberty area (7,155 um2). A dash means the stage did not produce the figure. The first column
links each row's record, and the notes below the table say where each row's area comes from. Runs that measured
something else (stage margins, wire values, the time of CI) have records too, listed at the end.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells (um2)
     - Macros (um2)
   * - `synth-1 <synth-1.rst>`_
     - RTL before df1b66e
     - synthesis
     - met (estimate)
     - -
     - -
     - -
     - -
     - 12,478
     - 7,155
   * - `place-1 <place-1.rst>`_
     - 75a7a45
     - detailed placement, global route
     - +36.4
     - 0
     - -
     - 89
     - -
     - not restated (a)
     - 7,303
   * - `route-1 <route-1.rst>`_
     - RTL of 72d675a
     - ECO round, GDS
     - +52.2
     - 0
     - +7.3
     - 127
     - 0
     - 15,110
     - 7,303
   * - `signoff-1 <signoff-1.rst>`_
     - b1a4a74
     - whole sign-off, both modes
     - +52.2
     - 0
     - +7.3
     - 127
     - 0
     - 15,110
     - 7,303
   * - `rc-3 <rc-3.rst>`_
     - 03585d8
     - ECO round, GDS (fitted wire table and crowding, tree skew bound)
     - +61.8
     - 0
     - +3.9
     - 172
     - 0
     - not restated (b)
     - 7,303
   * - `ir-1 <ir-1.rst>`_
     - c4f9170 grid on the RTL of signoff-1
     - ECO round, GDS, ir check (register-file straps, M8 at 10.8 um)
     - +32.6
     - 0
     - +9.4
     - 170
     - 0
     - 15,312
     - 7,303
   * - `signoff-2 <signoff-2.rst>`_
     - 70f6bf0
     - make signoff from a clean checkout, whole sign-off
     - +53.3
     - 0
     - +9.4
     - 51
     - 0
     - 15,506
     - 7,303
   * - `signoff-3 <signoff-3.rst>`_
     - f1c8708
     - make signoff from a clean checkout, stopped after 10 checks
     - +37.5
     - 0
     - +7.8
     - 69
     - 0
     - 15,558
     - 7,303
   * - `estimates-1 <estimates-1.rst>`_
     - 7a2c6ea
     - ECO round, GDS (estimates on global routes)
     - +43.2
     - 0
     - +8.3
     - 122
     - 0
     - 15,618
     - 7,303
   * - `margins-3 <margins-3.rst>`_ m3-a
     - 6ac7ed9
     - ECO round, GDS, slack check (synthesis at 95%)
     - +51.6
     - 0
     - +8.3
     - 68
     - 0
     - 15,697
     - 7,303
   * - `margins-3 <margins-3.rst>`_ m3-b
     - 6ac7ed9
     - as m3-a, placement seed 2
     - +60.8
     - 0
     - +7.5
     - 55
     - 0
     - 15,751
     - 7,303
   * - `margins-3 <margins-3.rst>`_ m3-c
     - 6ac7ed9
     - as m3-a, placement seed 3
     - +68.4
     - 0
     - +8.9
     - 78
     - 0
     - 15,734
     - 7,303
   * - `release-1.0 <release-1.0.rst>`_
     - 5aaa653
     - make signoff from a clean checkout, whole sign-off (SIGNOFF PASS)
     - +99.6
     - 0
     - +8.3
     - 38
     - 0
     - 15,628
     - 7,303
   * - `release-1.1 <release-1.1.rst>`_
     - b9f1302
     - functional ECO on release 1.0's routed database (run eco-2), whole sign-off (SIGNOFF OPEN, goals)
     - +17.8
     - 0
     - +9.7
     - 344
     - 0
     - 16,508
     - 7,303
   * - `signoff-7 <signoff-7.rst>`_
     - da7d739
     - make signoff from a clean checkout, both releases (1.0 SIGNOFF PASS, 1.1 SIGNOFF OPEN, goals)
     - see note
     - 0
     - see note
     - -
     - 0
     - see note
     - 7,303
   * - `margins-4 <margins-4.rst>`_ m4-a
     - 20ba6a2
     - routed block before the power recovery, sign-off slack check
     - +102.3
     - 0
     - +9.4
     - 46
     - 0
     - 15,865
     - 7,303
   * - `margins-4 <margins-4.rst>`_ m4-b
     - 4855e3a
     - routed block before the power recovery, sign-off slack check
     - +111.5
     - 0
     - +8.7
     - 98
     - 0
     - 15,808
     - 7,303
   * - `margins-4 <margins-4.rst>`_ m4-c
     - 4855e3a
     - routed block before the power recovery, sign-off slack check
     - +121.2
     - 0
     - +9.3
     - 71
     - 0
     - 15,871
     - 7,303
   * - `release-1.2 <release-1.2.rst>`_ (signoff-8)
     - 99fba53
     - make signoff from a clean checkout: power recovery, whole sign-off (SIGNOFF FAIL, goals: a goal without its figure)
     - +3.8
     - 0
     - +8.6
     - 60
     - 0
     - 15,679
     - 7,303
   * - `margins-5 <margins-5.rst>`_ m5-a
     - 0844db6
     - routed block before the power recovery, sign-off slack check
     - +69.8
     - 0
     - +8.8
     - 21
     - 0
     - 15,750
     - 7,303
   * - `margins-5 <margins-5.rst>`_ m5-b
     - 0844db6
     - routed block before the power recovery, sign-off slack check
     - +93.8
     - 0
     - +5.8
     - 40
     - 0
     - 15,894
     - 7,303
   * - `margins-5 <margins-5.rst>`_ m5-c
     - 0844db6
     - routed block before the power recovery, sign-off slack check
     - +77.0
     - 0
     - +8.0
     - 60
     - 0
     - 15,812
     - 7,303
   * - `release-1.3 <release-1.3.rst>`_ (signoff-10)
     - 4042a5d
     - make signoff from a clean checkout, stopped in the sign-off after electrical failed (3 pins over the slew limit)
     - +7.9
     - 0
     - +9.4
     - 31
     - 0
     - 15,808
     - 7,303
   * - `release-1.3 <release-1.3.rst>`_ (signoff-11)
     - 603a730
     - make signoff from a clean checkout: power recovery with a slew margin, whole sign-off (SIGNOFF PASS)
     - +7.3
     - 0
     - +9.3
     - 31
     - 0
     - 15,808
     - 7,303

The single Area column that this table had before held the standard cells alone for place-1 and the cells with the
macros from route-1 on. Every row was restated as follows.

* synth-1. Cell area before the scan swap, from the record (13,334 um2 with scan twins). The former 14,033 um2 is
  in neither the record nor any kept log.
* place-1 (a). The record gives no placed cell area, and the run's database and logs are gone. The former
  12,546 um2 is the Liberty area of the synthesized 92,491-cell netlist before the scan swap (13,402 um2 with scan
  twins, as in the record), not a placed figure.
* route-1. The record's 22,413 um2 of "standard cells" is the layout's design area, macros included, so the row
  takes 22,413 less 7,303. The run's own logs are gone.
* signoff-1. From the run's final DEF, which survives, with 14,804 um2 of logic cells (the record's cell area) and
  306 um2 of tap cells, 22,413 um2 with the macros. The record gives no overflow, so the 127 tracks are route-1's,
  carried over unchecked.
* rc-3 (b). The record gives no area for its third layout, whose logs are gone, and its build folder now holds the
  second database of rc-2. The former 22,648 um2 could not be traced. The timing, overflow and DRC figures are in
  the ir-1 record's Before column.
* ir-1. From the logs of the layout on which the ir check passed, 22,615 um2 with the macros, and the record's After
  column for the other figures. The row formerly held +53.3 ps, +9.4 ps, 51 tracks and 22,816 um2, which are the
  figures the record quotes for the same grid on the RTL of commit c4f9170, with no area given there.
* signoff-2. From the run's final log, 22,810 um2 with the macros (the row formerly read 22,816), of which 307 um2
  are tap cells. The sign-off's own cell area, 15,199 um2, leaves the tap cells out.
* release-1.0. From the flow's routed log, without fillers. The sign-off's own cell area, 15,321 um2, leaves the
  tap cells out.
* release-1.1. From the ECO's change report (23,811 um2 with the macros), without fillers. The sign-off's own
  cell area, 16,201 um2, leaves the tap cells out. The overflow is that of the ECO's incremental global route, with
  no gcell edge short of tracks.

* margins-4, margins-5, release-1.2 and release-1.3. From the flow's finish logs of ``12_final`` (margin runs)
  and ``14_final`` (releases 1.2 and 1.3, after the power recovery), without fillers. The sign-off's own cell area
  of release 1.3, 15,501 um2, leaves the tap cells out; its slack check read +7.5 ps of setup and +9.3 ps of hold. The sign-off's own cell area of release 1.2, 15,372 um2, leaves
  the tap cells out. The timing is the flow's own on its OpenRCX SPEF, which on these blocks is within 1 ps of the
  sign-off slack check at the worst endpoint (+102.2, +111.7, +121.6 and +4.7 ps in sign-off). The overflow is that
  of the routing stage's global route.

The timing figures of signoff-1 are the sign-off slack check's, as its record gives them, and route-1's record does
not say which timing gave its figures. Every other layout row has the flow's own timing, at placement for place-1
and of the routed block for the rest. For signoff-2 the sign-off slack check gave +71.8 ps of setup and +9.1 ps of
hold, for release 1.0 (run signoff-5) +111.0 ps and +8.1 ps, and for release 1.1 (run signoff-6) +35.8 ps and
+9.6 ps. Run signoff-7 rebuilt both layouts from a clean checkout and gave the same sign-off figures as signoff-5 and
signoff-6: +111.0 ps and +8.1 ps and 15,321 um2 of cells for release 1.0, +35.8 ps and +9.6 ps and 16,201 um2 for
release 1.1; its record does not restate the flow's own figures.

Other records
-------------

* `margins-1 <margins-1.rst>`_. The slack that routing takes from the 1,000 worst endpoints after synthesis,
  placement and the clock tree, on the layout of commit 833f590 with the platform's wire values. It is the first
  full run behind the stage margin table.
* `margins-2 <margins-2.rst>`_. The same measurement on the flow of commit e661d7e, with the fitted wire table, its
  crowding factors and the tree's skew bound. It is the second full run.
* `rc-1 <rc-1.rst>`_. The first fit of the per-layer wire resistance and capacitance to extraction on a routed block
  made from commit 72d675a, and its check on the nets longer than 20 um.
* `rc-2 <rc-2.rst>`_. The second fit, with clock nets judged apart and the layer capacitances fitted to wire delay,
  checked on two routed databases of commit b1a4a74.
* `ci-2 <ci-2.rst>`_. The time of ``.ci/run`` from a fresh clone at commit afd2b8d, against run ci-1 at commit
  e661d7e, which has no record of its own and is described in this one.
* `rc-4 <rc-4.rst>`_. The layer RC table judged again on the routed block of release 1.0 and on that of margin run
  m3-a, and the router's extraction set against the sign-off extraction.
* `mutants-1 <mutants-1.rst>`_. Testbench cases for the survivors of the mutants check of release 1.0, and the
  mutants, bench and coverage checks before and after them.
* `buffer-1 <buffer-1.rst>`_. The causes of the write-back buffer's dropped updates in a random order, on copies of
  the RTL of commit e2a3cbe with more entries or another service order, which set release 1.1's buffer.
* `ci-3 <ci-3.rst>`_. Where CI's time went at commit 69b2f00 (one inlined testbench function compiled in each of
  three builds), and the bench, coverage and mutants checks with each test forked, and run ci-7, the whole ``.ci/run``
  with the fix and the ECO's bench, 859 s, and run ci-8, the same from a fresh clone at commit da7d739 on a new
  machine, 917 s.
* `extract-1 <extract-1.rst>`_. Why the router's extraction held 8.6% more net capacitance than the sign-off's on
  one layout, which of the two is faithful by hand-worked nets, and the flow's move to the sign-off's extractor.
* `rc-5 <rc-5.rst>`_. The layer RC table fitted to OpenRCX on release 1.2's routed block and judged there and on
  release 1.0's.
* `corr-1 <corr-1.rst>`_. The flow's extraction and timing set against sign-off's on release 1.2's routed blocks,
  before and after the power recovery.
* `eco-1 <eco-1.rst>`_. Runs eco-1 and eco-2, the functional ECO of release 1.1 on the routed database of release
  1.0: the first with the sixteen-entry buffer, stopped at global routing, and the second with the replay drain
  alone, whose database release 1.1 is.
* `models-1 <models-1.rst>`_. The hop-protocol models and the reference model with the replay bit checked at the
  claim instead of the return, and what the testbench reaches of that rule.
* `margins-5 <margins-5.rst>`_. The stage margin table measured again on release 1.3's netlist, with the placement
  row covering the largest loss, in runs m5-a to m5-c.
