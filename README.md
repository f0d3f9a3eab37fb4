# Babbitt-LAP

Babbitt-LAP is the load-address predictor of a server core. It learns, for each load, the field offset between its
address and a value loaded shortly before it, and when that earlier load's data returns it sends the later load's
access to the L1D one hop ahead. A verify port checks each prediction against the real address, and a refuted hop
cancels the hops built on it and replays the consumers that used them. The block is one flat ASAP7 level, `lap`,
clocked at 800 MHz at the slow corner, with eight 256x64 SRAM banks and six 128x64 register files.

Release 1.0 has about 94,600 standard cells at synthesis, and release 1.1 96,849 in the synthesis of its patched
RTL, on a die fixed at 193.2 x 231.9 um. The first estimate was 48,000 cells. It came out about twice that because
the RTL holds more state than the plan counted (slot state, hop-buffer entry state, the training window and the
write-back buffer) and far more logic around it. The 128-entry slot state is read by three return pipes, and every
hop-buffer entry compares its chain and tag with the six refutations of each cycle. The specification's Floorplan
section gives the split over the units and how the outline was derived.

<img src="runs/release-1.1-units.png" width="320" alt="Release 1.1: units, SRAM banks north-east, register files west, keep-out north-west, pins on the west, east and south edges">

The specification, interface, integration notes and review table are in [doc/](doc/index.rst). Run records are in
[runs/](runs/index.rst).

## Status

Release 1.1 is commit b9f1302, the block to integrate. It is release 1.0 with one functional ECO on its routed
database, which moves up to four replay marks an edge into the 32-entry replay queue so that the queue fills (review
cases DR-18 and DR-23). Its whole sign-off (configuration `lap-eco1`) ended in SIGNOFF OPEN with the goals check
open, first in run signoff-6 (28 checks passed, the record written) and again in run signoff-7, where `make
signoff` rebuilt both releases from a clean checkout of commit da7d739 (29 passed, the record check within 2% of
signoff-6, [signoff-7](runs/signoff-7.rst)). Release 1.1 is **not signed off**: the goals on the write-back buffer's
drops in the random-order run `test=buffer_random` are missed, as in release 1.0, and stand in `signoff/pending`
with the cause (205 dropped updates against none, 1,956 trains per 1,000 cycles against 2,000). Three attempts at
them are in [buffer-1](runs/buffer-1.rst) and [eco-1](runs/eco-1.rst). The release bars (`--release`) were therefore
not run. [release-1.1](runs/release-1.1.rst) has the record. Commits after b9f1302 change the ECO's make rules, the
protocol models and the documents, and not the design, the patches, the ECO's scripts or the sign-off configuration.

Release 1.0 is commit 5aaa653 and is **signed off**: in one fresh clone of it, `make signoff SIGNOFF_ARGS=--record`
rebuilt the block from the RTL to GDS, passed the stage gates and the project's own checks, and ran the whole
sign-off to SIGNOFF PASS (run signoff-5, [release-1.0](runs/release-1.0.rst)). Run signoff-7 did the same at
commit da7d739 on a new machine, SIGNOFF PASS with 29 checks passed and its figures equal to signoff-5's.
Release 1.0's replay queue never holds more than one of its 32 slots, and it drops the same updates in
`test=buffer_random`. Its RTL, constraints and layout scripts are frozen, and the ECO leaves them as they are.

Every known miss is listed in `signoff/pending`. Each figure below names the run that gave it (records in
[runs/](runs/index.rst)). The figures of both releases come from run signoff-7, at commit da7d739, unless the
Run column says otherwise; they equal those of signoff-5 (release 1.0) and signoff-6 (release 1.1) except release
1.0's mutant count, which its later testbench cases raise.

