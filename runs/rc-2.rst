Wire values for pre-route estimates, second fit
===============================================

The block's pre-route estimates take their wire resistance and capacitance from ``flow/layer_rc.tcl``, which is
fitted to OpenRCX on the routed block. The first fit (rc-1, *Wire values for pre-route estimates*) met the mean
error and missed the share of nets within 15% at 87.9%. In this run we changed how the capacitance is fitted and
how clock nets are judged, wired the table into the flow, and checked it on a second routed database.

Both databases come from commit b1a4a74. The first is ``12_final.odb`` of the flow with the platform's values
(SHA-256 beginning 76de8684903f3f63), the same layout that rc-1 used. The second (9e66e38b65359ccf) comes from
the same flow with the fitted table in place, so placement, the clock tree and routing all moved. We ran::

    make layout-eco layout-route-estimate
    cp build/layout/12_final.odb build/rc/source/
    make rc-fit RC_RUN=rc-2 RC_DATABASE=build/rc/source/12_final.odb
    make rc-check-bad RC_DATABASE=build/rc/source/12_final.odb
    make layout-eco layout-route-estimate
    cp build/layout/12_final.odb build/rc/second/
    make rc-check RC_DATABASE=build/rc/second/12_final.odb

With 4 threads the fit takes about 45 s and the check 30 s.

What spreads the capacitance
----------------------------

Extraction splits each net's capacitance into a part to ground and a part coupled to other nets. Over the long
nets of the first database they come out as follows, in fF per routed um:

=======  ======  =======================  =======================
Nets     Count   To ground, 10/50/90%     Coupled, 10/50/90%
=======  ======  =======================  =======================
Signal   15,707  0.098 / 0.132 / 0.163    0.026 / 0.064 / 0.106
Clock    752     0.104 / 0.132 / 0.164    0.000 / 0.017 / 0.045
=======  ======  =======================  =======================

The part to ground is the same for both kinds. The coupled part is what sets one signal net apart from another, and
clock nets carry about a quarter of it. Only 40 of the 1,245 clock nets have the tree's double-spacing rule, yet
the others, leaves and trunks alike, show the same low coupling, so the router evidently keeps other wires away
from every clock net. Any per-layer value that suits signal wires therefore prices clock nets 12 to 13% high. With
each net's capacitance scaled to its extracted total, 100.0% of the nets on the first database fall within 15%, so
the resistance and the rebuilt trees are sound and the miss lies in the total capacitance alone, as rc-1 found.

Method
------

Clock nets are now judged apart. Their resistance comes from the layer and via values of the table, because the
rule spaces their wires without widening them, and their capacitance is the clock value of ``set_wire_rc -clock``
on every layer. That value is the extracted capacitance of all routed clock nets over their routed length, as in
rc-1, and it is the value that OpenROAD's placement estimates use for clock wires. Clock nets take no part in the
fit of the layer capacitances.

The layer capacitances are fitted to the wire delay of the signal nets rather than to their totals. Capacitance
near the driver adds almost nothing to the wire delay, while capacitance at a sink adds the whole path
resistance, so the delay weights each layer by where it lies on the path. With the resistance fixed, the Elmore
delay at a sink is linear in the six capacitances. The script therefore works out, for every sink, the delay of
the pin capacitance alone and that of 1 fF/um on each layer, and fits the capacitances to the extracted delay at
the worst sink. The fit minimizes the sum of the absolute relative errors, by reweighted least squares starting
from the fit of the totals and taking the worst sink anew at every pass (50 passes to settle within 1e-6). The
error is relative because the target counts nets, where a fit of totals gives the long nets most of the weight.
It is absolute rather than squared because a relative error runs from -100% upwards without bound, and squares
pull the fit low. A one-off squared fit of the relative delay error came out at -1.5% on the signal nets.

Resistance is fitted as before, by least squares on the extracted totals of all long nets, which it matches to
0.02%.

Table
-----

=====  =============  ===============  ===============  ====  ==========
Layer  R (kilohm/um)  C, rc-2 (fF/um)  C, rc-1 (fF/um)  Cut   R (kilohm)
=====  =============  ===============  ===============  ====  ==========
M2     0.029693       0.28027          0.28505          V1    0.017143
M3     0.031277       0.17247          0.17008          V2    0.017020
M4     0.018031       0.20825          0.20560          V3    0.017040
M5     0.018990       0.19918          0.19816          V4    0.011662
M6     0.011880       0.18264          0.18343          V5    0.011664
M7     0.012509       0.16833          0.17522          V6    0.0080782
=====  =============  ===============  ===============  ====  ==========

The resistances and the placement values are those of rc-1 (signal wires 0.043869 kilohm/um and 0.19653 fF/um,
clock wires 0.039810 kilohm/um and 0.15358 fF/um). No capacitance moved by more than 4% (M7). The fit reports::

    net totals of capacitance with the fit: mean +3.27%, mean of abs 12.76%, within 15% 71.3%
    wire delay of 15707 signal nets with the fit, 50 passes: mean +0.84%, mean of abs 7.69%, within 15% 88.7%

