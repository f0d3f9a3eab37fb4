First synthesis
===============

This is the first synthesis of the whole RTL, at full size. It ran at the slow corner (SS, 0.63 V, 100 C) against
the functional constraints (``constraints/lap_func.sdc``, 1.25 ns), on the LVT, RVT and SLVT libraries with every
flop in LVT and the set-up's cell lists barred. We ran ``make synth`` and then the early sign-off run on its
netlist::

    signoff run signoff/lap.toml --early build/synth/lap.v --out build/synth/early

The RTL was still moving while we ran. An hour earlier the same flow gave 101,994 cells and 13,114 flops, mostly
from a larger trainer.

Results
-------

Area with scan counts each flop at the area of the scan flop that will replace it (``setup/scan_twins.txt``).

=================================  ==========================  ==========================
Figure                             Plan                        First synthesis
=================================  ==========================  ==========================
Standard cells                     about 48,000                91,749
Flops                              about 9,000                 11,744
Clock gates (from the RTL)                                     298
Cell area                                                      12,478 um2
Cell area with scan flops          7,400 um2 (0.155 a cell)    13,334 um2 (0.145 a cell)
Macro area                         7,300 um2                   7,155 um2
SLVT share of instances            at most 35%                 5.4%
Setup at SS, layout estimate       met                         met, 2.6 ps to spare
=================================  ==========================  ==========================

The cells split over the units as below. These counts come from a second run with the six units kept as
modules, which came out 1.1% larger than the flat netlist.

===================  =======  ======
Unit                 Cells    Flops
===================  =======  ======
``u_hop_generator``  32,948   5,217
``u_hop_buffer``     29,006   2,793
``u_trainer``        17,373   2,249
``u_table``          5,767    413
``u_chain_control``  5,460    555
``u_registers``      2,068    513
===================  =======  ======

The cell count is almost twice the plan's, and the flop count 30% above it. The hop generator and the hop buffer
hold two thirds of the cells: their 128-entry slot state is read and written by three pipes. Sized as the plan
sizes the outline, 53% utilization with these areas needs about 38,700 um2 outside the keep-out, against the
plan's 27,700. The outline should therefore wait for the decision on the training window depth and the slot
state.

Timing
------

Synthesis times the netlist against an estimate of the layout, with wires, a clock tree and port buffers. On that
estimate the clock is met with almost nothing to spare. The latest paths are these:

==============================================  ==============================================  ===========
From                                            To                                              Slack (ps)
==============================================  ==============================================  ===========
``u_hop_generator.g_r1[1].data[13]``            ``u_hop_generator.g_r2[1].address[47]``         2.6
``u_hop_generator.g_r1[0].sign``                ``u_hop_generator.g_r2[0].address[47]``         7.5
``u_trainer.update_hit[6]``                     ``u_trainer.g_entry[6].word[41]``               8.9
``u_chain_control.broadcast_tag[18]``           ``u_chain_control.chain_in_use[1]``             13.4
==============================================  ==============================================  ===========

The first two are the 48-bit offset add of R2 behind the R1 registers. The third is the trainer's merge into its
write-back buffer, and the fourth the refutation broadcast into the chain table. Every output has well over
100 ps to spare, and the register port several nanoseconds.

The plain timing of the netlist, with ideal clocks and no buffering, gives a worst slack of -164 ps and a total of
-162 ns. Its worst endpoints are the hop buffer's chain fields (``u_hop_buffer.g_entry[*].chain[*]``), reached
from ``u_chain_control.broadcast_chain`` through two nets of 137 and 132 pins. Synthesis leaves such nets to
placement for buffering, so this is the refutation broadcast that the plan names as a risk, and it will need a
compact placement of the slot state.

Early sign-off
--------------

The early run passed every check that it makes (SIGNOFF PARTIAL)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  exceptions   3 of 3 items passed, 278 s
    PASS  constrained  19 of 19 items passed, 278 s
            note: timed by set_max_delay alone, with no port budget: rp_addr[0], rp_addr[1], rp_addr[2], rp_addr[3], rp_addr[4] and 11 more
    PASS  sdc          21 of 21 items passed, 282 s
    figures: timed_endpoints=26842 exceptions=10 excepted_endpoints=1948 max_delays_ns=6.5

The note is expected: the register port's inputs reach only clk registers, so their bound is the crossing's, which
counts the 4 ns outside the block plus one core period inside.

We also ran the crossing check alone (``--only crossings``) on an unplaced DEF written from this netlist, since it
needs a layout. All ten items passed, and no crossing was left unlisted. An hour earlier it had failed on the
acknowledge, whose first stage also fed the read-data clock gate, which the RTL has since changed. Reading the
constraints took about 15 minutes a mode there, because the clocks are propagated over unbuffered nets of 11,700
pins. That does not arise once the tree is built.

Open
----

- The margin is nil. Placement will lose time on the add and broadcast paths, and no stage margin has been set yet.
- ``rp_wdata[30:3]`` are read by nothing. The structure check will fail on them unless the register map uses them
  or they are listed with a reason.
- The structure, equivalence and timing checks need a layout and were not run here.