| Target | Specification | Release 1.0 | Release 1.1 | Run |
| --- | --- | --- | --- | --- |
| Clock at SS (0.63 V, 100 C) | 1.25 ns | +111.0 ps setup, +8.1 ps hold | +35.8 ps setup, +9.6 ps hold | sign-off slack check, 36 of 36 items each |
| Standard cells | about 94,000 (first estimate 48,000) | 94,596 at synthesis, 11,759 flops | 96,849 at synthesis of the patched RTL, 96,126 logic cells in the final netlist, 11,759 flops | size and placement checks |
| Cell area, utilization | no target | 15,321 um2, 52.3% | 16,201 um2, 54.3% | placement check |
| Die | 1.2 times as tall as wide, at most 44,850 um2 | 193.2 x 231.9 um, 44,799 um2 | the same | goals and frozen checks |
| Starting utilization outside the keep-out | 53% | 53.11% | the same start | floorplan check |
| Keep-out, north-west | a tenth of the die | 10.01% | 10.01% | floorplan check (on an unrouted copy of the ECO's database for 1.1) |
| SLVT share of instances | at most 35% | 8.9% routed | 8.9% routed | own check, routed netlists (release 1.0 in [release-1.0](runs/release-1.0.rst); 6.6% placed in signoff-7) |
| Lookups, hops, trains per 1,000 cycles | 3,000, 1,000, 2,000 | 3,000, 1,000, 2,000 | 3,000, 1,000, 2,000 | goals check |
| Replay queue, peak slots and edges to an empty pending vector (40 marks) | 32, at most 10 | 1 (miss), 40 | 32, 10 | goals check, 1.1; specification, 1.0 |
| Dropped updates in `test=buffer_random` | none, 2,000 trains per 1,000 cycles | 43 and 1,956 per 1,000 cycles | 205 in the run, 1,956 trains per 1,000 cycles (miss) | goals check; [buffer-1](runs/buffer-1.rst) |
| Coverage, lines and branches | 90% | 100% (898, 244) | 100% (924, 246) | coverage check |
| Mutants caught (all, control) | 85%, 70% | 100% (30 of 30), 95% (19 of 20) with the later testbench cases (90%, 90% at the release, [mutants-1](runs/mutants-1.rst)) | 100% (30 of 30), 95% (19 of 20) | mutants check |
| Static IR drop per rail | 3% | 2.19% (13.8 mV) | 2.19% (13.8 mV) | ir check |
| Power at the workload's activity, SS | no target | 110.5 mW, 94.9 mW of it in the macros (an estimate) | 111.5 mW, 94.9 mW in the macros (an estimate) | power check |
| Clock skew, port skew, clock slew | port skew 62.5 ps, slew 60 ps | 48.7, 38.3, 29.4 ps | 49.9, 39.0, 30.1 ps | clocks check |
| Layer RC correlation, nets over 20 um | mean under 5%, 90% within 15% | +0.57%, 95.5% | not measured | [rc-4](runs/rc-4.rst) |
| Stage margins | cover routed sign-off | gates pass (+71.5, +87.9, +71.6 ps) | no stage gates in an ECO | [margins-3](runs/margins-3.rst) |

Known weaknesses, which the specification and the run records give in full:

- The layer RC table is fitted to the router's own extraction, which holds 8.6% more wire capacitance than the
  sign-off extraction, so the pre-route estimates and the flow's own routed timing read the worst setup slack 11 to
  46 ps lower than sign-off ([rc-4](runs/rc-4.rst), [estimates-1](runs/estimates-1.rst)). The stage margins are
  therefore taken against the sign-off timing.
- The three runs behind the stage margin table were made with repair aiming for zero slack, while the release flow
  repairs to the margins. That repair cost 15% of the leakage of the run without it (3.12 against 2.70 mW at SS).
- Synthesis names no endpoint slacks, so its margin is the drop from its estimate's worst slack to the block's
  least routed slack, not a loss taken endpoint by endpoint.
- The SRAM and register-file timing rests on typical-only views with a 10% derate, so every figure through the
  macros is an estimate.
- One control mutant of the trainer (the sweep term of its enable) survives every test, because no stimulus can
  reach it: the trainer can have no request while the table sweeps after reset ([mutants-1](runs/mutants-1.rst)).
  The sign-off's proof of this did not finish within its minute, so it counts as a survivor.
- The ECO copies the whole fan-in cone of each changed register and reuses a net of the database only where a proof
  shows it equal and no deeper in logic, so release 1.1's change of 372 registers copied 8,951 cells and swept
  2,081 ([eco-1](runs/eco-1.rst)). Its code for new flops (scan stitching, the clock tree and new clock gates) ran
  only in the stopped run eco-1 and has not been routed, checked or proved.
- `make signoff` from a clean checkout, which rebuilds both releases and runs both whole sign-offs, ran once, on
  commit da7d739 (run signoff-7), and not on release 1.1's commit b9f1302 itself; the commits between them change
  no design file, patch, ECO stage script or sign-off configuration.
- The random testbench runs give the same output under either replay drain, so only the directed cases test the
  four-mark drain. The hop-protocol models reach a full replay queue only in the drain model, and the four-slot
  pipeline run was not repeated on the final room rule ([models](doc/models.rst)).

## Build and test

The test command, which `.ci/run` calls, is

    make ci

It starts four sign-off runs side by side, one for the lock, design and bench checks, one for coverage, one for the
mutants and one for the ECO's bench check on its patched copy of the RTL and testbench. Each of these checks
builds its own simulator of the testbench, and separate runs let the builds go at once. Beside them run the flow
through placement with the floorplan check and its failing case, the equivalence proof of the placed netlist against
the RTL, and the early sign-off run on the placed design, which starts as soon as placement is written. From a fresh
clone at commit afd2b8d CI passed in 16.5 minutes (run [ci-2](runs/ci-2.rst)) while other jobs used about 6 of the
machine's 15 cores, against the 20 minutes aimed at and the 22.4 minutes of run ci-1 at commit e661d7e, which the
ci-2 record also describes. With the testbench cases added after release 1.0 it passed at commit 69b2f00 in 1,166 s,
only 34 s inside the 20 minutes ([mutants-1](runs/mutants-1.rst)). Most of that time went to compiling one function
of 172,056 lines, into which the simulator had inlined every test, once in each of the three builds. The testbench
now forks each test as a process of its own, and each build takes about two minutes instead of 14 to 15. From a
fresh clone at commit bd8e942, with the ECO's bench added, `.ci/run` passed in 859 s (14.3 minutes) while the
whole sign-off of release 1.1 ran beside it (run ci-7 in [ci-3](runs/ci-3.rst)), and at commit da7d739, on a new
machine with an empty build folder and beside release 1.0's whole sign-off, in 917 s (run ci-8). The early run now
sets the length.

`make signoff` rebuilds release 1.0 from the RTL to GDS, the ECO round included, writes its hand-off views, runs
the project's own checks and its whole sign-off (`make signoff-release`), and does the same for release 1.1, the
functional ECO on release 1.0's routed database (`make signoff-eco`). With `make -j 2 signoff` the ECO's build and checks
run beside release 1.0's sign-off, and the ECO's sign-off starts after it, one whole sign-off at a time. The ECO's steps are `make eco-source` (the copy of the RTL, model,
testbench and tests with the patches of `eco/` applied), `eco-synth`, `eco-layout`, `eco-equiv`, `eco-checks`
(the project's own checks and their failing cases on the ECO's database), `eco-handoff` and `eco-frozen-check`
(the sign-off's frozen exceptions against the ECO's change report). The flow stops at a stage gate when synthesis, placement or the
clock tree shows less worst setup slack than its margin in the stage margin table. The whole sign-off of release 1.0
took 2 hours 40 minutes with `SIGNOFF_JOBS=10` on a quiet machine (run signoff-5), most of it in the timing
audits of the two modes. `make -j 2 signoff SIGNOFF_JOBS=12` from a clean checkout took 3 hours 58 minutes, of
which 2 hours 3 minutes for release 1.0's sign-off and 1 hour 49 minutes for the ECO's (run signoff-7). `make signoff SIGNOFF_ARGS=--record` renews `runs/signoff.csv` after a change that
moves the main figures.
`make handoff` writes the views for integration to `build/handoff/`: GDS, abstract LEF, Liberty at the slow and the
fast corner (one session each), netlist, SPEF and each mode's SDC. `make rc-check` runs the wire-table correlation,
`make margins-run MARGINS_RUN=NAME` one full measuring run for the stage margin table and `make margins-table` the
table from three of them, and `make model` the Murphi models of the hop protocol. These run outside CI, and
`make help` lists the rest. `build/` should be a link to a cache folder; every result is rebuilt from the committed
files.

