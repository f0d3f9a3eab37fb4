Wire values for pre-route estimates, final flow
===============================================

The layer table ``flow/layer_rc.tcl`` and its crowding factors ``tools/layer_crowding.tcl`` are unchanged since
rc-3 (*Wire values for pre-route estimates, crowding*). Since then the flow prices wires on global routes from
placement on, synthesis aims at 95% of the period and repair aims for the stage margins, so the routed block is a
new one. We judged the table once more on the routed block of the release flow, the layout of release 1.0
(commit 5aaa653, ``12_final.odb`` with SHA-256 beginning 87f2beeeae99ba55), and on a second layout, that of margin
run m3-a (commit 6ac7ed9, repair aiming for zero slack, 0fc372684dc6e966). We ran, with ``RC_DATABASE`` naming
each database in turn::

    make rc-check RC_DATABASE=.../12_final.odb
    make rc-check-bad RC_DATABASE=.../12_final.odb

With 4 threads a check took about 90 s and the two bad cases 180 s. The bad cases ran on the m3-a database.

Results
-------

The check judges the nets over 20 um. On the release database::

    routed nets 117818, over 20 um and judged 16872
    crowded wire in the estimate: 41.4% of the long nets' length, 0 nets without an estimate, 6071 routed layers of a net without one
    pass  mean error: +0.57% over 16872 nets, layer_rc.tcl with layer_crowding.tcl (under 5% either way)
    pass  share within 15%: 95.5% of the nets, layer_rc.tcl with layer_crowding.tcl (at least 90%)
    rc_correlate: both bars met

=====================================  ======  ===============  ===============  ==================
Table                                  Nets    Release 1.0      m3-a             rc-3, third layout
=====================================  ======  ===============  ===============  ==================
layer table with crowding              all     +0.57%, 95.5%    +0.53%, 95.4%    +0.10%, 94.7%
layer table with crowding              signal  +0.55%, 95.5%    +0.50%, 95.4%    -
layer table with crowding              clock   +1.15%, 95.3%    +1.30%, 96.7%    -
layer table, router's own crowding     all     +5.59%, 90.0%    +5.55%, 90.1%    -
layer table, no crowding               all     +1.62%, 90.6%    +1.56%, 90.6%    -
platform values                        all     +2.24%, 84.2%    +2.13%, 84.7%    -
=====================================  ======  ===============  ===============  ==================

Each cell gives the mean error and the share of nets within 15%. The release database has 16,872 nets over 20 um
(16,193 signal, 679 clock) and m3-a 16,888 (16,261 and 627). The final flow moved the mean error by +0.47 points
and the share within 15% by +0.8 points against the third layout of rc-3. Clock nets are judged on the clock
value of the table, as the record of rc-3 says. Both bad inputs fail as they must::

    FAIL  mean error: +8.88% over 16888 nets, layer_rc_m3_doubled.tcl with layer_crowding.tcl (under 5% either way)
    FAIL  share within 15%: 76.8% of the nets, layer_rc_m3_doubled.tcl with layer_crowding.tcl (at least 90%)
    FAIL  mean error: +11.06% over 16888 nets, layer_rc.tcl with crowding_swapped.tcl (under 5% either way)
    FAIL  share within 15%: 68.6% of the nets, layer_rc.tcl with crowding_swapped.tcl (at least 90%)

Against the sign-off extraction
-------------------------------

The table is fitted to the router's own extraction, which the flow also times the routed block with. The
sign-off command extracts with OpenROAD's OpenRCX, from the same rules file, and the two differ. On the layout
of commit 7a2c6ea we summed the net capacitance of both SPEF files over the 117,325 nets that they share: the
router's extraction holds 219.5 pF and the sign-off extraction 202.2 pF, so the router's holds 8.6% more, and on
the median net over 1 fF 9.0% more. Against the sign-off extraction the table therefore prices wires about 9% high, and
the pre-route estimates and the flow's own routed timing err on the slow side. On that layout the flow read the
worst setup slack at +43.2 ps and sign-off at +88.8 ps. This is why the stage margin table takes its routed
slack from the sign-off timing (run estimates-1).

Open
----

- The table is not fitted to the sign-off extraction. A fit to it needs the check to read the sign-off SPEF
  in place of its own extraction, and would move every pre-route estimate by about 9%, and with them the stage
  margin table. It is left open as a listed weakness.
- The points left open in rc-3 stand: the crowding is taken from the global routes that the routed database
  keeps, the check prices the routed wire and not the router's own estimated route, and clock nets priced on
  their layers stay 6 to 7% high (+6.31% on the release database).
