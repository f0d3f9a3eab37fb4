Release 1.3
===========

Release 1.3 is commit 603a730, built and signed off in run signoff-11. It is release 1.2 with two RTL mends at its
ports, both found after release 1.2 was built, and the placement row of the stage margin table raised to cover
every measured loss. Its pins, their order and its outline are release 1.0's, which integration has placed.

- The register port serves each request once across a core reset. Release 1.2 reset the core half of the
  handshake with ``rst_n`` and kept the ``rp_clk`` half, so after a short core reset the core made the access
  again from whatever the requester then had on its lines, could reload the read hold register while ``rp_clk``
  loaded ``rp_rdata`` from it, and could raise ``rp_ack`` a second time with ``rp_req`` low. The request
  synchronizer and the core acknowledge now follow ``rp_req`` alone, and no access is made during the reset
  (``rtl/lap_registers.sv``). Testbench case RST-6 sweeps the reset over 48 timings and fails on release 1.2's RTL
  (7 reads of CONTROL 0, 6 rises of ``rp_ack`` with ``rp_req`` low).
- A training update dropped for want of a write-back buffer entry no longer takes one of the three trainer reads of
  its cycle (``rtl/lap_trainer.sv``). The decision is computed from the count of free entries rather than from the
  entry choice, which held the layout estimate at -113.5 ps, and a Yosys equivalence run proved it equal to the
  literal ``miss & ~drop``. Case TRAIN-5 fails on release 1.2's RTL (LOOKUPS_LOST 0 where 1 is due), and the
  reference model makes the same choice.
- The placement row of the stage margin table is the largest loss over three runs (+59.9 ps), no longer the 99th
  percentile, measured again on this netlist in runs m5-a to m5-c (record margins-5).

The protocol documents also follow the replay-bit rule as built (record models-1).

Sign-off
--------

Run signoff-11 is release 1.3 built and signed off in a fresh clone of commit 603a730 with an empty build folder,
in one make call, ``make -j 2 signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=14``, which rebuilt the block from the RTL
to GDS through the stage gates, the ECO round and the power recovery, wrote the hand-off views, ran the project's
own checks, the whole sign-off and the correlation. The layout took 6 minutes (8 threads) and the whole call 70:

=================================  ========  ================================================================
Stage                              Time      Result
=================================  ========  ================================================================
Synthesis                          20 s      96,162 cells; gate: +68.1 ps against -1.7 ps
Placement, repair                  20 s,     gate: +111.7 ps against +59.9 ps
                                   17 s
Clock tree                         28 s      gate: +84.4 ps against +38.9 ps
Routing, finish, ECO round,        27 s,     ECO round: timing met on the OpenRCX SPEF, nothing changed
finish                             87 s,
                                   5 s,
                                   96 s
Power recovery                     45 s      see below
Finish of ``14_final``             99 s      routed gate: +7.3 ps setup at SS, +9.3 ps hold at FF, 0 pins
                                             over a slew, capacitance or fanout limit
=================================  ========  ================================================================

The project's own checks passed, and each failing case failed as it must: scan shift through all 16 chains of the
final netlist (11,759 flops); no unknown control output in 1,500 cycles after reset in a four-state run of the
testbench on the RTL; SLVT share 2,487 of 117,870 cells, 2.1% (a copy at 51.1% fails); the floorplan on an
unrouted copy of the final database, 0 misses (``vfy0_hit`` moved to the east edge fails).

The whole sign-off ended in SIGNOFF PASS in 3,666 s with 14 jobs::

    PASS  lock (3), size (2), structure (7), design (14), placement (4), coverage (3), bench (16)   128 s
    PASS  crossings (7), equiv (6), frozen (3), rtl (6), grid (7), lvs (7), gatesim (24)            753 s
    PASS  macros (11), mutants (2), parasitics (3), electrical (13), slack (36), corners (11)        956 s
    PASS  drc (3), power (4), ir (2), routing (6)                                                   1959 s
    PASS  exceptions (3), clocks (16), constrained (19), sdc (21)                                   3666 s
    PASS  goals        8 of 8 items passed
            note: bench_buffer_random_drops = 202, with no bound
            note: bench_buffer_random_trains_per_kcycle = 1956, with no bound
            note: cell_area_um2 = 15501, with no bound
    N/A   antenna, rebuilt, levels, faults, record (22 figures written to runs/signoff.csv)
    SIGNOFF PASS lap: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Run signoff-12 then applied the release bars to the same build, in the same clone at commit 4a840de, which differs