The project's own checks cover what the sign-off command does not measure: scan shift through every chain, no
unknown control output after reset in a four-state simulation, the SLVT share (`make checks`), the floorplan
(`make layout-check`), the layer RC table (`make rc-check`) and the stage gates. Each has a failing case that must
fail (`make checks`, `layout-check-bad`, `rc-check-bad`, `gate-bad`, `margins-table-bad`). The block is one level,
so no flat timing across a hierarchy arises.

## Reusable flow

| Part | File |
| --- | --- |
| Set-up script: libraries in Vt order, cell lists, routing layers | `setup/technology.tcl` |
| Fractional-drive delay cells, the only cells that hold fixing inserts | `setup/hold_cells.txt` |
| Clock buffers and inverters, RVT and LVT only | `setup/clock_cells.txt` |
| Cells kept out of synthesis and repair | `setup/dont_use.txt`, `setup/synthesis_dont_use.txt` |
| Layers: M1 for cell pins and rails, M2 to M7 for signals, M8 and M9 for supply | `setup/layers.tcl` |
| Layer RC table for pre-route estimates, and its crowding factors | `flow/layer_rc.tcl`, `tools/layer_crowding.tcl` (record rc-4) |
| Stage margin table and its reader | `flow/settings/stage_margins.tsv`, `flow/stage_margin.tcl`, `scripts/stage_gate.py` (record margins-3) |
| Functional ECO on a routed database: changed cones found by proof, copied, placed, repaired and routed | `scripts/eco_cones.py`, `flow/eco_*.tcl`, the ECO section of `tools/README.rst` (record eco-1) |

## Tools

The project needs the installed `signoff` command, which is its sign-off, and the synthesis, layout, simulation and
equivalence tools named in [tools/README.rst](tools/README.rst), which holds everything that names them. OpenROAD
draws the pictures, Verilator runs the testbench, Rumur checks the models and KLayout merges the GDS. The kit is
ASAP7 as installed with OpenROAD-flow-scripts.
