# Babbitt-LAP

Babbitt-LAP is the load-address predictor of a server core. It learns, for each load, the field offset between its
address and a value loaded shortly before it, and when that earlier load's data returns it sends the later load's
access to the L1D one hop ahead. A verify port checks each prediction against the real address, and a refuted hop
cancels the hops built on it and replays the consumers that used them. The block is one flat ASAP7 level, `lap`,
clocked at 800 MHz at the slow corner, with eight 256x64 SRAM banks and six 128x64 register files.

Release 1.3 has 96,162 standard cells at synthesis on a die fixed at 193.2 x 231.9 um. The first estimate was
48,000 cells. It came out about twice that because the RTL holds more state than the plan counted (slot state,
hop-buffer entry state, the training window and the write-back buffer) and far more logic around it. The 128-entry
slot state is read by three return pipes, and every hop-buffer entry compares its chain and tag with the six
refutations of each cycle. The specification's Floorplan section gives the split over the units and how the
outline was derived.

<img src="runs/release-1.3-units.png" width="320" alt="Release 1.3: units, SRAM banks north-east, register files west, keep-out north-west, pins on the west, east and south edges">

The specification, interface, integration notes and review table are in [doc/](doc/index.rst). Run records are in
[runs/](runs/index.rst).

## Status

Release 1.3 is commit 603a730, the block to integrate, and it is **signed off**. In a fresh clone of that commit
with an empty build folder, one call of `make -j 2 signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=14` rebuilt it from
the RTL to GDS through the stage gates, the ECO round and the power recovery, wrote the hand-off views, ran the
project's own checks and the whole sign-off, which ended in **SIGNOFF PASS** with 29 checks passed (run signoff-11,
[release-1.3](runs/release-1.3.rst)). `signoff run signoff/lap.toml --release` on the same build then passed the
release bars, the record included (run signoff-12, SIGNOFF PASS, 30 checks). It keeps release 1.0's pins, their
order and its outline, which integration has placed. Against release 1.2 (commit ddc779a, not signed off) it changes:

- The register port serves each request once across a core reset. In release 1.2 a short `rst_n` could make an
  access again from lines that the requester no longer held, reload the read hold register while `rp_clk` loaded
  `rp_rdata` from it, and raise `rp_ack` a second time with `rp_req` low. The integration notes' Resets section
  gives the behaviour as built, and `rp_req` must be low during the first core reset after power-up.
- A training update dropped for want of a write-back buffer entry no longer takes one of the three trainer reads
  of its cycle, so forced operations and LOOKUPS_LOST follow the specified order.
- The placement row of the stage margin table covers the largest loss over its three runs (+59.9 ps), measured on
  this netlist and on release 1.0's pins ([margins-5](runs/margins-5.rst)).
- The power recovery keeps 10% of each slew limit in hand, and the routed gate stops on any pin over a slew,
  capacitance or fanout limit, after the first sign-off of this release (run signoff-10) found three pins 2% over
  the slew limit and was stopped.
- The documents follow the replay-bit rule as built and close the open points listed in the interface
  specification's tables ([models-1](runs/models-1.rst)).

Every known miss is listed in `signoff/pending`. Each figure below names the run that gave it (records in
[runs/](runs/index.rst)). Release 1.2's column is from run signoff-8 at commit 99fba53, release 1.3's from run
signoff-11 at commit 603a730; the figures of this README come from that commit.

