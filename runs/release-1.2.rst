Release 1.2
===========

Release 1.2 is commit ddc779a, whose design and flow are those of commit 99fba53, built and signed off in run
signoff-8. Commit ddc779a names the figure of the goal on logic power and holds the record that run signoff-8 wrote. It is release 1.1's RTL, with the replay drain that fills the 32-entry replay queue
(review cases DR-18 and DR-23), built from the RTL to GDS by the release flow rather than as an ECO, and checked by
release 1.1's testbench, which is now locked. Its pins, their order and its outline are release 1.0's, which
integration has placed. Against release 1.1 the flow changed in four ways:

- Every routed stage is extracted with OpenRCX, as sign-off extracts it (run extract-1).
- The wire table for the estimates before routing is fitted to that extraction (run rc-5).
- The stage margin table was measured again on the flow as it now runs (run margins-4).
- A power recovery on the routed block gives back the setup slack that sign-off does not need, down to a guard
  band of 10 ps (``flow/recover.tcl``; plan and review cases DR-31 to DR-42).

The write-back buffer of ten entries is unchanged, and its drops in ``test=buffer_random`` stay listed as in
releases 1.0 and 1.1 (runs buffer-1 and eco-1). This job did not reopen them.

Sign-off
--------

Run signoff-8 is release 1.2 built and signed off in a fresh clone of commit 99fba53 with an empty build folder.
The build went through make in two parts, because the first ``make -j 2 signoff`` was stopped during the finish
of ``12_final`` to change the order of the sign-off runs: ``make -j 2 layout-release handoff checks`` rebuilt the
block from the RTL to GDS through the stage gates, the ECO round and the power recovery, wrote the hand-off views and
ran the project's own checks, and ``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=14`` then found every stage up
to date, ran the own checks again, the whole sign-off, and the correlation check with its bad cases. The stages
took (8 threads):

=================================  ========  ================================================================
Stage                              Time      Result
=================================  ========  ================================================================
Synthesis                          about 1   96,849 cells; gate: +82.2 ps against -19.9 ps
                                   minute
Placement, repair                  79 s,     gate: +72.2 ps against +28.5 ps
                                   103 s
Clock tree                         216 s     gate: +45.4 ps against +34.1 ps
Routing, finish, ECO round,        141 s,    ECO round: timing met on the OpenRCX SPEF, nothing changed
finish                             207 s,
                                   16 s,
                                   205 s
Power recovery                     95 s      see below
Finish of ``14_final``             197 s     routed gate: +3.8 ps setup at SS, +8.6 ps hold at FF
=================================  ========  ================================================================

The project's own checks passed, and each failing case failed as it must:

- scan shift through all 16 chains of the final netlist (11,759 flops), in the simulator with the kit's models;
  one scan input left open is found by the trace and by the simulation;
- no unknown control output in 1,500 cycles after reset in a four-state run of the testbench on the RTL;
  ``rpl_busy`` without reset is caught;
- SLVT share of the final netlist: 2,410 of 116,697 cells, 2.1% (limit 35%); a copy at 51.0% fails;
- the floorplan on an unrouted copy of the final database, 0 misses; ``vfy0_hit`` moved to the east edge fails;
- the correlation with sign-off, below.

The whole sign-off::

    PASS  lock (3), size (2), design (14), structure (7), coverage (3), placement (4), bench (16)   251 s
    PASS  grid (7), crossings (7), equiv (6), frozen (3), rtl (6), lvs (7), gatesim (24)          1479 s
    PASS  macros (11), mutants (2), drc (3)                                                       2037 s
    PASS  electrical (13), parasitics (3), slack (36), corners (11), power (4)                    2257 s
    PASS  ir (2), routing (6)                                                                     3866 s
    PASS  exceptions (3), constrained (19), clocks (16), sdc (21)                                 7947 s
    ERROR goals        5 of 6 items passed
            error run: each [[goal]] needs a figure
    N/A   antenna, rebuilt, levels, faults, record (21 figures written to runs/signoff.csv)
    SIGNOFF FAIL lap (not signed off): 28 passed; failed: goals; not applicable: antenna, rebuilt, levels, faults, record

