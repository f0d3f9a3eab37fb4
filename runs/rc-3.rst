Wire values for pre-route estimates, crowding
=============================================

The block's estimates on global routes price each wire by its layer, from the table ``flow/layer_rc.tcl``, and
by how crowded it is. The router splits every estimated wire into a lone and a crowded part and multiplies the
layer capacitance by a factor for each. The second fit (rc-2, *Wire values for pre-route estimates, second
fit*) met the mean error and missed the share of nets within 15% at 89.1% and 88.4%, because a per-layer value
cannot follow the coupling to each wire's neighbours. In this run we fitted the two crowding factors to OpenRCX,
taught the check to price each net with the crowding that the router gives it, and judged both on the two
routed databases of rc-2. The layer table itself is unchanged.

We ran::

    make rc-fit-crowding RC_RUN=rc-3 RC_DATABASE=build/rc/source/12_final.odb
    make rc-check RC_DATABASE=build/rc/source/12_final.odb
    make rc-check RC_DATABASE=build/rc/second/12_final.odb
    make rc-check-bad RC_DATABASE=build/rc/source/12_final.odb

The first database has SHA-256 beginning 76de8684903f3f63 and the second 9e66e38b65359ccf, as in rc-2. With 4
threads the fit takes about 50 s and each check 40 s.

How the router measures crowding
--------------------------------

The router's own help names the two factors, for a lone and for a crowded wire, and does not say how a wire
is judged crowded. We therefore measured it from the estimate itself:

- The estimated capacitance of every net is exactly the layer capacitance times the lone factor on one share
  of its length plus the crowded factor on the rest. With the factors set to 2 and 1, and then to 1 and 2, the
  two results add up to three times that with 1 and 1, within 2e-5, on all 111,405 nets.
- The share comes from the global routes. With every detailed wire removed from the database, no net's share
  moved.
- It follows the wiring density of the gcells, without being the plain count. Its rank correlation with the
  number of other nets' routes in a net's gcells, over the tracks of each layer, is 0.74.
- Estimates on the placement, and the router's gcell-centre estimate, ignore the factors. The default estimate
  on global routes, which the flow uses, applies them.
- Where no factors are given, the router takes 0.6818 for a lone and 1.6364 for a crowded wire. The check fits
  these from the estimate on every run.

We could not reproduce the measure from the routes, so the check asks the router for it. With one layer at
1 fF/um, one of the two factors at 1 and everything else at 0, the estimated capacitance of a net in fF is its
lone or crowded length on that layer in um. Twelve estimates give every net's crowded share on each of M2 to M7
(``tools/rc_crowding.tcl``). A routed net that uses a layer on which its estimate has no wire takes its share
over all layers there, which happens on 5,575 of the first database's layers of long nets and 6,094 of the
second's. Over the long nets, 42.4% of the estimated length is crowded.

Method
------

A signal net's capacitance on layer L is now priced at ``C(L) * (lone * (1 - s) + crowded * s)``, where C(L) is
the table's value and s the net's crowded share on L. The factors are fitted as rc-2 fitted the layer
capacitances: a least-squares fit of the extracted net totals gives the start, and reweighted least squares
then takes the least sum of absolute relative errors of the wire delay at the worst sink. The delay is still
linear in the factors, because each share holds for all of a net's wire on that layer. Clock nets are judged on
the clock value of the table, as in rc-2, and are not part of the fit.

The extraction itself bears the measure out. Over the signal nets of the first database, the extracted
capacitance per routed um grows with the crowded share as follows:

====================  ======  =================  ================
Crowded share         Nets    To ground (fF/um)  Coupled (fF/um)
====================  ======  =================  ================
0.1 to 0.2            536     0.105              0.025
0.2 to 0.3            1,444   0.121              0.039
0.3 to 0.4            3,480   0.129              0.055
0.4 to 0.5            5,749   0.135              0.068
0.5 to 0.6            3,753   0.140              0.079
0.6 to 0.7            629     0.138              0.090
====================  ======  =================  ================

A straight line through the totals gives 0.114 fF/um for a lone wire and 0.306 fF/um for a crowded one, which
is 0.58 and 1.55 times the median layer value of these nets (0.198 fF/um). The coupled part rises by a factor
of twelve between the two ends, and the part to ground by 1.6, because wires above and below a crowded wire add
capacitance too. The delay fit lands within 3% of the straight line.

Factors
-------

One pair for all layers serves as well as a pair per layer, so the table takes one pair. A fit per layer
reached 94.2% on both databases, and its pairs spread from 0.44 (M6) to 0.65 (M3) for a lone wire with no
pattern by layer, which is what a fit of noise looks like. The ratio of crowded to lone capacitance depends on
the spacing of the neighbours against the distance to the layers above and below, which is alike on the kit's
layers.

================  ==========  =============  ================================
Factors           Lone        Crowded        Fitted on
================  ==========  =============  ================================
rc-3              0.5633      1.5883         first database, 15,707 nets
Router's own      0.6818      1.6364         none given
Fit of second     0.5612      1.5721         second database, 16,362 nets
================  ==========  =============  ================================