| Target | Specification | Release 1.2 | Release 1.3 | Run |
| --- | --- | --- | --- | --- |
| Clock at SS (0.63 V, 100 C) | 1.25 ns | +4.7 ps setup, +8.6 ps hold | +7.5 ps setup, +9.3 ps hold | sign-off slack check, 36 of 36 items |
| Standard cells | about 94,000 (first estimate 48,000) | 96,849 at synthesis, 116,697 placed | 96,162 at synthesis, 117,870 placed, 11,759 flops | size and placement checks |
| Cell area, utilization | no target | 15,372 um2, 52.4% | 15,501 um2, 52.7% | placement check |
| Leakage at SS | at most 2.90 mW | 2.603 mW | 2.606 mW | power check, goals |
| Power less the macros, at the workload's activity, SS | at most 16.0 mW | 14.56 mW | 14.59 mW (109.53 mW, 94.94 in the macros, an estimate) | power check, goals |
| Die, pins and outline | 1.2 times as tall as wide, at most 44,850 um2; release 1.0's pins and outline | 193.2 x 231.9 um, 44,799 um2 | the same, pins, order and outline equal to release 1.0's | goals and frozen checks |
| Keep-out, north-west | a tenth of the die | 10.01% | 10.01% | floorplan check (final database, unrouted copy) |
| SLVT share of instances | at most 35% | 2.1% (2,410 of 116,697) | 2.1% (2,487 of 117,870) | own check, final netlist |
| Lookups, hops, trains per 1,000 cycles | 3,000, 1,000, 2,000 | 3,000, 1,000, 2,000 | 3,000, 1,000, 2,000 | goals check |
| Replay queue, peak slots and edges to an empty pending vector (40 marks) | 32, at most 10 | 32, 10 | 32, 10 | bench figures, goals |
| Dropped updates in `test=buffer_random` | none, 2,000 trains per 1,000 cycles | 205, 1,956 (miss) | 202, 1,956 (miss, recorded without a bound) | bench figures; [buffer-1](runs/buffer-1.rst) |
| Coverage, lines and branches | 90% | 100% | 100% | coverage check |
| Mutants caught (all, control) | 85%, 70% | 100%, 95% | 100%, 100% | mutants check |
| Static IR drop per rail | 3% | 2.19% (13.8 mV) | 2.19% (13.8 mV) | ir check |
| Clock skew, port skew, clock slew | port skew 62.5 ps, slew 60 ps | 32.9, 19.6, 31.2 ps | 33.3, 19.7, 31.4 ps | clocks check |
| Extraction against sign-off, net capacitance | within 1% | +0.00% | +0.00% | own correlation check, [release-1.3](runs/release-1.3.rst) |
| Flow's worst setup at SS against sign-off | within 3 ps | 0.8 ps | 0.2 ps | own correlation check |
| 1,000 worst setup endpoints within 5 ps of sign-off | 95% | 91.9% (miss) | 94.8% (miss) | own correlation check, [corr-1](runs/corr-1.rst) for the cause |
| Layer RC table, nets over 20 um | mean under 5%, 90% within 15% | +0.41%, 92.2% on the final block | not measured again | [rc-5](runs/rc-5.rst) |
| Stage margins | cover routed sign-off | -19.9, +28.5 (99th percentile), +34.1 ps | -1.7, +59.9, +38.9 ps (largest losses), passed with +68.1, +111.7, +84.4 ps | [margins-5](runs/margins-5.rst) |

Releases 1.0 and 1.1 are rebuilt from commit 79da99c, the last that builds them, with
`git checkout 79da99c && make -j 2 signoff SIGNOFF_JOBS=12` (release 1.0 from the RTL, release 1.1 as the
functional ECO on its routed database). Their sign-off at that commit now fails the lock check alone, because the
locked testbench and reference model were release 1.1's, and that run was not repeated. Release 1.2 is rebuilt at
commit ddc779a. The ECO stages stay in the flow as reusable scripts (`tools/eco.mk`, `flow/eco_*.tcl`) and last
ran in run signoff-7.

Open items and known weaknesses, which the specification and the run records give in full:

- The write-back buffer drops 202 training updates in the random-order run `test=buffer_random`
  (1,956 trains per 1,000 cycles against 2,000), as in releases 1.0 to 1.2. Its figures are recorded as goals
  without a bound, and the miss stays listed under `buffer_random_order` with its causes and the three attempts of
  [buffer-1](runs/buffer-1.rst) and [eco-1](runs/eco-1.rst).
- The correlation check misses one bar: 94.8% of the 1,000 worst setup endpoints at SS are within 5 ps of sign-off,
  against 95%. Extraction and the worst slack agree (0.00%, 0.2 ps). The router's timer takes gate inputs that carry
  one net as switching together, and sign-off's tables time one input at a time, so sign-off reads such gates fast
  (an `OA33x2` with A1 to A3 on one net: 77.9 ps in sign-off, 87.0 ps in the flow, on release 1.2). This is a
  weakness of the sign-off's timing, and the flow keeps the slower reading ([corr-1](runs/corr-1.rst)).
- The stage margins were measured on runs whose repair aimed for the previous table's margins, and the release
  repairs towards the new ones, so its stages keep more slack than the runs did
  ([margins-5](runs/margins-5.rst)).
- The recovery's guard band of 10 ps was derived on one layout before the recovery and checked on the trial and the
  releases, not on three layouts (review case DR-33). The stage's own stops on a fractional-drive cell, a clock cell
  that changed and a leakage that rose were not seen to fire on a bad input. Its slew margin was set from the one
  net that broke the limit.
- The register port's second failure form in release 1.2 (a reset of 2.5 ns between two `rp_clk` edges while the
  acknowledge synchronizer's last stage had just risen) has no case of its own: RST-6 sweeps the reset as the
  specification asks, and the structure, a single access per request, rules the form out.
- No testbench case makes a return of a producer whose replay bit is pending; that side of the rule is checked only
  by the protocol models ([models-1](runs/models-1.rst)).
- The wire table is fitted to wire delay, so its net totals stay 7 to 9% above the extraction's, and a driver's load
  is priced that much high before routing ([rc-5](runs/rc-5.rst)); it was not judged again on release 1.3.
- Synthesis names no endpoint slacks, so its margin is the drop from its estimate's worst slack to the block's least
  routed slack, not a loss taken endpoint by endpoint.
- The SRAM and register-file timing rests on typical-only views with a 10% derate, so every figure through the
  macros is an estimate.
- The functional ECO stages have not run since release 1.1, and their code for new flops (scan stitching, the clock
  tree and new clock gates) ran only in the stopped run eco-1.