The whole sign-off took 7,947 s (2 hours 12 minutes) with 14 jobs, and ``make signoff`` 8,163 s from its start
with the checks again. Every check passed but goals. The goal on logic power, ``power_mw - macro_power_mw`` at most
16.0 mW, was written as a formula without the name of its figure, which ``signoff validate`` accepted and the goals
check refused, so that check stopped on its last item after passing the other five (the throughput goals, the die
area and ``leakage_power_mw`` at 2.603 mW against 2.90). Commit ddc779a names the figure (``logic_power_mw``). The
run's own figures give 109.49 - 94.93 = 14.56 mW for it. Run signoff-9 then ran the goals and the checks whose
figures they read, in the same clone at commit ddc779a with the build of signoff-8 (``signoff run signoff/lap.toml
--only bench,placement,power,goals --out build/so-goals -j 14``), and all 8 goals passed::

    PASS  placement    4 of 4 items passed, 117 s
    PASS  bench        16 of 16 items passed, 234 s
    PASS  power        4 of 4 items passed, 1433 s
    PASS  goals        8 of 8 items passed, 0 s
            note: bench_buffer_random_drops = 205, with no bound
            note: bench_buffer_random_trains_per_kcycle = 1956, with no bound
            note: cell_area_um2 = 15372, with no bound
    SIGNOFF PARTIAL lap (not signed off): 4 passed; not run: lock, design, coverage, ...

Its goal items: leakage 2.6027 mW (at most 2.9), logic power 14.56 mW (at most 16), replay queue peak 32 (at least
32), drain 10 edges (at most 10), and the throughput and die goals as before. The frozen check passed its three items: the
pins, their order and the outline equal release 1.0's start DEF.

Power recovery
--------------

The stage ran on ``12_final`` with 1,282 clock drivers, 1,363 cells on port nets and 756 cells of the
``scan_en`` and ``test_mode`` trees set untouchable. In the flow's timing on the OpenRCX SPEF, with the leakage
of the whole block at SS:

===================================  ===========  ===========  ============  ==========
Step                                 Setup (ps)   Hold (ps)    Leakage (mW)  SLVT cells
===================================  ===========  ===========  ============  ==========
Before the recovery                  +109.3       +8.2         3.0196        8,637
Threshold round at 240 ps            +109.3       +8.2         2.9167        7,293
Threshold round at 160 ps            +13.7        +8.2         2.7588        5,701
Threshold round at 100 ps            +12.9        +8.2         2.5798        3,110
Threshold round at 60 ps             +10.3        +8.2         2.5530        2,807
Threshold round at 30 ps             +10.0        +8.2         2.5255        2,463
Threshold round at 15 ps             +10.0        +8.2         2.5194        2,396
Size round at 100 ps                 +6.3         +8.2         2.5152        2,396
Setup repair to the guard band       +10.1        +8.2         2.5153        2,396
Design repair                        +10.1        +8.2         2.5158        2,410
Hold repair                          +10.1        +8.7         2.5158        2,410
Routed and extracted (``14_final``)  +3.8         +8.6         2.5159        2,410
===================================  ===========  ===========  ============  ==========

The size round reads low because the nets of resized cells lose their routes and are priced on global-route
estimates until they are routed again. The stage changed the threshold of 17,658 cells (2,844 SLVT to RVT, 3,187
SLVT to LVT, 11,627 LVT to RVT, and 5 LVT to SLVT in design repair), resized 4,547, removed none, added 107 (hold
and design repair) and routed 9,167 nets again, with 0 markers and no antenna violation. The routed block reads
+3.8 ps in the flow, 6.2 ps below the guard band that the stage kept before routing, because the rerouted nets
came out longer than their estimates; the stage's routed gate and the sign-off slack check both hold at zero.

Releases 1.1 and 1.2 side by side
---------------------------------

Release 1.1 is run signoff-7 (configuration ``lap-eco1`` at commit da7d739), release 1.2 run signoff-8.

======================================  ================  ================
Figure                                  Release 1.1       Release 1.2     
======================================  ================  ================
Setup at SS, func (ps)                  +35.8             +4.7            
Setup at SS, shift (ps)                 +392.4            +290.4          
Setup at FF, func (ps)                  +388.7            +375.1          
Setup at FF, shift (ps)                 +818.9            +764.6          
Hold at FF, func (ps)                   +9.6              +8.6            
Hold at FF, shift (ps)                  +9.6              +8.6            
Hold at SS, func (ps)                   +24.9             +25.5           
Hold at SS, shift (ps)                  +24.9             +25.5           
Cells at synthesis                      96,849            96,849          
Logic cells, final netlist              96,126            96,126          
Placed cells, fillers out               123,173           116,697         
Cell area (um2)                         16,200.6          15,372.0        
Utilization (%)                         54.3              52.4            
Leakage at SS (mW)                      3.414             2.603           
Power at SS, workload (mW)              111.5             109.5           
Macro power (mW)                        94.9              94.9            
Logic power, less macros (mW)           16.61             14.56           
Clock power (mW)                        4.14              3.93            
Static IR drop (%)                      2.19              2.19            
Clock skew (ps)                         49.9              32.9            
Port skew (ps)                          39.0              19.6            
Clock slew (ps)                         30.1              31.2            
Wire length (um)                        1,192,002         1,124,113       
Replay queue peak, drain edges          32, 10            32, 10          
Buffer drops, trains per 1,000 cycles   205, 1,956        205, 1,956      
======================================  ================  ================

