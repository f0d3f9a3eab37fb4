Placement of the full netlist
=============================

This is the first placement of the real netlist at full size, made from commit 75a7a45 with::

    make synth layout layout-route-estimate layout-pictures layout-check

Synthesis gave 92,491 cells and 11,745 flops at a training window of 8, with 13,402 um2 of cell area once every flop
is counted as its scan twin and 7,155 um2 of macros. The floorplan sized the die from those areas at 53% utilization
outside the keep-out, so the die came out at 192.1 x 230.6 um, against the plan's 160 x 192 um. The keep-out is
76.8 x 57.8 um in the north-west corner, 10.0% of the die.

Placement at the slow corner (SS, 0.63 V, 100 C), with ideal clocks, scan flops and clock gates in, 5% derates,
10% on the macros and 38 ps of uncertainty, met the clock:

===============================  ==================
Figure                           Placed
===============================  ==================
Worst setup slack, clk           +36.4 ps
Total negative slack             0
Utilization after placement      50.1%
Global-route overflow            89 tracks on 88 gcell edges, none short of tracks
Floorplan check                  0 misses
===============================  ==================

The worst paths are the trainer's write-back word into bank 6 (``u_table.u_bank_6.u_ram/wd_in``, +36 ps), the R2
address add of the hop generator (+41 ps) and the chain-in-use reduction of chain control (+61 ps).

.. image:: place-1.png

The congestion map at global route shows the densest area between the register files and the bank rows, where the
hop generator and hop buffer sit. The tightest gcell, at (80, 171) um just below the keep-out's south-east corner,
is at 113% of what detailed routing can fill, and 1.6% of the die is above 100%.

.. image:: place-1-congestion.png

Open: the die is 44% larger in area than the plan because the netlist has twice the planned cells (see the first
synthesis record). Clock tree, routing and sign-off come in later records.