Results
-------

The first database has 16,459 nets over 20 um (15,707 signal, 752 clock) and the second 17,105 (16,362 and 743).
The share is that of nets within 15%, and "layers only" is the same table with the clock nets judged on the layer
values, as rc-1 judged them.

==================  =======  ============  =============  =============  ==============
Table               Nets     Mean, first   Share, first   Mean, second   Share, second
==================  =======  ============  =============  =============  ==============
rc-2                all      +0.83%        89.1%          +1.22%         88.4%
rc-2                signal   +0.84%        88.7%          +1.18%         88.2%
rc-2                clock    +0.60%        95.7%          +2.08%         94.2%
rc-2, layers only   all      +1.35%        88.0%          +1.71%         87.1%
rc-2, layers only   clock    +12.04%       71.4%          +13.32%        64.7%
rc-1                all      +0.88%        89.1%          +1.28%         88.6%
Fit of the second   all      -             -              +0.75%         88.5%
Platform            all      +1.11%        82.5%          +1.69%         81.5%
==================  =======  ============  =============  =============  ==============

On the second database::

    pass  mean error: +1.22% over 17105 nets, layer_rc.tcl (under 5% either way)
    FAIL  share within 15%: 88.4% of the nets, layer_rc.tcl (at least 90%)
    rc_correlate: 1 of 2 bars missed

Judging the clock nets on their own value lifts them from 71% to 96% within 15%, and the whole share by 1.1
points. The delay fit does not move the share. The rc-1 table, judged the same way, gives the same 89.1% on the
first database and 88.6% on the second, and a fit made on the second database itself reaches 88.5%. The table
carries over between the two layouts, whose own fits differ by 3.4% at most (M3), so the miss does not come from
the layout it was fitted on.

The limit is the coupled capacitance. A one-off search over the six layer capacitances for the largest share of
signal nets within 15%, tuned to the check itself, found at best 89.2% on the first database and 88.9% on the
second, or about 89.5% and 89.1% with the clock nets judged as here. No per-layer table reaches 90% on these
layouts.

The check fails as it must on ``tests/cases/layer_rc_m3_doubled.tcl``, the table with the M3 capacitance doubled::

    FAIL  mean error: +9.57% over 16459 nets, layer_rc_m3_doubled.tcl (under 5% either way)
    FAIL  share within 15%: 71.5% of the nets, layer_rc_m3_doubled.tcl (at least 90%)

Two one-off tables tried the clock reading. Without a clock capacitance the check stops with exit 2 ("gives no
capacitance for clock wires"), and with the clock capacitance doubled the clock nets come out +52.6% high with
0.8% of them within 15%.

In the flow
-----------

``flow/wires.tcl`` and ``flow/settings/place.tcl`` now source the table after the platform's values, which stay
for M1, M8, M9 and the cuts above M7, with the M8 and M9 resistances as before. Clock wires take the table's
clock value in place of M5's. ``tools/layout.mk`` lists the table among the inputs of placement and of every
later stage. Against the flow with the platform's values:

=======================================================  ===========  ===========
Figure                                                   Platform     Table
=======================================================  ===========  ===========
Placement WNS / TNS (ps)                                 +36.4 / 0    -8.3 / -8.3
WNS after repair of the placement (ps)                   +61.4        +85.2
Global-route overflow of the placement (tracks)          89           127
Global-route overflow in routing, before / after repair  127 / 119    128 / 142
Routed WNS at SS (ps)                                    +22.6        +41.0
Routed TNS, setup and hold (ps)                          0            0
Routed hold at FF (ps)                                   +5.05        +6.52
Router markers                                           0            0
Design area (um2)                                        22,413       22,506
=======================================================  ===========  ===========

The placement values for signal wires rise from 0.0323 to 0.0439 kilohm/um and from 0.173 to 0.197 fF/um, so
placement sees slower wires. One endpoint misses by 8.3 ps (``u_hop_generator.g_r2[1].address[47]``), and repair
of the placement mends it. The routed block meets timing with 18 ps more setup slack and 1.5 ps more hold slack,
and the ECO round had nothing to do in either run. There is one run of each, and the table moves placement and
routing, so these differences hold the spread from run to run as well as the effect of the table.

Open
----

- The share within 15% is not met (89.1% on the first database, 88.4% on the second). A per-layer table cannot
  follow the coupling of each net. Meeting the bar needs an estimate that knows the wiring density around a net,
  or a bar set at what a per-layer table can reach.
- Our router prices the nets of a built clock tree by their layers and does not use the clock value, so in this
  flow the clock nets are still estimated 12 to 13% high (the layers-only rows). The clock value is checked here
  as the table's value for clock wires, not as what the back-end stages use.
- Synthesis still estimates its wires with the platform's values.
- The stage margins list ``flow/wires.tcl`` among their inputs but not the table, so a new table does not redo them.
