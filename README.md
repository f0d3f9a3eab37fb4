# Babbitt-LAP

Babbitt-LAP is the load-address predictor of a server core. It learns, for each load, the field offset between its
address and a value loaded shortly before it, and when that earlier load's data returns it sends the later load's
access to the L1D one hop ahead. A verify port checks each prediction against the real address, and a refuted hop
cancels the hops built on it and replays the consumers that used them. The block is one flat ASAP7 level, `lap`,
clocked at 800 MHz at the slow corner, with eight 256x64 SRAM banks and six 128x64 register files.

The block has about 94,400 standard cells on a die fixed at 193.2 x 231.9 um. The first estimate was 48,000 cells.
It came out about twice that because the RTL holds more state than the plan counted (slot state, hop-buffer entry
state, the training window and the write-back buffer) and far more logic around it. The 128-entry slot state is read
by three return pipes, and every hop-buffer entry compares its chain and tag with the six refutations of each cycle.
The specification's Floorplan section gives the split over the units and how the outline was derived.

<img src="runs/signoff-2.png" width="320" alt="Routed layout: banks north-east, register files south-west, keep-out north-west">

The specification, interface, integration notes and review table are in [doc/](doc/index.rst). Run records are in
[runs/](runs/index.rst).

## Status

The block is **not signed off**. RTL freeze is declared at commit 6605988, the last RTL change. Later RTL changes
need a reason from a report, a review or a failing test, recorded in runs/.

The first `make signoff` from a clean checkout (commit 70f6bf0, the RTL before the last change) rebuilt the block
to GDS and ran the whole sign-off. Before it, the first whole run (signoff-1) failed only its crossings, ir and record
checks, with the mutants open. The ir fix is run ir-1, and the crossings entry that matched nothing is gone. In the
clean run the crossings check failed again, because the rp_clk scan chain ended on the acknowledge synchronizer's first
stage; the stitch now sees through the synchronizer's reset gate, and `--only crossings` passes on the layout of
commit 990f1ed. Every other check of that run passed (27 of them, ir and clocks included), and it wrote
`runs/signoff.csv`. The whole run has not yet been repeated on the fixed layout.

Every known miss is listed in `signoff/pending`. Each figure below names the run that gave it (records in
[runs/](runs/index.rst)); the commits are named in the table.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Clock at SS (0.63 V, 100 C) | 1.25 ns | +71.8 ps setup, +9.1 ps hold (sign-off slack check, 36 of 36) | signoff-2 at 70f6bf0 |
| Standard cells | about 94,000 (first estimate 48,000) | 94,416 at synthesis (sign-off's count) | signoff-2 |
| Die | 1.2 times as tall as wide | 193.2 x 231.9 um (1.201) | floorplan check at 990f1ed |
| Starting utilization outside the keep-out | 53% | 52.97% | floorplan check at 990f1ed |
| Keep-out, north-west | a tenth of the die | 10.01% | floorplan check at 990f1ed |
| SLVT share of instances | at most 35% | 6.6% (placed netlist) | make signoff at 70f6bf0 |
| Lookups, hops, trains per 1,000 cycles | 3,000, 1,000, 2,000 | 3,000, 1,000, 2,000 | bench check at 6605988 |
| Coverage, lines and branches | 90% | 100%, 100% | coverage check at 6605988 |
| Mutants caught (all, control) | 85%, 70% | 90% (27 of 30), 90% (18 of 20) | mutants check at 6605988 |
| Static IR drop per rail | 3% | 2.20% VDD, 2.17% VSS | ir-1, signoff-2 |
| Layer RC correlation, nets over 20 um | mean under 5%, 90% within 15% | +0.21%, 94.4% (+0.73%, 94.3% on a second layout) | rc-3 |
| Stage margins | cover routed sign-off | two measuring runs made, table open, stage gates off until it exists | margins-1, margins-2 |

The trains figure is that of the workload's own links. When the 64 words of review case DR-17 come in a random order
(testbench run `test=buffer_random` at commit e895322), the write-back buffer finishes 1,956 trains and drops 43
updates per 1,000 cycles, 2.1% of the updates. This is a known miss.

## Build and test

The test command, which `.ci/run` calls, is

    make ci

It starts three sign-off runs side by side, one for the lock, design and bench checks, one for coverage and one for
the mutants, because each of these checks builds its own simulator of the testbench and separate runs let the three
builds go at once. Beside them run the flow through placement with the floorplan check and its failing case, the
equivalence proof of the placed netlist against the RTL, and the early sign-off run on the placed design, which
starts as soon as placement is written. From a fresh clone at commit afd2b8d it passed in 16.5 minutes (run
[ci-2](runs/ci-2.rst)) while other jobs used about 6 of the machine's 15 cores, against the 20 minutes aimed at and
the 22.4 minutes of run ci-1 at commit e661d7e, which the ci-2 record also describes. The mutants check still sets
the length.

`make signoff` rebuilds everything from the RTL to GDS, the ECO round included, writes the hand-off views, runs the
project's own checks (`make checks`: scan shift through every chain, no unknown control output after reset, SLVT
share, each with its failing case) and then the whole sign-off. All of it took 108 minutes with 4 jobs in run
signoff-2, and run signoff-1 took 91 minutes and peaked at about 20 GB.
`make signoff SIGNOFF_ARGS=--record` renews `runs/signoff.csv` after a change that moves the main figures.
`make handoff` writes the views for integration to `build/handoff/`: GDS, abstract LEF, Liberty at the slow and the
fast corner (one session each), netlist, SPEF and each mode's SDC. `make rc-check` and `make model` run the wire-table
correlation and the Murphi models of the hop protocol. `make margins-run MARGINS_RUN=NAME` makes one full stage margin
measuring run: it builds the layout, runs the sign-off slack check on it, and dumps the slack of every stage into
`build/margins/runs/NAME`, with the routed slack taken from that sign-off timing. These run outside CI, and
`make help` lists the rest. The stage margin table (`flow/settings/stage_margins.tsv`, not yet generated) is written
by `make margins-table` from at least three such runs with `scripts/margin_table.py` and read by the stage gates in
`scripts/stage_gate.py`, whose failing case `tests/cases/margin_raised.py` runs in `make gate-bad`. `build/` should be
a link to a cache folder; every result is rebuilt from the committed files.

## Tools

The project needs the installed `signoff` command, which is its sign-off, and the synthesis, layout, simulation and
equivalence tools named in [tools/README.rst](tools/README.rst), which holds everything that names them. OpenROAD
draws the pictures, Verilator runs the testbench, Rumur checks the models and KLayout merges the GDS. The kit is
ASAP7 as installed with OpenROAD-flow-scripts.
