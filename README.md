# Babbitt-LAP

Babbitt-LAP is the load-address predictor of a server core. It learns, for each load, the field offset between its
address and a value loaded shortly before it, and when that earlier load's data returns it sends the later load's
access to the L1D one hop ahead. A verify port checks each prediction against the real address, and a refuted hop
cancels the hops built on it and replays the consumers that used them. The block is one flat ASAP7 level, `lap`,
clocked at 800 MHz at the slow corner, with eight 256x64 SRAM banks and six 128x64 register files.

<img src="runs/place-1.png" width="320" alt="Placed layout: banks north-east, register files south-west, keep-out north-west">

The specification, interface, integration notes and review table are in [doc/](doc/index.rst). Run records are in
[runs/](runs/index.rst).

## Status

The block is **not signed off**. The RTL, its testbench and reference model, the protocol models, the constraints
and the flow through detailed placement are in place. The testbench passes all ten runs, and the placed design meets
1.25 ns at SS with ideal clocks. The clock tree, routing, ECO and GDS stages exist, but no whole sign-off run has
been made on the current RTL yet. Every known miss is listed in `signoff/pending`. Each figure below names the run
or commit that gave it (runs are in [runs/](runs/index.rst)).

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Clock at SS (0.63 V, 100 C) | 1.25 ns | +36.4 ps WNS after placement, ideal clocks | place-1 |
| Standard cells | about 48,000 | 92,491 (synthesis) | place-1 |
| Die | 1.2 times as tall as wide | 192.1 x 230.6 um | place-1 |
| Starting utilization outside the keep-out | 53% | 52.97% | place-1 |
| Keep-out, north-west | a tenth of the die | 10.02% | place-1 |
| SLVT share of instances | at most 35% | 6.2% (synthesis) | place-1 |
| Lookups, hops, trains per 1,000 cycles | 3,000, 1,000, 2,000 | 3,000, 1,000, 2,000 | bench check at 72d2dac |
| Mutants caught (all, control) | 85%, 70% | 66.7% (20 of 30), 70% (14 of 20) | mutants check at 72d2dac |
| Static IR drop per rail | 3% | not yet run | - |
| Layer RC correlation, nets over 20 um | mean under 5%, 90% within 15% | +0.21%, 94.4% (+0.73%, 94.3% on a second layout) | rc-3 |
| Stage margins | cover routed sign-off | not yet run | - |

## Build and test

The test command, which `.ci/run` calls, is

    make ci

It runs the sign-off command's lock, design, bench and mutants checks, the flow through placement with the floorplan
check and its failing case, the equivalence proof of the placed netlist against the RTL, and the early sign-off run
on the placed design. It takes about an hour on a loaded machine, more than the 20 minutes aimed at: the Verilator
build of the testbench takes ten minutes, and the mutants check rebuilds it. `make signoff` rebuilds everything to
GDS, runs the project's own checks (`make checks`: scan shift through every chain, no unknown control output after
reset, SLVT share) and then the whole sign-off. `make model` runs the Murphi models of the hop protocol (outside CI), and `make help` lists the rest.
`build/` should be a link to a cache folder; every result is rebuilt from the committed files.

## Tools

The project needs the installed `signoff` command, which is its sign-off, and the synthesis, layout, simulation and
equivalence tools named in [tools/README.rst](tools/README.rst), which holds everything that names them. OpenROAD
draws the pictures, Verilator runs the testbench, Rumur checks the models and KLayout merges the GDS. The kit is
ASAP7 as installed with OpenROAD-flow-scripts.
