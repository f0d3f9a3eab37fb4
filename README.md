# Babbitt-LAP

Babbitt-LAP is the load-address predictor of a server core. It learns, for each load, the field offset between its
address and a value loaded shortly before it, and when that earlier load's data returns it sends the later load's
access to the L1D one hop ahead. A verify port checks each prediction against the real address, and a refuted hop
cancels the hops built on it and replays the consumers that used them. The block is one flat ASAP7 level, `lap`,
clocked at 800 MHz at the slow corner, with eight 256x64 SRAM banks and six 128x64 register files.

The block has about 94,600 standard cells on a die fixed at 193.2 x 231.9 um. The first estimate was 48,000 cells.
It came out about twice that because the RTL holds more state than the plan counted (slot state, hop-buffer entry
state, the training window and the write-back buffer) and far more logic around it. The 128-entry slot state is read
by three return pipes, and every hop-buffer entry compares its chain and tag with the six refutations of each cycle.
The specification's Floorplan section gives the split over the units and how the outline was derived.

<img src="runs/release-1.0-units.png" width="320" alt="Release 1.0: units, SRAM banks north-east, register files west, keep-out north-west, pins on the west, east and south edges">

The specification, interface, integration notes and review table are in [doc/](doc/index.rst). Run records are in
[runs/](runs/index.rst).

## Status

The block is **signed off**. Release 1.0 is commit 5aaa653, with the RTL frozen at commit 6605988. In one fresh
clone of it, `make signoff SIGNOFF_ARGS=--record` rebuilt the block from the RTL to GDS, passed the three stage
gates and the project's own checks, and ran the whole sign-off to SIGNOFF PASS (run signoff-5: 28 checks passed,
frozen, antenna, rebuilt, levels, faults and record not applicable, 2 hours 40 minutes). `runs/signoff.csv` holds
its figures. The release bars (`--release`) were not run, because two known misses of the frozen RTL stand in
`signoff/pending`. Commits after 5aaa653 add run records, documents, a picture target and four testbench cases,
and change neither the design nor the flow.

Every known miss is listed in `signoff/pending`. Each figure below names the run that gave it (records in
[runs/](runs/index.rst)). Unless the Run column says otherwise, the figures come from release 1.0, the whole
sign-off of commit 5aaa653 from a fresh clone that ended in SIGNOFF PASS ([release-1.0](runs/release-1.0.rst)).

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Clock at SS (0.63 V, 100 C) | 1.25 ns | +111.0 ps setup, +8.1 ps hold (sign-off slack check, 36 of 36) | release 1.0 |
| Standard cells | about 94,000 (first estimate 48,000) | 94,596 at synthesis, 11,759 of them flops | release 1.0, synthesis |
| Die | 1.2 times as tall as wide | 193.2 x 231.9 um (1.201) | floorplan check, release 1.0 |
| Starting utilization outside the keep-out | 53% | 53.11% | floorplan check, release 1.0 |
| Keep-out, north-west | a tenth of the die | 10.01% | floorplan check, release 1.0 |
| SLVT share of instances | at most 35% | 6.6% placed, 8.9% routed | release 1.0 |
| Lookups, hops, trains per 1,000 cycles | 3,000, 1,000, 2,000 | 3,000, 1,000, 2,000 | goals check, release 1.0 |
| Coverage, lines and branches | 90% | 100% (898 of 898 lines, 244 of 244 branches) | coverage check, release 1.0 |
| Mutants caught (all, control) | 85%, 70% | 90% (27 of 30), 90% (18 of 20); with the later testbench cases 100% (30 of 30), 95% (19 of 20) | mutants check, release 1.0; [mutants-1](runs/mutants-1.rst) at 8fed80d |
| Static IR drop per rail | 3% | 13.8 mV (2.19%) on VDD, 13.7 mV (2.17%) on VSS | ir check, release 1.0 |
| Power at the workload's activity, SS | no target | 110.5 mW, 94.9 mW of it in the macros (an estimate) | power check, release 1.0 |
| Layer RC correlation, nets over 20 um | mean under 5%, 90% within 15% | +0.57%, 95.5% (+0.53%, 95.4% on a second layout) | [rc-4](runs/rc-4.rst) |
| Stage margins | cover routed sign-off | table from three runs: synthesis +7.3 ps, placement +44.1 ps, tree +19.9 ps; the release passes each gate (+71.5, +87.9, +71.6 ps) and its own losses stay inside | [margins-3](runs/margins-3.rst), release 1.0 |

The trains figure is that of the workload's own links. When the 64 words of review case DR-17 come in a random order
(testbench run `test=buffer_random` at commit e895322), the write-back buffer finishes 1,956 trains and drops 43
updates per 1,000 cycles, 2.1% of the updates. This is a known miss, listed in `signoff/pending` with the replay
queue, which never holds more than one of its 32 slots. Both stay because the RTL is frozen.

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

## Build and test

The test command, which `.ci/run` calls, is

    make ci

It starts four sign-off runs side by side, one for the lock, design and bench checks, one for coverage, one for the
mutants and a second bench run that stands in for the ECO's testbench on its patched RTL. Each of these checks
builds its own simulator of the testbench, and separate runs let the builds go at once. Beside them run the flow
through placement with the floorplan check and its failing case, the equivalence proof of the placed netlist against
the RTL, and the early sign-off run on the placed design, which starts as soon as placement is written. From a fresh
clone at commit afd2b8d CI passed in 16.5 minutes (run [ci-2](runs/ci-2.rst)) while other jobs used about 6 of the
machine's 15 cores, against the 20 minutes aimed at and the 22.4 minutes of run ci-1 at commit e661d7e, which the
ci-2 record also describes. With the testbench cases added after release 1.0 it passed at commit 69b2f00 in 1,166 s,
only 34 s inside the 20 minutes ([mutants-1](runs/mutants-1.rst)). Most of that time went to compiling one function
of 172,056 lines, into which the simulator had inlined every test, once in each of the three builds. The testbench
now forks each test as a process of its own, and each build takes about two minutes instead of 14 to 15
([ci-3](runs/ci-3.rst)). The whole `.ci/run` has not yet been timed with this change and the second bench run.

`make signoff` rebuilds everything from the RTL to GDS, the ECO round included, writes the hand-off views, runs the
project's own checks and then the whole sign-off. The flow stops at a stage gate when synthesis, placement or the
clock tree shows less worst setup slack than its margin in the stage margin table. The whole sign-off of release 1.0
took 2 hours 40 minutes with `SIGNOFF_JOBS=10` on a quiet machine (run signoff-5), most of it in the timing
audits of the two modes. `make signoff SIGNOFF_ARGS=--record` renews `runs/signoff.csv` after a change that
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

## Tools

The project needs the installed `signoff` command, which is its sign-off, and the synthesis, layout, simulation and
equivalence tools named in [tools/README.rst](tools/README.rst), which holds everything that names them. OpenROAD
draws the pictures, Verilator runs the testbench, Rumur checks the models and KLayout merges the GDS. The kit is
ASAP7 as installed with OpenROAD-flow-scripts.