The two databases give factors within about 1% of each other. The fit reports::

    net totals of capacitance with the crowding fit: mean +1.25%, mean of abs 8.46%, within 15% 84.7%
    crowding fit, one, 46 passes: M2 0.5633/1.5883, ...

The crowded factor is 2.8 times the lone one, where the router's own pair has 2.4. Its pair sits higher as a
whole and prices long signal nets 5 to 6% high with the rc-2 table.

Results
-------

Both databases are judged on the nets over 20 um, 16,459 on the first (15,707 signal, 752 clock) and 17,105 on
the second (16,362 and 743).

=====================================  =======  ============  =============  =============  ==============
Table                                  Nets     Mean, first   Share, first   Mean, second   Share, second
=====================================  =======  ============  =============  =============  ==============
rc-3                                   all      +0.21%        94.4%          +0.73%         94.3%
rc-3                                   signal   +0.20%        94.3%          +0.67%         94.3%
rc-3                                   clock    +0.60%        95.7%          +2.08%         94.2%
rc-3, clock nets on layers             clock    +5.61%        92.3%          +6.52%         90.6%
rc-3, a pair per layer                 all      +0.39%        94.2%          +0.87%         94.2%
rc-2 table, router's own factors       all      +5.24%        89.0%          +5.82%         88.4%
rc-2 table, no crowding (as in rc-2)   all      +0.83%        89.1%          +1.22%         88.4%
Fit of the second                      all      -             -              +0.27%         94.5%
Platform                               all      +1.11%        82.5%          +1.69%         81.5%
=====================================  =======  ============  =============  =============  ==============

On the second database, which the factors were not fitted to::

    pass  mean error: +0.73% over 17105 nets, layer_rc.tcl with layer_crowding.tcl (under 5% either way)
    pass  share within 15%: 94.3% of the nets, layer_rc.tcl with layer_crowding.tcl (at least 90%)
    rc_correlate: both bars met

Both bars are met on both databases. The crowding lifts the share within 15% by 5.3 points on the first
database and 5.9 on the second, and halves the clock nets' error where they are priced on their layers, as the
router prices the nets of a built tree (rc-2 had +12.0% and +13.3%). With each net's capacitance scaled to its
extracted total, 100.0% and 99.9% of the nets fall within 15%, so what is left is the crowding measure itself.
It is taken per gcell, and the correlation of a net's crowded share with its extracted coupling per um is only
0.47.

The row with the router's own factors is how the estimates on global routes in the routing stage have priced
the rc-2 table until now. It misses the mean error bar on both databases, which rc-2's check could not see
because it priced no crowding.

The check fails as it must on two bad inputs. ``tests/cases/layer_rc_m3_doubled.tcl`` doubles the M3
capacitance of the table, and a copy of the crowding file made by ``make rc-check-bad`` swaps the two
factors::

    FAIL  mean error: +8.77% over 16459 nets, layer_rc_m3_doubled.tcl with layer_crowding.tcl (under 5% either way)
    FAIL  share within 15%: 77.3% of the nets, layer_rc_m3_doubled.tcl with layer_crowding.tcl (at least 90%)
    FAIL  mean error: +9.98% over 16459 nets, layer_rc.tcl with crowding_swapped.tcl (under 5% either way)
    FAIL  share within 15%: 70.1% of the nets, layer_rc.tcl with crowding_swapped.tcl (at least 90%)

A missing crowding file stops the check with exit 2.

In the flow
-----------

``flow/wires.tcl`` sources the crowding file after the table when the make files name it in
``LAYER_CROWDING``, which ``tools/rc.mk`` exports. The file lives in ``tools/`` because its option belongs to
our router alone. Placement estimates ignore the factors, so ``flow/settings/place.tcl`` is unchanged. On the
first database, the estimate on global routes of all nets comes to 226.3 pF of wire capacitance with the
factors and 246.8 pF with the router's own, 8.3% less.

The back-end stages now list the crowding file among their inputs. The flow was then run with the factors on
the same RTL (a third layout, whose route stage also had the clock tree's skew bound that the make files had
failed to pass on before), and ``make rc-check`` on its ``12_final.odb`` gave::

    pass  mean error: +0.10% over 17062 nets, layer_rc.tcl with layer_crowding.tcl (under 5% either way)
    pass  share within 15%: 94.7% of the nets, layer_rc.tcl with layer_crowding.tcl (at least 90%)

Its routed setup slack at SS was +61.8 ps and its hold slack at FF +3.9 ps, against +22.6 ps and +5.1 ps for the
first database.

Open
----

- The check takes the crowding from the global routes kept in the routed database. The flow's estimate in the
  routing stage sees the routes before repair, which may crowd differently.
- The check still prices the routed wire. The router's full estimate also routes the net its own way, and one
  look at the long signal nets of the first database found it 4% longer than the routed wire at the median (0.95 to
  1.14 between the 10th and 90th percentile). Its net totals came out +6.3% against extraction with the rc-3
  factors, 75.3% of them within 15%, and +15.9% with the router's own.
- Clock nets priced on their layers stay about 6% high.