- The random testbench runs give the same output under either replay drain, so only the directed cases test the
  four-mark drain. The hop-protocol models reach a full replay queue only in the drain model, and the four-slot
  pipeline run was not repeated on the final room rule ([models](doc/models.rst)).
- Three make calls that share a fresh build folder rewrite the set-up stage's content stamp together and each run
  the set-up and synthesis again ([margins-5](runs/margins-5.rst)); the flow has no lock against that.

## Build and test

The test command, which `.ci/run` calls, is

    make ci

It starts three sign-off runs side by side, one for the lock, design and bench checks, one for coverage and one for
the mutants. Each of these checks builds its own simulator of the testbench, and separate runs let the builds go at
once. Beside them run the flow through placement with the floorplan check and its failing case, the equivalence
proof of the placed netlist against the RTL, and the early sign-off run on the placed design, which starts as soon
as placement is written. From a fresh clone at commit 603a730 with an empty `HOME`, `.ci/run` passed in 435 s
(7.3 minutes) beside the timing audits of run signoff-11, and the early run set the length (run ci-11 in
[ci-3](runs/ci-3.rst)).

`make signoff` rebuilds the release from the RTL to GDS through the stage gates, the ECO round and the power
recovery, writes its hand-off views, runs the project's own checks and the whole sign-off, and then the correlation
of the flow's extraction and timing with that sign-off run, with its failing cases. The flow stops at a stage gate
when synthesis, placement or the clock tree shows less worst setup slack than its margin in the stage margin table,
and at the last finish on any setup or hold miss or any pin over a slew, capacitance or fanout limit. The whole
sign-off took 3,666 s with `SIGNOFF_JOBS=14` (run signoff-11), most of it in the timing audits of the two modes, and
the whole make call 70 minutes from an empty build folder. `make signoff SIGNOFF_ARGS=--record` renews
`runs/signoff.csv` after a change that moves the main figures, and `signoff run signoff/lap.toml --release` applies
the release bars. `make handoff` writes the views for integration to `build/handoff/`: GDS, abstract LEF, Liberty
at the slow and the fast corner (one session each), netlist, SPEF and each mode's SDC. `make rc-check` runs the
wire-table correlation, `make margins-run MARGINS_RUN=NAME` one full measuring run for the stage margin table and
`make margins-table` the table from three of them, and `make model` the Murphi models of the hop protocol. These
run outside CI, and `make help` lists the rest. `build/` should be a link to a cache folder; every result is
rebuilt from the committed files.

The project's own checks cover what the sign-off command does not measure: scan shift through every chain of the
final netlist, no unknown control output after reset in a four-state simulation, the SLVT share, the floorplan on
the final database (`make checks`), the correlation with sign-off (`make correlate`), the layer RC table
(`make rc-check`) and the stage gates. Each has a failing case that must fail (`make checks`, `correlate-bad`,
`rc-check-bad`, `gate-bad`, `margins-table-bad`, `layout-check-bad`). The block is one level, so no flat timing
across a hierarchy arises.

## Reusable flow

| Part | File |
| --- | --- |
| Set-up script: libraries in Vt order, cell lists, routing layers | `setup/technology.tcl` |
| Fractional-drive delay cells, the only cells that hold fixing inserts | `setup/hold_cells.txt` |
| Clock buffers and inverters, RVT and LVT only | `setup/clock_cells.txt` |
| Cells kept out of synthesis and repair | `setup/dont_use.txt`, `setup/synthesis_dont_use.txt` |
| Layers: M1 for cell pins and rails, M2 to M7 for signals, M8 and M9 for supply | `setup/layers.tcl` |
| Extraction of a routed DEF as sign-off extracts it | `flow/extract.tcl` (record extract-1) |
| Layer RC table for pre-route estimates, and its crowding factors | `flow/layer_rc.tcl`, `tools/layer_crowding.tcl` (record rc-5) |
| Stage margin table and its reader | `flow/settings/stage_margins.tsv`, `flow/stage_margin.tcl`, `scripts/stage_gate.py` (record margins-5) |
| Power recovery on a routed database: threshold swaps and sizing by slack, with a guard band and a slew margin | `flow/recover.tcl`, `flow/settings/recover.tcl` (records release-1.2 and release-1.3) |
| Pins kept from a placed release | `flow/pins.tcl`, `scripts/frozen_start.py` |
| Functional ECO on a routed database: changed cones found by proof, copied, placed, repaired and routed | `scripts/eco_cones.py`, `flow/eco_*.tcl`, the ECO section of `tools/README.rst` (record eco-1) |

## Tools

The project needs the installed `signoff` command, which is its sign-off, and the synthesis, layout, simulation and
equivalence tools named in [tools/README.rst](tools/README.rst), which holds everything that names them. OpenROAD
draws the pictures, Verilator runs the testbench, Rumur checks the models and KLayout merges the GDS. The kit is
ASAP7 as installed with OpenROAD-flow-scripts.
