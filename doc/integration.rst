==============================
Babbitt-LAP integration notes
==============================

``lap`` is delivered as a flat hard block of about 162 x 195 um with 14 macros inside, one per core. It needs two
clocks, two resets and one supply pair, and it leaves a corner of its outline free for the core's thermal and droop
monitor. The ports and their timing are in the interface specification, and the reasons behind the sizes are in the
specification.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 15 20 20 45

   * - Port
     - ``func``
     - ``shift``
     - Notes
   * - ``clk``
     - 1.25 ns
     - 5.0 ns
     - Core clock, every port but the register port and chain 15
   * - ``rp_clk``
     - 10.0 ns
     - 5.0 ns
     - Register port clock, asynchronous to ``clk``

Uncertainty is 38 ps for setup and 8 ps for hold in both modes, and timing uses a 5% derate on cells and wires (10%
on the macros). The port budgets count from the mean clock arrival at the block's port registers, so the core
balances its own registers against the block's mean insertion delay, which the block's timing model carries. Inside
the block, the clock tree uses RVT and LVT cells only and feeds the macro clock pins ahead of the register leaves
(40 ps in the plan) to meet the macros' hold.

Resets and sequencing
=====================

``rst_n`` and ``rp_rst_n`` are active low and may be asserted and released at any time relative to their clocks,
because each enters its own two-flop synchronizer. Each should stay low for at least two cycles of its own clock.
Either may be asserted alone, and no order is needed between them.

``rst_n`` must be the reset of the core that the block serves. The block drops pending replays and hop requests in
flight when it is reset, which is safe only because the core discards every load that used hop data or a verify hit
at the same reset and the L1D drops the block's hop requests with it.

After ``rst_n`` is released, ports accept transfers from the second ``clk`` edge after the one that first samples it
high. The block then clears its table in 256 cycles, and predictions and training start only after that. Software
that needs to know can poll STATUS.clearing (bit 0 of register 0x02). Counters start from zero at the reset.

``rp_rst_n`` resets only the register port's ``rp_clk`` side. The requester should hold ``rp_req`` low while it is
asserted, because the ``clk`` side keeps running and would carry out a request it sees.

Register port
=============

The register port is a 32-bit four-phase handshake in ``rp_clk``. The requester sets ``rp_we``, ``rp_addr`` (a word
address) and ``rp_wdata``, raises ``rp_req`` and holds all four until ``rp_ack`` is 1. It then lowers ``rp_req`` and
waits for ``rp_ack`` to fall before the next access. ``rp_rdata`` is valid from the edge where ``rp_ack`` rises. An
access takes about six ``rp_clk`` cycles. A simple bring-up check reads ID (0x00), which returns 0x4C415001, and
writes CONTROL (0x01) with 0x80000007, which clears the counters and leaves prediction, training and hops enabled.

Power
=====

The block has one supply pair, VDD and VSS, at 0.63 V at the slow corner (0.7 V nominal). The block's mesh is on M8
and M9, with VDD and VSS straps 1.6 um wide at a pitch of 10.8 um on M8 and 21.6 um on M9. The supply pins are the M9
straps, so the core's grid feeds the block at every M9 strap crossing, at a 21.6 um pitch, and its M9 straps must
line up with that pitch.

The static drop limit is 3% per rail at the slow corner (18.9 mV), measured inside the block from its M9 pins. This is
the block's own share. The drop in the core's grid down to those pins adds to it and has to be budgeted by the core.
The macros draw 50 mW (4 mW per 256x64 bank and 3 mW per 128x64 register file), and the cells' share comes from the
workload activity.

Pins
====

.. list-table::
   :header-rows: 1
   :widths: 15 55 30

   * - Edge
     - Interfaces, from south to north or west to east
     - Layers
   * - West
     - AGU and verify of ports 2, 1 and 0, then L1D returns, hop data and hop request up to the keep-out
     - M4, M6
   * - East
     - Retire, replay, issue
     - M4, M6
   * - South
     - Register port, clocks, resets and scan, in the middle 30% of the edge
     - M5
   * - North
     - None
     -

The pin order follows the data flow inside the block, so the core's own units for each interface should face the
matching stretch of the edge. Exact pin positions are in the LEF.

Monitor keep-out
================

The north-west corner of the block, 0.4 of its width by 0.25 of its height (about 65 x 49 um), is kept for the core's
thermal and droop monitor. The block places no cells there, uses no signal layer (M1 to M7) over it and has no pins
along its edges. The block's M8 and M9 supply straps run over it, so the monitor can take VDD and VSS from them.

Scan
====

The block is full scan with 16 chains and no compression. Chains 0 to 14 hold the ``clk`` flops, in vertical strips
from west to east, and chain 15 holds the ``rp_clk`` flops, so no chain crosses a clock. The chains are stitched
after placement, and their lengths are reported by that step (a fifteenth of the ``clk`` flops for each of chains 0
to 14, and 36 flops for chain 15). No chain ends on the first stage of a synchronizer.

In ``func``, ``scan_en`` and ``test_mode`` must be 0. In ``shift``, both are 1 and both clocks run at 5.0 ns.
``scan_en`` drives the scan enable of every flop, and ``test_mode`` holds every clock gate open. The scan ports have
40% of the shift period on each side of the chain.

Hand-off views
==============

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - View
     - Content
   * - GDS
     - Merged layout with the macros' layouts
   * - LEF
     - Abstract with pins, supply straps and obstructions
   * - Liberty
     - Timing model of the ports at SS and FF in ``func``
   * - Netlist
     - Verilog netlist with the scan chains stitched
   * - SPEF
     - Parasitics of the routed block
   * - SDC
     - Constraints for ``func`` and ``shift``

The Makefile builds these views from the routed database. Every figure that rests on the macros' typical-only
Liberty views is an estimate, and so is the timing model in those paths. No view has been built yet. The
specification's Measured table lists the figures that the first full run will fill in.