Release 1.1's database is release 1.0's with the ECO, and release 1.2's a new build of the same RTL, so their cells
differ beyond the recovery. The cell area is 828 um2 (5.1%) less and the leakage 0.81 mW (24%) less, of which the
power recovery gave 0.50 mW in the flow's reading (3.020 to 2.516 mW at SS). The leakage of the macros, about
1.8 mW, is the same in both. The clock skew fell from 49.9 to 32.9 ps, because the whole tree was built anew rather
than extended by the ECO. SLVT cells are 2.1% of the final netlist (2,410 of 116,697, own check), against 8.9% in
release 1.1. The correlation figures are in the record corr-1, and the stage margins in margins-4: synthesis
-19.9 ps, placement +28.5 ps and the tree +34.1 ps, passed by +82.2, +72.2 and +45.4 ps.

Worst paths after the recovery
------------------------------

From the sign-off slack check's reports of run signoff-8. The worst setup path at SS in the functional mode runs
from ``u_trainer.update_hit[2]`` to the write data of bank 4 (``u_table.u_bank_4.u_ram/wd_in[50]``), 26 cells of
logic after the register, and meets the period by 4.7 ps::

    0.3731 ^ u_trainer.update_hit[2]$_DFF_P_/QN (SDFHx4_ASAP7_75t_L)
    0.4535 ^ rebuffer20000/Y (INVx6_ASAP7_75t_L)            fanout 16
    1.1054 ^ _178912_/Y (OR2x6_ASAP7_75t_SL)                fanout 24
    1.2282 v remap23256/Y (AO22x2_ASAP7_75t_R)              fanout 9, slew 100 ps
    1.3800 v _183200_/Y (OR4x2_ASAP7_75t_SL)                12.0 fF to the SRAM pin
    1.3875   data arrival, 1.3922 data required (1.4699 at the SRAM's clock pin, less 38.0 ps of
             uncertainty and 50.0 ps of setup, plus 10.3 ps of reconvergence pessimism)
    0.0047   slack (MET)

The next worst end at the write data of banks 1, 6 and 7 within 7.7 ps, as in the earlier releases, where the
write data of the table's banks also set the stage margins (run margins-4). The recovery left these paths with the
SLVT and LVT cells that they need and raised the thresholds around them. Hold at FF is worst at +8.6 ps, from
``u_hop_buffer.entry_data_present[54]`` to the scan input of ``u_hop_buffer.entry_error[21]``, the same kind of
path as in release 1.1, and the worst setup path in the shift mode has +290.4 ps.

What failed or was not run
--------------------------

- The whole sign-off ended in SIGNOFF FAIL on the goals check alone, through the goal written without its
  figure's name. It was not repeated after the fix, because a whole run takes more than two hours; run signoff-9 checked the goals alone, with the checks that they
  read, and passed all 8.
- ``signoff run signoff/lap.toml --release`` was not run. It runs every check, as long as a whole sign-off, and it
  could start only after the record that run signoff-8 wrote, which left no time for it.
- The correlation check missed its endpoint bar (91.9% against 95%), for the cause in corr-1. Its capacitance and
  worst-slack bars passed, and its bad cases failed as they must.
- ``make signoff`` ran in two parts, as described above, and not in one call from the empty build folder.
- The three runs behind the stage margin table predate the frozen pins (margins-4).
- Review cases: the guard band was derived on one layout, not three (DR-33); the comparison of clock latencies
  before and after the stage was not written (DR-34); rerouted nets are not listed against their neighbours
  (DR-37); the stage's own stops on a fractional-drive cell, a changed clock cell and a rise in leakage were not
  seen to fire on a bad input (DR-35, DR-38).
- Releases 1.0 and 1.1 were not signed off again at commit 79da99c, whose sign-off now fails the lock check alone.
