Slack taken by routing at each stage
====================================

This run measures how much slack the routed, extracted block takes from the endpoints that look worst at three
earlier stages: synthesis, detailed placement and the clock tree. For each stage we take the 1,000 endpoints with
the least slack there and subtract the slack of the same endpoint on the routed block, so a positive difference is
slack that the later stages and the real wires took away. Setup is timed at the slow corner and hold at the fast
one, both in the functional mode. This is the first of the three full runs that the stage margins are to be taken
from.

The databases were copied to ``/var/cache/lap-margins/source`` first, so that a new build could not change them
under us. Every input that the stages' stamps list matches commit 833f590, and the stamps join the netlist to the
routed database stage by stage. The routed database is the one that rc-1 used.

==================  ================
File                SHA-256 begins
==================  ================
``lap.v``           dab249f332103cf8
``6_place.odb``     ccc70fe5fe4e1744
``8_cts.odb``       2b8bae6fe041572a
``12_final.odb``    76de8684903f3f63
``12_final.spef``   74ec61fd7f6c94d4
==================  ================

We ran::

    make margins MARGINS_SOURCE=/var/cache/lap-margins/source MARGINS_NETLIST=/var/cache/lap-margins/source/lap.v
    make margins-bad MARGINS_SOURCE=/var/cache/lap-margins/source MARGINS_NETLIST=/var/cache/lap-margins/source/lap.v

The four timing runs take 23 s together with 4 threads, and the routed one peaks at 2.0 GB.

Method
------

``scripts/stage_margins.tcl`` times one stage and writes the worst slack of every timed endpoint, over all its path
groups, to a TSV file that ends with a count of its endpoints. ``scripts/stage_margins.py`` joins each stage's file
with the routed one. It fails when a file is missing, cannot be read or was cut short, when a stage has fewer than
1,000 timed endpoints, or when one of the 1,000 is not timed on the routed block. Given a placement dump cut short
in its tenth endpoint line (``tests/cases/margins_cut_short.tsv``), it fails as it must::

    stage_margins: FAIL tests/cases/margins_cut_short.tsv: no closing line, the dump was cut short after 13 whole lines

================  ===========================  ===========  ==========================================
Stage             Input                        Clocks       Wires
================  ===========================  ===========  ==========================================
Synthesis         synthesized netlist          ideal        none, pin capacitance only
Placement         ``6_place.odb``              ideal        placement estimate, values of ``wires.tcl``
Clock tree        ``8_cts.odb``                propagated   placement estimate, values of ``wires.tcl``
Routed            ``12_final.odb``             propagated   extracted, ``12_final.spef``
================  ===========================  ===========  ==========================================

The synthesis stage is the synthesized netlist with no wire model at all, which the layout tool allows. It is not
the synthesis tool's own estimate, which counts wires by fan-out and reports a worst setup slack of -133.0 ps
where the bare netlist has +21.1 ps.

The port budgets count from the register nearest the mean clock arrival at the time the constraints are read, so
the script reads them where the flow does. At the clock tree they are read again on estimated wires, and for the
routed block before the extracted wires. Each dump then gives the worst slack of its stage's own log.

==========  ==================  ==================
Stage       Setup, log / dump   Hold, log / dump
==========  ==================  ==================
Placement   +36.40 / +36.405    not in the log / -9.667
Clock tree  +29.83 / +29.831    +10.00 / +10.001
Routed      +22.58 / +22.582    +5.05 / +5.046
==========  ==================  ==================

Results
-------

Differences in ps, stage slack minus routed slack, over the 1,000 worst endpoints of each stage. The last three
columns are the share of those endpoints that lost more than 10, 20 and 50 ps.

==========  =====  ======  ======  ======  ======  ======  =======  =======  =======
Stage       Check  Mean    Median  90th    99th    Worst   > 10 ps  > 20 ps  > 50 ps
==========  =====  ======  ======  ======  ======  ======  =======  =======  =======
Synthesis   setup  +14.8   +39.5   +119.6  +192.5  +208.7  62.8%    58.7%    44.6%
Synthesis   hold   -44.1   -48.9   -23.4   -21.2   -20.0   0.0%     0.0%     0.0%
Placement   setup  -5.2    -17.1   +75.2   +101.2  +110.5  34.9%    32.0%    23.3%
Placement   hold   -34.8   -40.8   -15.9   -5.9    +4.6    0.0%     0.0%     0.0%
Clock tree  setup  +44.3   +56.3   +88.7   +129.2  +144.9  78.5%    74.7%    55.9%
Clock tree  hold   -9.2    -2.9    +0.1    +1.4    +2.1    0.0%     0.0%     0.0%
==========  =====  ======  ======  ======  ======  ======  =======  =======  =======

