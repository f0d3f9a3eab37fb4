First whole sign-off
====================

This is the first run of every sign-off check on one routed block, in both modes. The layout came from the flow of
commit b1a4a74 (the RTL of 72d2dac, with the platform's wire values and without the tree's skew bound, which the
make files did not yet pass on), and the run was made from a checkout of that commit with::

    make layout-eco handoff checks
    signoff run signoff/lap.toml -j 4

It took 91 minutes with 4 jobs and peaked at about 20 GB. The verdict was SIGNOFF FAIL: 25 checks passed, three
failed and the mutants stayed open as listed.

==============  =========================================================================================
Check           Result
==============  =========================================================================================
crossings       FAIL, 7 of 8: the shift-mode entry for the raw resets matched nothing
ir              FAIL, 0 of 2: 5.23% on VDD (32.9 mV) and 4.52% on VSS, against 3%
record          ERROR: no row for the block in ``runs/signoff.csv`` yet
mutants         OPEN, 20 of 30 caught over all modules (bar 26), 14 of 20 in control logic
clocks          pass, 16 of 16 (skew 60.5 ps, port skew 14.8 ps, slew 31.9 ps, latency 252 ps)
slack           pass, 36 of 36 (setup +52.2 ps at SS, hold +7.3 ps at FF, shift setup +460 ps)
coverage        pass, 3 of 3 (lines 99.8%, branches 99.1%)
drc, lvs        pass (0 violations in 96 of 480 windows, 69,319 stock markers in 14 rules not judged)
all others      pass: size, design, structure, equiv, rtl, grid, placement, bench, power, macros,
                electrical, parasitics, corners, gatesim, routing, exceptions, constrained, sdc, goals
==============  =========================================================================================

Lines from the report::

    FAIL  crossings    7 of 8 items passed, 1195 s
            fail other/rst_n: rst_n, rp_rst_n: matches no crossing that an earlier entry has not taken
            note: mode shift only shifts scan chains, and was not searched
    FAIL  ir           0 of 2 items passed, 3061 s
            fail drop/VDD: 5.2265 % (at most 3), 32.9 mV at u_hop_buffer.u_address_copy2.u_regfile (13.26, 18.048)
            fail drop/VSS: 4.5202 % (at most 3), 28.5 mV at u_hop_buffer.u_address_copy2.u_regfile (13.26, 17.664)

The crossings check searches only the functional mode, so the entry that named the raw resets in shift mode was
removed. The drop is worst at the six register files in the south-west, whose current leaves each macro through a
short stretch of thin M4 and the single M5 strap that crosses it. That is the next grid change. Power at the
workload's activity was 109.1 mW, 95.0 mW of it in the macros at their specified figures.

Figures: 92,491 cells at synthesis, 109,237 placed, 14,804 um2 of cell area at 51.7% utilization, 1,083 mm of wire
with no router violation.