from 603a730 only in the record that signoff-11 wrote, the correlation target of ``tools/checks.mk`` and a run
record (``signoff run signoff/lap.toml --release -j 14 --out build/signoff-release``). It ran every check again,
compared the record, and ended in SIGNOFF PASS with the release flag set, in 3,663 s::

    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS lap: 30 passed; not applicable: antenna, rebuilt, levels, faults

The goals: leakage 2.606 mW (at most 2.90), logic power 14.59 mW (at most 16.0), replay queue peak 32 (at least
32), drain 10 edges (at most 10), and the throughput and die goals as before. The frozen check passed its three
items: the pins, their order and the outline equal release 1.0's start DEF.

Run signoff-10, the same call at commit 4042a5d, was stopped after 1,849 s of its sign-off, because its electrical
check had failed on three pins over the slew limit at SS, 326.7 ps against 320 ps, all on the net of the inverter
``rebuffer4856``, which drives 63 um of wire to five loads::

    FAIL  electrical   11 of 13 items passed, 1196 s
            fail slew/func/SS: 3 pins over; worst _154280_/B 0.3267 ns (at most 0.32), rebuffer4857/A 0.3267 ns (at most 0.32)

The power recovery's size round had taken that inverter from x2 to x1. Its design repair priced the net on an
estimate and saw no violation, and the incremental route then made it 2% over. The flow's own timing of
``14_final`` listed the same three pins (326.4 ps), but its routed gate read only setup and hold. Commit 603a730
makes the recovery's design repair keep 10% of each slew limit in hand and the routed gate stop on any pin over a
slew, capacitance or fanout limit; run on signoff-10's ``14_final`` the new gate stopped with three pins over. The
checks of signoff-10 that had finished before the stop passed, but for electrical.

Power recovery
--------------

In the flow's timing, with the leakage of the whole block at SS:

===================================  ===========  ===========  ============  ==========
Step                                 Setup (ps)   Hold (ps)    Leakage (mW)  SLVT cells
===================================  ===========  ===========  ============  ==========
Before the recovery                  +106.3       +8.6         3.0723        9,618
Threshold round at 240 ps            +24.7        +8.6         2.9692        8,186
Threshold round at 160 ps            +11.3        +8.6         2.7143        5,177
Threshold round at 100 ps            +11.7        +8.6         2.6382        4,038
Threshold round at 60 ps             +10.0        +8.6         2.5663        3,043
Threshold round at 30 ps             +9.8         +8.6         2.5299        2,564
Threshold round at 15 ps             +9.8         +8.6         2.5215        2,450
Size round at 100 ps                 +7.9         +8.3         2.5155        2,450
Setup repair to the guard band       +9.9         +8.3         2.5156        2,450
Design repair, 10% slew margin       +9.9         +8.3         2.5166        2,487
Hold repair                          +9.9         +9.3         2.5166        2,487
Routed and extracted (``14_final``)  +7.3         +9.3         2.5166        2,487
===================================  ===========  ===========  ============  ==========

The stage changed the threshold of 20,800 cells (13,872 LVT to RVT, 3,583 SLVT to RVT, 3,344 SLVT to LVT and one
LVT to SLVT), resized 4,623, removed none, added 72 and routed 9,160 nets again, with 0 markers and no antenna
violation. The slew margin cost 0.001 mW of leakage in the flow's reading.

Releases 1.2 and 1.3 side by side
---------------------------------

Release 1.2 is run signoff-8, release 1.3 run signoff-11.

