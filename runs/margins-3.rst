Stage margin table
==================

These are the three full runs behind the stage margin table ``flow/settings/stage_margins.tsv``, made on the
final flow of commit 6ac7ed9: synthesis at 95% of the period, estimates on global routes from placement on, and
the routed slack taken from the sign-off command's timing. The table did not exist yet, so the gates were off and
repair aimed for zero slack, as the flow does without a table. Each run was made from a clone of its own with
8 threads and 4 sign-off jobs::

    make margins-run MARGINS_RUN=m3-a
    make margins-run MARGINS_RUN=m3-b PLACE_SEED=2
    make margins-run MARGINS_RUN=m3-c PLACE_SEED=3
    make margins-table MARGINS_RUNS="m3-a m3-b m3-c"

How the runs differ
-------------------

The three runs share the netlist (dump SHA-256 beginning fbd7cc13e23bf2bb) and differ only in the seed of global
placement. A new seed moves every cell and so every wire, tree branch and repair decision after it, which is what
a block sees between two closure commits whose netlists differ by a few gates. The routed ``12_final.def`` files
begin 87c88458b9ad3b51, 2b03ac1702a9737d and 25ff4c44808b442b. The last column of the table in the specification
names the run that set each margin, and it is a different run for each stage.

The sign-off slack check passed 36 of 36 items in each run, in 27 to 30 minutes.

================================  ========  ========  ========
Figure (ps)                       m3-a      m3-b      m3-c
================================  ========  ========  ========
Synthesis estimate, worst setup   +71.5     +71.5     +71.5
After repair on the placement     +29.6     +57.0     +54.5
After the tree                    +25.4     +28.2     +22.2
Routed setup at SS, sign-off      +64.2     +74.1     +77.0
Routed hold at FF, sign-off       +7.9      +7.1      +8.8
================================  ========  ========  ========

Losses
------

Stage slack minus sign-off routed slack over the 1,000 worst setup endpoints of each stage, in ps. The synthesis
line is the layout timer's view of the netlist without wires, which the table does not use (specification,
*Stage margins*).

====================  ======  ======  ======  ======  ======
Run, stage            Mean    Median  90th    99th    Worst
====================  ======  ======  ======  ======  ======
m3-a, synthesis dump  +42.1   +51.9   +92.9   +110.9  +126.4
m3-a, placement       -33.0   -25.2   -0.3    +18.0   +30.3
m3-a, tree            -54.0   -41.0   -15.5   +0.3    +14.9
m3-b, synthesis dump  +23.4   +30.6   +79.0   +103.1  +119.5
m3-b, placement       -17.4   -17.9   +11.9   +39.0   +61.6
m3-b, tree            -49.0   -48.0   -33.9   -25.1   +19.8
m3-c, synthesis dump  +36.6   +49.1   +87.6   +109.5  +125.6
m3-c, placement       -4.7    -3.9    +21.3   +44.0   +57.7
m3-c, tree            -45.5   -43.2   -33.4   -24.5   -8.7
====================  ======  ======  ======  ======  ======

The table::

    synth  +7.3   worst slack drop      m3-a  u_table.u_bank_4.u_ram/wd_in[40]
    place  +44.1  99th percentile loss  m3-c  u_trainer.g_entry[7].bank[2]$_DFFE_PP_/D
    cts    +19.9  worst loss            m3-b  u_table.u_bank_3.u_ram/wd_in[34]

After the tree the estimate is pessimistic on almost every endpoint, by 41 to 48 ps at the median, because
repair after routing still gains on the worst paths. The loss that sets the tree's margin is the write data of
bank 3 in m3-b, the one endpoint of the three runs that lost more than 15 ps. At placement the 99th percentile
moved from +18.0 to +44.0 ps between the seeds, and so did the slack after repair (+29.6 to +57.0 ps): placement
varies more than the tree.

With repair aiming for zero, the default seed (m3-a) would have stopped at the placement gate (+29.6 ps against
+44.1 ps). Repair on the placement and after the tree now aims for the table's margin and 2 ps more. With the
table the default seed reaches +87.9 ps after placement and +71.6 ps after the tree (below). The price is in
leakage: the routed block of the release build has 10,288 SLVT cells against 3,964 in m3-a, and 3.12 mW of
leakage at SS against 2.70 mW, for 0.4% less cell area.

The gates on a bad input
------------------------

``make gate-bad`` raises the synthesis margin of a copy of the table to one clock period and must see synthesis
stopped. On the synthesis of the release commit 5aaa653::

    case: the synth margin raised to +1250.0 ps, one clock period
    stage gate synth: FAIL, worst setup slack +71.469 ps is below the synthesis margin of +1250.0 ps (build/gates/margin_raised.tsv)
    gate-bad: the gate stopped synthesis on the raised margin, as it must

``make margins-table-bad`` saw two runs refused::

    margin_table: FAIL 2 runs given, the table needs at least 3
    margins-table-bad: the generator refused two runs, as it must

The release build of commit 5aaa653 passed all three gates with the table::

    stage gate synth: pass, worst setup slack +71.469 ps, synthesis margin +7.3 ps (flow/settings/stage_margins.tsv)
    stage gate place: pass, worst setup slack +87.927 ps, placement margin +44.1 ps (flow/settings/stage_margins.tsv)
    stage gate cts: pass, worst setup slack +71.618 ps, clock tree margin +19.9 ps (flow/settings/stage_margins.tsv)

Not run or not covered
----------------------

- The runs were made with repair aiming for zero slack, and the release flow aims for the margins. The release
  run's own losses are compared with the table in its record.
- Only the functional mode is measured. Shift-mode setup paths have more than twice the slack.
- Endpoints outside each stage's 1,000 worst are not covered by the margins.
