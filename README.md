# Babbitt-LAP

Babbitt-LAP is the load-address predictor of a server core. It learns, for each load, the field offset between its
address and a value loaded shortly before it, and when that earlier load's data returns it sends the later load's
access to the L1D one hop ahead. A verify port checks each prediction against the real address, and a refuted hop
cancels the hops built on it and replays the consumers that used them. The block is one flat ASAP7 level, `lap`,
clocked at 800 MHz at the slow corner, with eight 256x64 SRAM banks and six 128x64 register files.

Release 1.2 has 96,849 standard cells at synthesis on a die fixed at 193.2 x 231.9 um. The first estimate was
48,000 cells. It came out about twice that because the RTL holds more state than the plan counted (slot state,
hop-buffer entry state, the training window and the write-back buffer) and far more logic around it. The 128-entry
slot state is read by three return pipes, and every hop-buffer entry compares its chain and tag with the six
refutations of each cycle. The specification's Floorplan section gives the split over the units and how the
outline was derived.

<img src="runs/release-1.2-units.png" width="320" alt="Release 1.2: units, SRAM banks north-east, register files west, keep-out north-west, pins on the west, east and south edges">

The specification, interface, integration notes and review table are in [doc/](doc/index.rst). Run records are in
[runs/](runs/index.rst).

## Status

Release 1.2 is commit ddc779a, the block to integrate. It is release 1.1's RTL, with the replay drain that fills
the 32-entry replay queue, built from the RTL to GDS by the release flow, and it keeps release 1.0's pins, their
order and its outline, which integration has placed. In a clean checkout, make rebuilt it from the RTL to GDS
through the stage gates, ran the project's own checks, and `make signoff` ran the whole sign-off (run signoff-8, in
two make calls because the first was stopped to reorder the sign-off runs,
[release-1.2](runs/release-1.2.rst)): 28 checks passed, and the goals check stopped on a goal that was written
without its figure's name, so the verdict was SIGNOFF FAIL and release 1.2 is **not signed off**. The design and
flow were those of commit 99fba53; commit ddc779a names the figure, and a sign-off run of the goals and the checks they read (bench, placement,
power; run signoff-9, SIGNOFF PARTIAL) then passed all 8 goals there. The whole sign-off was not repeated,
and the release bars (`--release`) were not run, because each takes more than two hours.

The flow now extracts its routed blocks as sign-off does ([extract-1](runs/extract-1.rst)), its wire table is
fitted to that extraction ([rc-5](runs/rc-5.rst)), its stage margins were measured again on the flow as it runs
([margins-4](runs/margins-4.rst)), its timing is set against sign-off's ([corr-1](runs/corr-1.rst)), and a power
recovery on the routed block gives back the setup slack that sign-off does not need, which took the leakage from
3.41 mW in release 1.1 to 2.60 mW.

Every known miss is listed in `signoff/pending`. Each figure below names the run that gave it (records in
[runs/](runs/index.rst)). Release 1.1's column is from run signoff-7 at commit da7d739, release 1.2's from run
signoff-8 at commit 99fba53.

