Wire values for pre-route estimates
===================================

This is the first of the runs that fit the per-layer wire resistance and capacitance of ``flow/layer_rc.tcl`` to
OpenRCX on the routed block and check them. The source is the routed database ``12_final.odb`` of the back-end
stages (SHA-256 beginning 76de8684903f3f63, the same layout as ``10_final.odb`` because the ECO round changed
nothing). It was made from commit 72d675a with the back-end stage scripts of that time, which were not yet
committed. We ran::

    make rc-fit RC_RUN=rc-1 RC_DATABASE=build/rc/source/12_final.odb
    make rc-check RC_DATABASE=build/rc/source/12_final.odb
    make rc-check-bad RC_DATABASE=build/rc/source/12_final.odb

The database was copied to ``build/rc/source`` first, so that a new back-end run could not change it under us.
Each run takes about 65 s with 4 threads and peaks at 1.5 GB.

Method
------

``scripts/rc_correlate.tcl`` extracts the block with the kit's ``rcx_patterns.rules`` and computes, for every net,
two wire delays at its worst sink:

- from extraction, the Elmore delay of the extracted resistor network, with each node's capacitance to ground and
  its couplings to other nets counted as ground;
- from a table, the Elmore delay of the routed wire itself, with each segment's resistance and capacitance taken
  from the table for its layer and length, and each via's resistance from the table for its cut.

Both add the Liberty capacitance of the sink pins at the slow corner. The routed tree is rebuilt from the wire's
centre lines, split wherever another segment or a via meets them, and joined to every pin shape that holds one
of their ends. Of the 111,405 routed nets, 16,459 are longer than 20 um (15,707 signal and 752 clock nets), and
every one of them joins all its sinks to its driver in both networks. The error of a net is its table delay over
its extracted delay, less one. The mean error is the signed mean of these errors.

The fit is a least-squares fit over the same 16,459 nets: the extracted total resistance of each net against its
length on each layer and its vias on each cut, and the extracted total capacitance against its length on each
layer. The ``set_wire_rc`` values for placement are the sums of the extracted totals of all routed signal nets,
and of all clock nets, over their routed length.

Table
-----

=====  ================  =============  ====  ==============
Layer  R (kilohm/um)     C (fF/um)      Cut   R (kilohm)
=====  ================  =============  ====  ==============
M2     0.029693          0.28505        V1    0.017143
M3     0.031277          0.17008        V2    0.017020
M4     0.018031          0.20560        V3    0.017040
M5     0.018990          0.19816        V4    0.011662
M6     0.011880          0.18343        V5    0.011664
M7     0.012509          0.17522        V6    0.0080782
=====  ================  =============  ====  ==============

For placement, signal wires take 0.043869 kilohm/um and 0.19653 fF/um, and clock wires 0.039810 kilohm/um and
0.15358 fF/um. The platform's M2 resistance is about 1.5 times the extracted one. The fit of the net totals
reports::

    fit of the net totals of resistance: mean -0.00%, mean of abs 0.02%, within 15% 100.0%
    fit of the net totals of capacitance: mean +4.36%, mean of abs 13.37%, within 15% 69.1%

Resistance fits exactly because extraction prices it by layer and length alone. Capacitance does not, as the
results below show.

Results
-------

============================  ===========  ===========  ============  =============
Table                         Nets         Mean error   Mean of abs   Within 15%
============================  ===========  ===========  ============  =============
Platform (``setRC.tcl``)      all          +1.43%       9.42%         81.5%
Platform (``setRC.tcl``)      signal       +0.95%       9.28%         82.2%
Platform (``setRC.tcl``)      clock        +11.58%      12.30%        66.8%
Fitted (``layer_rc.tcl``)     all          +1.42%       7.93%         87.9%
Fitted (``layer_rc.tcl``)     signal       +0.89%       7.70%         88.8%
Fitted (``layer_rc.tcl``)     clock        +12.52%      12.74%        69.1%
============================  ===========  ===========  ============  =============

::

    pass  mean error: +1.42% over 16459 nets, layer_rc.tcl (under 5% either way)
    FAIL  share within 15%: 87.9% of the nets, layer_rc.tcl (at least 90%)
    rc_correlate: 1 of 2 bars missed

The fitted table meets the mean error and misses the share within 15% by 2.1 points, so ``make rc-check`` fails.
Read as the mean of the absolute errors, the mean error would be 7.93% and missed as well.
The cause is the spread of capacitance from net to net, which no per-layer value can follow. The extracted
capacitance per routed um of the long nets runs from 0.152 to 0.232 fF/um between the 10th and 90th percentile,
depending on the neighbours that each wire couples to. When the script scales each net's table capacitance to
that net's extracted total (the "per-net C" lines of the report), 100.0% of the nets fall within 15% at a mean
error of -0.33%. The rebuilt trees, the resistance and the place of the capacitance along the wire are therefore
sound, and what is left is the total capacitance of each net.

Clock nets come out 12.5% high with the per-layer values, because they carry about a quarter less capacitance per
um than signal nets (0.153 against 0.200 fF/um at the median). The clock values for placement are taken from the
clock nets alone, so they do not carry this offset.

The check fails as it must on a bad table. ``tests/cases/layer_rc_m3_doubled.tcl`` is the fitted table with the
M3 capacitance doubled::

    FAIL  mean error: +10.55% over 16459 nets, layer_rc_m3_doubled.tcl (under 5% either way)
    FAIL  share within 15%: 68.7% of the nets, layer_rc_m3_doubled.tcl (at least 90%)

Open
----

- The share within 15% is not met. Meeting it needs either a looser bar for the per-layer table or an estimate
  that knows the wiring density around each net.
- The fit and the check use the same nets of the one routed database there is. The table should be checked on the
  next routed run before it is trusted beyond this layout.
- The placement values are not checked against extraction through the placement estimate. A one-off look found the
  placement estimate's wire length at 96% of the routed length over the long signal nets, so placement estimates
  with these values will be about 4% low.
- M1, the supply layers and their cuts are not in the table. The flow keeps the platform's values for them.