======================================  ================  ================
Figure                                  Release 1.2       Release 1.3
======================================  ================  ================
Setup at SS, func (ps)                  +4.7              +7.5
Setup at SS, shift (ps)                 +290.4            +287.7
Setup at FF, func (ps)                  +375.1            +394.0
Hold at FF, func and shift (ps)         +8.6              +9.3
Hold at SS, func and shift (ps)         +25.5             +25.5
Cells at synthesis                      96,849            96,162
Logic cells, final netlist              96,126            95,645
Placed cells, fillers out               116,697           117,870
Cell area (um2)                         15,372.0          15,501.1
Utilization (%)                         52.4              52.7
Leakage at SS (mW)                      2.603             2.606
Power at SS, workload (mW)              109.5             109.5
Macro power (mW)                        94.9              94.9
Logic power, less macros (mW)           14.56             14.59
Clock power (mW)                        3.93              4.03
Static IR drop (%)                      2.19              2.19
Clock skew (ps)                         32.9              33.3
Port skew, clk at SS (ps)               19.6              19.7
Clock slew (ps)                         31.2              31.4
Wire length (um)                        1,124,113         1,115,809
Coverage, lines and branches (%)        100, 100          100, 100
Mutants caught, all and control (%)     100, 95           100, 100
Replay queue peak, drain edges          32, 10            32, 10
Buffer drops, trains per 1,000 cycles   205, 1,956        202, 1,956
======================================  ================  ================

The worst setup endpoint at SS is the write data of bank 0 (``u_table.u_bank_0.u_ram/wd_in[62]``, +7.5 ps), and the
next twenty end at the table's write data or in the hop generator and chain control within 5.5 ps of it, as in
release 1.2. Hold at FF is worst at +9.3 ps, on the scan input of
``u_hop_generator.consumer_map_producer[626]``.

Correlation
-----------

``make correlate`` on run signoff-11 (the flow's OpenRCX SPEF of ``14_final`` against the sign-off's)::

    pass  net capacitance: +0.00% over 120046 shared nets (within 1%)
    pass  worst setup slack at SS: flow +7.3 ps, sign-off +7.5 ps, -0.2 ps apart (within 3 ps)
    FAIL  worst 1000 setup endpoints at SS: 94.8% within 5 ps (at least 95%)

The endpoint bar is missed by 0.2 points for the cause of record corr-1 (the flow's timer takes gate inputs on
one net as switching together), and stays listed as ``correlation_endpoints``. In the make call of signoff-11 the
failing cases started before the flow's dump that they read was written (``make -j 2``) and stopped at once;
commit 7d4352a makes the dump a target of its own, and in the same clone ``make -k -j 2 correlate correlate-bad``
then ran both: the router's extraction failed the capacitance bar (+8.96%) and the slacks raised by 6 ps failed
both timing bars, as they must.

What failed or was not run
--------------------------

- Run signoff-10 failed the electrical check and was stopped, as above. Its other finished checks are not counted
  for release 1.3, whose whole sign-off is run signoff-11.
- The correlation check misses its endpoint bar (94.8% against 95%), as in release 1.2 (91.9%).
- RST-6 sweeps the core reset as the specification's case asks. The second form of the fault, a reset of 2.5 ns that
  falls between two ``rp_clk`` edges while the acknowledge synchronizer's last stage has just risen, is not a case
  of its own. It is covered only where the sweep's timings happen to meet it, and the hold register's capture of a
  mixed value cannot be seen in a zero-delay simulation at all. The structure (no second access, so no second load)
  rules it out.
- The request synchronizer and the core acknowledge have no reset. They settle within three ``clk`` cycles of
  ``rp_req`` being low, which the integration notes ask for during the first core reset after power-up. The
  gate-level runs of the sign-off (three random starts and all ones) passed with them.
- No testbench case makes a return of a producer whose replay bit is pending (record models-1).
- The margin runs repaired towards the previous table's margins, and the release towards the new ones (record
  margins-5). The guard band of the recovery stays derived on one layout (review case DR-33).