| Target | Specification | Release 1.1 | Release 1.2 | Run |
| --- | --- | --- | --- | --- |
| Clock at SS (0.63 V, 100 C) | 1.25 ns | +35.8 ps setup, +9.6 ps hold | +4.7 ps setup, +8.6 ps hold | sign-off slack check, 36 of 36 items |
| Standard cells | about 94,000 (first estimate 48,000) | 96,849 at synthesis, 123,173 placed | 96,849 at synthesis, 116,697 placed, 11,759 flops | size and placement checks |
| Cell area, utilization | no target | 16,201 um2, 54.3% | 15,372 um2, 52.4% | placement check |
| Leakage at SS | at most 2.90 mW | 3.414 mW | 2.603 mW | power check, goals |
| Power less the macros, at the workload's activity, SS | at most 16.0 mW | 16.61 mW | 14.56 mW (109.49 mW, 94.93 in the macros, an estimate) | power check; goal passed in run signoff-9 |
| Die, pins and outline | 1.2 times as tall as wide, at most 44,850 um2; release 1.0's pins and outline | 193.2 x 231.9 um, 44,799 um2 | the same, pins, order and outline equal to release 1.0's | goals and frozen checks |
| Keep-out, north-west | a tenth of the die | 10.01% | 10.01% | floorplan check (final database, unrouted copy) |
| SLVT share of instances | at most 35% | 8.9% routed | 2.1% (2,410 of 116,697) | own check, final netlist |
| Lookups, hops, trains per 1,000 cycles | 3,000, 1,000, 2,000 | 3,000, 1,000, 2,000 | 3,000, 1,000, 2,000 | goals check |
| Replay queue, peak slots and edges to an empty pending vector (40 marks) | 32, at most 10 | 32, 10 | 32, 10 | bench figures, goals |
| Dropped updates in `test=buffer_random` | none, 2,000 trains per 1,000 cycles | 205, 1,956 (miss) | 205, 1,956 (miss, recorded without a bound) | bench figures; [buffer-1](runs/buffer-1.rst) |
| Coverage, lines and branches | 90% | 100% (924, 246) | 100% | coverage check |
| Mutants caught (all, control) | 85%, 70% | 100% (30 of 30), 95% (19 of 20) | 100%, 95% | mutants check |
| Static IR drop per rail | 3% | 2.19% (13.8 mV) | 2.19% (13.8 mV) | ir check |
| Clock skew, port skew, clock slew | port skew 62.5 ps, slew 60 ps | 49.9, 39.0, 30.1 ps | 32.9, 19.6, 31.2 ps | clocks check |
| Extraction against sign-off, net capacitance | within 1% | +8.6% (router's extraction, release 1.0) | +0.00% | [extract-1](runs/extract-1.rst), [corr-1](runs/corr-1.rst) |
| Flow's worst setup at SS against sign-off | within 3 ps | 11 to 46 ps low (release 1.0 flow) | 0.8 ps | own correlation check, [corr-1](runs/corr-1.rst) |
| 1,000 worst setup endpoints within 5 ps of sign-off | 95% | not measured | 91.9% (miss; 100.0% without the flow's joint input switching) | own correlation check, [corr-1](runs/corr-1.rst) |
| Layer RC table, nets over 20 um | mean under 5%, 90% within 15% | +0.57%, 95.5% (router's extraction) | +0.41%, 92.2% on the final block; -0.53%, 92.9% and -0.67%, 94.0% in the fit | [rc-5](runs/rc-5.rst) |
| Stage margins | cover routed sign-off | no stage gates in an ECO | -19.9, +28.5, +34.1 ps, passed with +82.2, +72.2, +45.4 ps | [margins-4](runs/margins-4.rst) |

Releases 1.0 and 1.1 are rebuilt from commit 79da99c, the last that builds them, with
`git checkout 79da99c && make -j 2 signoff SIGNOFF_JOBS=12` (release 1.0 from the RTL, release 1.1 as the
functional ECO on its routed database). Their sign-off at that commit now fails the lock check alone, because the
locked testbench and reference model are release 1.1's, and that run was not repeated. The ECO stages stay in the
flow as reusable scripts (`tools/eco.mk`, `flow/eco_*.tcl`) and last ran in run signoff-7.

Open items and known weaknesses, which the specification and the run records give in full:

- The write-back buffer drops 205 training updates in the random-order run `test=buffer_random`
  (1,956 trains per 1,000 cycles against 2,000), as in releases 1.0 and 1.1. Its figures are recorded as goals
  without a bound, and the miss stays listed under `buffer_random_order` with its causes and the three attempts of
  [buffer-1](runs/buffer-1.rst) and [eco-1](runs/eco-1.rst).
- The correlation check misses one bar: 91.9% of the 1,000 worst setup endpoints at SS are within 5 ps of sign-off,
  against 95%. Extraction and the worst slack agree (0.00%, 0.8 ps). The router's timer takes gate inputs that carry
  one net as switching together, and sign-off's tables time one input at a time, so sign-off reads such gates fast
  (an `OA33x2` with A1 to A3 on one net: 77.9 ps in sign-off, 87.0 ps in the flow). This is a weakness of the
  sign-off's timing, and the flow keeps the slower reading; with it turned off the share is 100.0%
  ([corr-1](runs/corr-1.rst)).
- Release 1.2 is not signed off: its whole sign-off failed on the goals check alone, through a goal written without
  its figure's name; the fix was checked by a sign-off run of the goals and the checks they read, not by a whole
  run, and the release bars were not run ([release-1.2](runs/release-1.2.rst)).
- The three runs behind the stage margin table were built before the pins were frozen to release 1.0's, so no run
  measured the table on the frozen pins ([margins-4](runs/margins-4.rst)).
- The recovery's guard band of 10 ps was derived on one layout before the recovery and checked on the trial and the
  release, not on three layouts (review case DR-33). The stage's own stops on a fractional-drive cell, a clock cell
  that changed and a leakage that rose were not seen to fire on a bad input.
- The wire table is fitted to wire delay, so its net totals stay 7 to 9% above the extraction's, and a driver's load
  is priced that much high before routing ([rc-5](runs/rc-5.rst)).
- Synthesis names no endpoint slacks, so its margin is the drop from its estimate's worst slack to the block's least
  routed slack, not a loss taken endpoint by endpoint.
- The SRAM and register-file timing rests on typical-only views with a 10% derate, so every figure through the
  macros is an estimate.
- One control mutant of the trainer (the sweep term of its enable) survives every test, because no stimulus can
  reach it: the trainer can have no request while the table sweeps after reset ([mutants-1](runs/mutants-1.rst)).
- The functional ECO stages have not run since release 1.1, and their code for new flops (scan stitching, the clock
  tree and new clock gates) ran only in the stopped run eco-1.
- The random testbench runs give the same output under either replay drain, so only the directed cases test the
  four-mark drain. The hop-protocol models reach a full replay queue only in the drain model, and the four-slot
  pipeline run was not repeated on the final room rule ([models](doc/models.rst)).

## Build and test

The test command, which `.ci/run` calls, is

    make ci

It starts three sign-off runs side by side, one for the lock, design and bench checks, one for coverage and one for
the mutants. Each of these checks builds its own simulator of the testbench, and separate runs let the builds go at
once. Beside them run the flow through placement with the floorplan check and its failing case, the equivalence
proof of the placed netlist against the RTL, and the early sign-off run on the placed design, which starts as soon
as placement is written. From a fresh clone at commit 99fba53, `.ci/run` passed in 1,010 s (16.8 minutes) while
the layout of run signoff-8 ran beside it, and from a fresh clone at commit 2d13715 in 834 s on an idle machine; the
early run set the length (runs ci-9 and ci-10 in [ci-3](runs/ci-3.rst)).

`make signoff` rebuilds the release from the RTL to GDS through the stage gates, the ECO round and the power
recovery, writes its hand-off views, runs the project's own checks and the whole sign-off, and then the correlation
of the flow's extraction and timing with that sign-off run, with its failing cases. The flow stops at a stage gate
when synthesis, placement or the clock tree shows less worst setup slack than its margin in the stage margin table,
and at the last finish on any setup or hold miss. The whole sign-off took 2 hours 12 minutes with
`SIGNOFF_JOBS=14` (run signoff-8), most of it in the timing audits of the two modes. `make signoff SIGNOFF_ARGS=--record` renews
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
| Stage margin table and its reader | `flow/settings/stage_margins.tsv`, `flow/stage_margin.tcl`, `scripts/stage_gate.py` (record margins-4) |
| Power recovery on a routed database: threshold swaps and sizing by slack, with a guard band | `flow/recover.tcl`, `flow/settings/recover.tcl` (record release-1.2) |
| Pins kept from a placed release | `flow/pins.tcl`, `scripts/frozen_start.py` |
| Functional ECO on a routed database: changed cones found by proof, copied, placed, repaired and routed | `scripts/eco_cones.py`, `flow/eco_*.tcl`, the ECO section of `tools/README.rst` (record eco-1) |

## Tools

The project needs the installed `signoff` command, which is its sign-off, and the synthesis, layout, simulation and
equivalence tools named in [tools/README.rst](tools/README.rst), which holds everything that names them. OpenROAD
draws the pictures, Verilator runs the testbench, Rumur checks the models and KLayout merges the GDS. The kit is
ASAP7 as installed with OpenROAD-flow-scripts.
