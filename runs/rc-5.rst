Wire values for pre-route estimates, fitted to OpenRCX
======================================================

Until this run the layer table ``flow/layer_rc.tcl`` and its crowding factors ``tools/layer_crowding.tcl`` were
fitted to, and judged against, the router's own extraction, which holds 8.6% more net capacitance than the
sign-off's OpenRCX (run extract-1). ``scripts/rc_correlate.tcl`` now takes the extracted network of every judged
net from an OpenRCX SPEF (``RC_SPEF``) in place of the router's extraction. It reads the file once, keeps the nets
that it judges, maps pins and ports to the database's, converts the units that the header gives, and stops with
an error on a routed net that the SPEF lacks, a pin that the two disagree on, a line it cannot read, capacitors
that do not add up to the net's total, an unknown unit or a file that OpenRCX did not write.

We refitted both files on release 1.2's routed block before the power recovery (``12_final.odb``, SHA-256
beginning 0a82a2ef403a94d2, built at commit c79e528 with the extraction of extract-1, and the sign-off's SPEF of
it, 653bc4e45495f063) and judged them there and on release 1.0's block of run signoff-7 (87f2beeeae99ba55, SPEF
69c7fa33485fd1d6)::

    make rc-fit RC_RUN=rc-5
    make rc-fit-crowding RC_RUN=rc-5 RC_CROWDING_PAIRS=one
    make rc-check                      # each block in turn
    make rc-check-bad

A fit or a check took about 90 s with 4 threads, the bad cases about 5 minutes.

Results
-------

Each cell gives the mean wire-delay error over the nets over 20 um and the share of them within 15%. "Old" is the
table of rc-2 with the factors of rc-3.

=====================================  ======  ===============  ===============  ===============  ===============
Table                                  Nets    1.2, rc-5        1.0, rc-5        1.2, old         1.2, old against
                                                                                                  the router
=====================================  ======  ===============  ===============  ===============  ===============
layer table with crowding              all     -0.53%, 92.9%    -0.67%, 94.0%    -0.92%, 91.2%    +0.70%, 94.6%
layer table with crowding              signal  -0.41%, 93.0%    -0.55%, 94.1%    -0.88%, 91.2%    +0.72%, 94.7%
layer table with crowding              clock   -3.35%, 89.7%    -3.56%, 91.9%    -1.96%, 91.8%    +0.45%, 93.7%
layer table, router's own crowding     all     +4.97%, 87.2%    +4.70%, 89.0%    +4.05%, 88.0%    +5.78%, 88.3%
layer table, no crowding               all     +0.12%, 87.8%    +0.74%, 89.4%    -0.70%, 86.1%    +0.92%, 89.1%
platform values                        all     -0.27%, 77.9%    +0.63%, 79.9%    -0.27%, 77.9%    +1.26%, 82.7%
=====================================  ======  ===============  ===============  ===============  ===============

Release 1.2 has 17,335 judged nets (16,653 signal, 682 clock), release 1.0 16,872. Both bars (mean under 5%
either way, at least 90% within 15%) are met on both blocks, and the block that the fit did not see passes too::

    pass  mean error: -0.67% over 16872 nets, layer_rc.tcl with layer_crowding.tcl (under 5% either way)
    pass  share within 15%: 94.0% of the nets, layer_rc.tcl with layer_crowding.tcl (at least 90%)

The bad inputs fail or stop as they must: the M3 capacitance doubled (+7.18%, 78.1%), the lone and crowded factors
swapped (+7.79%, 72.1%), and four damaged SPEF files (an unknown unit, one written by the router, a net left out,
a number made unreadable) each stop the check with its error.

Table, old and new
------------------

======  ==================  ==================  ===============
Layer   R (kilohm/um)       C (fF/um)           C change
======  ==================  ==================  ===============
M2      0.029693, 0.029743  0.28027, 0.22941    -18.1%
M3      0.031277, 0.031301  0.17247, 0.16069    -6.8%
M4      0.018031, 0.018032  0.20825, 0.20175    -3.1%
M5      0.018990, 0.018993  0.19918, 0.20387    +2.4%
M6      0.011880, 0.011874  0.18264, 0.19913    +9.0%
M7      0.012509, 0.012504  0.16833, 0.18995    +12.8%
======  ==================  ==================  ===============

Cut resistances rose 2.8 to 6.4% (V1 17.6 ohm, V4 12.2, V6 8.6), just above the kit's values that the extraction
uses. The placement values fell: signal 0.1965 to 0.1814 fF/um (-7.7%), clock 0.1536 to 0.1444 (-6.0%), with
resistance up 1.3%. The crowding factors went from 0.5633 and 1.5883 to 0.5813 and 1.5432.

The expected shift of about 9% did not appear in the wire delay. Over the judged nets of release 1.2 the router's
extraction holds 7.0% more capacitance than OpenRCX, but its Elmore delay at the worst sink is only 0.9% lower
(resistance 2.1% lower), because OpenRCX puts more of each segment's capacitance at its far end. The old table
therefore already met both bars against OpenRCX, and the refit mainly moves capacitance from M2 and M3 to M5 to M7.

Open
----

- The fit aims at wire delay, so the table's net totals stay 7 to 9% above OpenRCX's. A driver's load, and so its
  cell delay, is priced that much high before routing, and no bar judges it.
- Clock nets priced on their layers read 3.4 to 3.6% low.
- The crowding is still taken from the global routes that the database keeps, as in rc-3.
- Of the check's stops, those on a resistance unit, a section out of order, a net given twice and a total that
  does not add up were not seen to fire on a damaged file.