The endpoints that lost most setup slack are in ``u_trainer`` and ``u_hop_buffer``::

    synthesis   +208.7  u_trainer.g_entry[2].word[2]$_DFF_P_/D (261.1, 52.4)
    synthesis   +206.4  u_hop_buffer.entry_window_edge[73]$_SDFF_PP0_/D (262.5, 56.1)
    placement   +110.5  u_hop_buffer.entry_window_edge[65]$_SDFF_PP0_/D (152.6, 42.1)
    placement   +106.0  u_trainer.g_entry[3].word[47]$_DFF_P_/D (160.6, 54.6)
    clock tree  +144.9  u_trainer.g_entry[2].word[2]$_DFF_P_/D (197.3, 52.4)
    clock tree  +139.0  u_trainer.g_entry[0].word[16]$_DFF_P_/D (187.3, 48.3)

The largest hold losses are +4.6 ps at placement and +2.1 ps at the clock tree, both on scan inputs (SI). The
five worst of each are in ``build/margins/margins.txt``.

What the table means
--------------------

Hold is simple. Repair after the tree and after global routing pads every short path, so the routed block has
more hold slack than synthesis and placement show. Of the clock tree stage's 1,000 worst, none has lost more than
2.1 ps.

The setup columns mostly do not measure the wire estimate. The 1,000 worst endpoints reach far into slack that
met (up to 265.9 ps at synthesis, 161.0 ps at placement and 198.5 ps at the clock tree), and the repair after
global routing spends slack on such paths for area and Vt. By its log it resized 30,467 cells (9,790 up, 3,771
down and 16,906 to another Vt) and then added 2,282 hold buffers. The worst loss at the clock tree is an example.
The path to ``u_trainer.g_entry[2].word[2]`` had 197.3 ps, and on the routed block seven of its gates (OA211x2,
AO221x1, AO32x1, AND5x1 and OR5x1 among them) are RVT where they were LVT. Sorted by their slack at the tree, the
endpoints near the limit gained and the others lost:

=====================  =========  =========  ==========  ============
Slack at the tree      Endpoints  Mean loss  Worst loss  Lost > 20 ps
=====================  =========  =========  ==========  ============
under 50 ps            17         -32.1      +26.0       6%
50 to 100 ps           60         -10.2      +51.2       13%
100 to 150 ps          322        +49.5      +101.1      88%
150 ps and more        601        +49.1      +144.9      76%
=====================  =========  =========  ==========  ============

To separate the wires from the changes, we also timed the routed database the way the clock tree stage is timed,
on placement estimates with propagated clocks::

    make margins MARGINS_SOURCE=/var/cache/lap-margins/source MARGINS_NETLIST=/var/cache/lap-margins/source/lap.v \
      MARGINS_CTS=/var/cache/lap-margins/source/12_final.odb MARGINS_DIR=build/margins/final-estimate

Its clock tree row compares the same netlist on estimated and on extracted wires. Over its own 1,000 worst setup
endpoints the estimate is 8.3 ps pessimistic on average, the 99th percentile loss is +26.1 ps and the worst is
+29.0 ps, and 3.2% lose more than 20 ps. For hold the mean is -0.9 ps and the worst +8.4 ps. A one-off join of
these dumps with those above splits the mean setup loss of each stage's 1,000 endpoints in two:

==========  =========  ===================  ==========================
Stage       Mean loss  Later stages         Estimate against extraction
==========  =========  ===================  ==========================
Synthesis   +14.8      -8.2                 +23.1
Placement   -5.2       -22.0                +16.8
Clock tree  +44.3      +45.2                -0.9
==========  =========  ===================  ==========================

For the stage margins, the 1,000-worst figures therefore say more about how much slack the route stage's repair
takes back than about the wires. Within 100 ps of the limit at the tree, no endpoint lost more than 51.2 ps, and
the wire estimate alone missed by at most 29.0 ps on the final netlist.

Open
----

- This is one full run of the three. The spread between runs is not known yet.
- Only the functional mode is timed. The shift mode and its constraints are not.
- The routed slack is the layout tool's timing on the flow's own extraction. The sign-off timing was not run.
- The estimates use the values of ``wires.tcl`` (the platform's, with M8 and M9 mended), not the fitted table of
  rc-1, which the flow does not use yet.
- The placement database was made with the slow corner alone. Here it is timed at both corners with the wire
  values of the later stages, and its setup slack agrees with its own log.
- The split of the mean loss is a one-off join and is not part of ``make margins``.
- Percentiles are nearest-rank over the 1,000 differences.
