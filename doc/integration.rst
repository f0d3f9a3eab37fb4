==============================
Babbitt-LAP integration notes
==============================

``lap`` is delivered as a flat hard block of 193.158 x 231.930 um with 14 macros inside, one per core. It needs two
clocks, two resets and one supply pair, and it leaves its north-west corner free for the core's thermal and droop
monitor. The ports and their cycle behaviour are in the interface specification, and the reasons behind the sizes
are in the specification.

Release 1.3 is the block to integrate. Its replay queue holds up to 32 slots and its STATUS replay count reads 0 to
32, with ``rpl_slot`` giving the slots in the order in which they entered the queue (the interface specification's
Replay section). Against release 1.2 its register port serves each request once across a core reset (see Resets
and sequencing), and a training update that finds no write-back buffer entry no longer takes a trainer read. Its
outline and every pin, with
its layer, shape and place, are those of release 1.0, which integration has placed: the pin stage copies them from
release 1.0's final DEF, and the sign-off's frozen check holds the pins, their order and the outline to it. The
macros, clocks, supply grid and scan chains are placed and built as in release 1.0. The cells inside differ, so the
timing views, the SPEF and the netlist are new, and ``make handoff`` writes them. Figures below name their
release. Those of release 1.3 come from run signoff-11, a clean checkout of commit 603a730, those of release 1.2
from run signoff-8, and those of release 1.0 (commit 5aaa653) from runs signoff-5 and signoff-7.

.. image:: ../runs/release-1.3-units.png
   :width: 320
   :alt: Placed units of the routed block, with the macros, the keep-out and the pins on the west, east and south edges

The picture shows the routed layout of release 1.3 (run signoff-11), drawn by ``make layout-units-picture``.
Flops and clock gates are coloured by unit, the banks (yellow) and register files (purple) by the unit that owns
them, and the pins are the markers along the west, east and south edges.

Outline and keep-out
====================

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Item
     - Value (um, from the south-west corner)
   * - Die
     - 193.158 x 231.930 (3,577 sites by 859 rows, 44,799 um\ :sup:`2`)
   * - Core
     - 1.08 in from every edge, 190.998 x 229.770
   * - Keep-out
     - x 0 to 77.274, y 173.880 to 231.930 (77.274 x 58.050, 10.01% of the die)
   * - Signal layers closed over the keep-out
     - M1 to M7, from y 174.015 up
   * - Supply straps over the keep-out
     - M8 and M9, as everywhere else

The keep-out holds no cells, no signal wires and no pins on its edges, and the pins keep 2 um clear of its corners
and those of the die. The floorplan check holds each layout to this (0 misses on the placed database of release 1.0
and on the final databases of releases 1.2 and 1.3).
The monitor can take VDD and VSS from the M8 and M9 straps that cross the corner.

Note that the abstract LEF does not show the keep-out. It obstructs M1 to M9 over the whole outline, so the core's
placement and routing must open the corner for the monitor themselves.

Pins
====

Every signal pin is on the west, east or south edge, and the north edge has none. The pins of each interface are
placed within a fixed stretch of their edge, and the exact position of each pin can change from one layout to the
next within it (``vfy0`` spans y 76.0 to 108.3 in the layout of signoff-2 and 76.3 to 99.3 in that of release 1.0).
The core should therefore take the positions from the LEF of the hand-off it integrates.

.. list-table::
   :header-rows: 1
   :widths: 10 44 10 12 24

   * - Edge
     - Interface
     - Pins
     - Layers
     - Stretch (um)
   * - West
     - ``agu2``, ``vfy2``, beside the port 2 register-file pair
     - 131
     - M4, M6
     - y 1.104 to 34.704
   * - West
     - ``agu1``, ``vfy1``, beside the port 1 pair
     - 131
     - M4, M6
     - y 37.920 to 71.520
   * - West
     - ``agu0``, ``vfy0``, beside the port 0 pair
     - 131
     - M4, M6
     - y 74.784 to 108.384
   * - West
     - ``ldret0`` to ``ldret2``, ``hopdat``, ``hopreq``
     - 360
     - M4, M6
     - y 108.384 to 171.880
   * - East
     - ``rtr0``, ``rtr1``
     - 326
     - M4, M6
     - y 2.000 to 136.512
   * - East
     - ``rpl``, just below the banks
     - 9
     - M4, M6
     - y 136.512 to 142.512
   * - East
     - ``iss0`` to ``iss2``, beside the banks
     - 192
     - M4, M6
     - y 142.512 to 229.930
   * - South
     - Register port, ``clk``, ``rp_clk``, ``rst_n``, ``rp_rst_n``, scan and ``test_mode``
     - 113
     - M5
     - x 67.605 to 125.553

The pin shapes are 0.084 x 0.024 um on M4 and 0.069 x 0.032 um on M6, reaching 0.084 um and 0.069 um into the
block from its edge, and 0.024 x 0.084 um on M5. The stretches and counts are from the pin log of release 1.0, and
the pin shapes from its LEF. ``scripts/pin_map.py`` lists the pins of any final DEF by edge and interface, and on
the final DEF of release 1.0 it finds every pin within its stretch and the supply pins below.

Power
=====

The block has one supply pair, VDD and VSS, at 0.63 V at the slow corner (0.7 V nominal). Its mesh is on M8 and M9,
with VDD and VSS straps 1.6 um wide at a pitch of 10.8 um on M8 and 21.6 um on M9.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Pin shapes
     - VDD
     - VSS
   * - M9 straps, the whole height of the die
     - 9 at x = 9.08 + 21.6 k (k = 0 to 8), to 181.88
     - 9 at x = 6.48 + 21.6 k, to 179.28
   * - M8 strap ends on the west and east edges
     - 21 on each edge at y = 9.08 + 10.8 k (k = 0 to 20), to 225.08
     - 21 on each edge at y = 6.48 + 10.8 k, to 222.48

The core's grid feeds the block through its M9 straps, which are pins along their whole length and at their ends
on the north and south edges, so the core's own M9 straps must line up with these positions. The M8 strap ends can
take the core's M8 at the west and east edges as well.

The static drop limit is 3% per rail at the slow corner (18.9 mV), counted inside the block from its M9 pins with
those pins as ideal supplies. Release 1.0 measured 13.8 mV (2.19%) on VDD and 13.7 mV (2.17%) on VSS, both at the
address copies of the register files (signoff-2 gave the same within 0.01 points), and releases 1.2 and 1.3 the same
(runs signoff-8 and signoff-11). This is the block's own share. The drop in the core's grid down to the M9 straps
adds to it, and the core has to budget it.

At the workload's activity, release 1.3 draws 109.5 mW at the slow corner, about 174 mA, of which 94.9 mW is in
the macros and 14.6 mW in the standard cells, 2.61 mW of the total being leakage (run signoff-11, and within
0.04 mW of release 1.2 in run signoff-8). Release 1.0 drew
110.5 mW, 15.6 mW of it in the standard cells (from the power check's instance table). These are estimates. The
macros count at their specified power (4 mW per bank and 3 mW per register file) plus what their Liberty views state,
and the activity comes from a simulation without cell delays, so glitch power is left out.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 15 15 15 55

   * - Port
     - ``func``
     - ``shift``
     - Domain
   * - ``clk``
     - 1.25 ns
     - 5.0 ns
     - Every port but the register port and scan chain 15
   * - ``rp_clk``
     - 10.0 ns
     - 5.0 ns
     - Register port and scan chain 15, asynchronous to ``clk``

Uncertainty is 38 ps for setup and 8 ps for hold in both modes, and timing uses a 5% derate on cells and wires (10%
on the macros). The port budgets count from the mean clock arrival at the block's port registers, so the core
balances its own registers against the block's mean insertion delay. The Liberty views carry that delay as the
clock pins' insertion delay.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Clock tree figure (release 1.3, clocks check of run signoff-11)
     - SS
     - TT
     - FF
   * - Mean arrival at the ``clk`` port registers
     - 281 ps
     - 209 ps
     - 168 ps
   * - Worst port register against that mean, ``clk`` (limit 62.5 ps)
     - 19.7 ps
     - 11.5 ps
     - 7.6 ps
   * - Mean arrival at the ``rp_clk`` port registers
     - 110 ps
     - 81 ps
     - 64 ps

The worst clock slew is 31.4 ps at TT (limit 60 ps), over 11,773 clock pins, and the clock skew 33.3 ps (release
1.2: 267, 19.6 and 115 ps at SS in the rows above, 31.2 ps of slew and 32.9 ps of skew; release 1.0: 261, 38.3 and
101 ps at SS in the rows above, 29.4 ps of slew and 48.7 ps of skew). Inside the block the tree uses RVT and LVT
cells only and feeds the macro clock pins ahead of the register leaves to meet the macros' hold. That early arrival
(40 ps in the plan) has not been measured.

Resets and sequencing
=====================

``rst_n`` and ``rp_rst_n`` are active low and may be asserted and released at any time relative to their clocks,
because each enters its own two-flop synchronizer. Each should stay low for at least two cycles of its own clock.
Either may be asserted alone, and no order is needed between them. Every flop takes the synchronized reset
synchronously, except the register port's request synchronizer and core acknowledge, which follow ``rp_req`` alone
so that a core reset never repeats or cuts short an access. They settle once ``rp_req`` has been low for three
``clk`` cycles, so ``rp_req`` must be low during the first core reset after power-up.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Domain
     - ``clk``, reset by ``rst_n``
     - ``rp_clk``, reset by ``rp_rst_n``
   * - Takes effect
     - Every ``clk`` flop at the second edge after the first that samples ``rst_n`` low
     - Every ``rp_clk`` flop at the second ``rp_clk`` edge after the first that samples ``rp_rst_n`` low
   * - During the reset
     - Every ``clk`` output is 0 and every input valid is ignored. Slot state, hop buffer, hop queue, replay pending
       vector and replay queue are cleared, and pending replays are lost. The register port makes no access, and
       an access made before the reset is not made again. ``rp_ack`` rises once for each request, as without the
       reset.
     - ``rp_ack`` and ``rp_rdata`` are 0. The ``clk`` side does not see this reset.
   * - After release
     - Inputs are accepted from the second edge after the first that samples ``rst_n`` high. The table is then
       cleared in 256 cycles, and predictions and training start after that. STATUS.clearing (bit 0 of register
       0x02) reads 1 meanwhile, and the counters start from zero.
     - A request that is high during the reset is carried out by the ``clk`` side, and ``rp_ack`` rises after the
       release if ``rp_req`` is still high.

``rst_n`` must be the reset of the core that the block serves. The block drops pending replays and hop requests in
flight when it is reset, which is safe only because the core discards every load that used hop data or a verify hit
at the same reset and the L1D drops the block's hop requests with it. The requester of the register port should
hold ``rp_req`` low while ``rp_rst_n`` is asserted, because the ``clk`` side keeps running and would carry out a
request it sees. The interface specification's Resets section gives every case cycle by cycle.

Register port
=============

The register port is a 32-bit four-phase handshake in ``rp_clk``. The requester sets ``rp_we``, ``rp_addr`` (a word
address) and ``rp_wdata``, raises ``rp_req`` and holds all four until ``rp_ack`` is 1. It then lowers ``rp_req`` and
waits for ``rp_ack`` to fall before the next access. ``rp_rdata`` is valid from the edge where ``rp_ack`` rises. An
access takes about six ``rp_clk`` cycles. A simple bring-up check reads ID (0x00), which returns 0x4C415001, and
writes CONTROL (0x01) with 0x80000007, which clears the counters and leaves prediction, training and hops enabled.

Core contract
=============

The block relies on the rules in the specification's Core contract section, which the core and the L1D must keep.
In short, the block needs these from its neighbours.

* Load-queue slots 0 to 127 are given at issue, with the slot of the producing load when it is still in the queue,
  and a slot is issued again only after its load has retired or was squashed with every younger load.
* The L1D answers every accepted hop request with exactly one hop data transfer, data or error, and drops every hop
  request at ``rst_n``.
* The core checks each hop address against older stores and invalidations from the hop request until the consumer
  retires, because the block sees no stores or snoops.
* The core retires no load while ``rpl_busy`` is high, and discards every load that used hop data or a verify hit
  when ``rst_n`` is asserted.

Scan
====

The block is full scan with 16 chains and no compression. Chains 0 to 14 hold the ``clk`` flops, in vertical strips
from west to east, and chain 15 holds the ``rp_clk`` flops, so no chain crosses a clock. ``scan_in[k]`` and
``scan_out[k]`` are the ends of chain k. The chains are stitched after placement. In signoff-2 chain 15 still ended
on the acknowledge synchronizer's first stage, which was that run's one failed check. In release 1.0 it ends on the
second stage, and the crossings check of the release's whole sign-off passed 7 of 7.

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - Chains
     - Flops each
     - Polarity, scan_in to scan_out
   * - 0 to 8, 10 to 14
     - 782
     - Not inverting
   * - 9
     - 774
     - Not inverting
   * - 15
     - 37
     - Inverting

These are the lengths of release 1.0, 11,759 flops in all, traced by ``scripts/scan_chains.py`` in its placed and
final netlists and shifted through by the scan shift check of its build. They are the same as in signoff-2. The
polarity of a chain depends on the stitch, so a test program should take it from the netlist of the hand-off it uses.

In ``func``, ``scan_en`` and ``test_mode`` must be 0. In ``shift``, both are 1 and both clocks run at 5.0 ns.
``scan_en`` drives the scan enable of every flop, and ``test_mode`` holds every clock gate open. The scan ports have
40% of the shift period (2.0 ns) on each side of the chain.

Timing at the ports
===================

Budgets count from the mean clock arrival at the block's port registers. In the block's own constraints every input
is driven by a ``BUFx4_ASAP7_75t_R`` of the neighbour and every output drives 4 fF. The table gives each budget
outside the block and the worst slack that the block leaves inside it, setup at SS and hold at FF, on the final
database of release 1.3 (``make layout-port-slack`` on a build whose final DEF equals that of run signoff-11, the
flow's own timing on the block's SPEF, which is extracted as sign-off extracts it).

.. list-table::
   :header-rows: 1
   :widths: 30 20 25 25

   * - Interface
     - Budget
     - Setup slack, SS
     - Hold slack, FF
   * - ``ldret<k>``
     - 450 ps in
     - +466.6 ps
     - +34.5 ps
   * - ``hopdat``
     - 450 ps in
     - +437.8 ps
     - +34.9 ps
   * - ``hopreq_ready``
     - 450 ps in
     - +110.5 ps
     - +51.4 ps
   * - ``agu<k>``
     - 500 ps in
     - +418.9 ps
     - +33.9 ps
   * - ``iss<k>``
     - 600 ps in
     - +229.7 ps
     - +30.2 ps
   * - ``rtr<k>``
     - 650 ps in
     - +266.7 ps
     - +27.3 ps
   * - ``hopreq``
     - 500 ps out
     - +416.4 ps
     - +28.4 ps
   * - ``vfy<k>``
     - 625 ps out
     - +339.4 ps
     - +20.6 ps
   * - ``rpl``
     - 680 ps out
     - +209.9 ps
     - +50.5 ps
   * - Register port inputs
     - 4 ns in, 5,250 ps to the ``clk`` registers
     - +276.6 ps
     - no hold check
   * - Register port outputs
     - 4 ns out
     - +5,820.0 ps
     - +35.7 ps
   * - ``rst_n``, ``rp_rst_n``
     - 1,250 ps to the synchronizer
     - +905.5 ps
     - no hold check
   * - ``scan_in``, in ``shift``
     - 2.0 ns in
     - +2,694.7 ps
     - +23.3 ps
   * - ``scan_out``, in ``shift``
     - 2.0 ns out
     - +2,583.9 ps
     - +25.8 ps

Every other figure is from the functional mode. On the layout of signoff-2 the sign-off's slack check gave +216.8 ps
for the worst output at SS (``rpl_slot[2]``) where the flow read +178.3 ps, so the flow's figures were the more
cautious there. On release 1.0 the sign-off's worst output at SS is ``rpl_busy`` at +272.6 ps, against the flow's
+233.7 ps for the ``rpl`` outputs, so the flow is again the more cautious. Since release 1.2 the power recovery spends
setup slack inside the block, on paths to and from the port registers too, so most setup figures are lower than
release 1.0's while every budget is kept. The port figures have not been set against the sign-off's endpoint by
endpoint. The register port and the resets
have no hold check because their clocks are unrelated to the registers they reach. The interface specification's
timing section gives the cycle at which each port is sampled and answered.

Hand-off views
==============

``make handoff`` writes eight views to ``build/handoff/`` from the final database. The table gives what each holds,
its corner and mode, and what it leaves out.

.. list-table::
   :header-rows: 1
   :widths: 16 34 16 34

   * - View
     - Holds
     - Corner, mode
     - Leaves out
   * - GDS (``lap.gds``)
     - The routed block merged with the standard cells' layouts
     - none
     - The macros' layouts, since the kit has none and the 14 macros stay empty cells. There is no metal fill, only
       filler cells.
   * - Abstract LEF (``lap.lef``)
     - Outline, the 1,393 signal pins, the VDD and VSS straps and strap ends, and obstructions on M1 to M9 over the
       whole outline
     - none
     - The keep-out (obstructed like the rest) and antenna figures
   * - Liberty, slow (``lap_slow.lib``)
     - Timing model of the ports: setup and hold at the inputs, clock to output, the clocks' insertion delay,
       minimum period and pulse width, pin capacitance
     - SS, 0.63 V, 100 C, ``func``
     - The ``shift`` mode, power, the paths of ``scan_en``, ``test_mode`` and the unread ``rp_wdata[30:3]``, and the
       exceptions that name an end point, which are the register port's crossing bounds, so the model may be
       tighter than the block
   * - Liberty, fast (``lap_fast.lib``)
     - As the slow model
     - FF, 0.77 V, 0 C, ``func``
     - As the slow model
   * - Netlist (``lap.v``)
     - The final netlist with the scan chains stitched, the clock tree, the buffers of repair, and the tap and filler
       cells
     - none
     - Supply pins and connections
   * - SPEF (``lap.spef``)
     - Resistance, ground and coupling capacitance of every routed signal net. This is the router's own
       extraction, which held 8.6% more total capacitance than the sign-off's extraction on the layout of commit
       7a2c6ea (219.5 against 202.2 pF, run rc-4).
     - one extraction for all corners
     - Corner-specific wire values, since one set of RC rules serves the slow and the fast corner
   * - SDC (``lap_func.sdc``, ``lap_shift.sdc``)
     - Each mode's constraints as the block is timed: clocks, uncertainty, derates, port budgets referred to a port
       register's clock pin, output loads, case analysis, and the crossing and reset bounds
     - written in the slow session, one file per mode
     - The neighbour's driving cell, since the level above times its own drivers

The macros' timing views are typical only (0.7 V, 25 C) and take a 10% derate at both corners, so every timing
figure that depends on them is an estimate, in the block's Liberty models as well. These are the bank and
register-file paths inside the block. No port path passes through a macro, so the port figures above do not rest on
them. The views of release 1.3 were written from its final database, the one of run signoff-11, with
``make handoff``.
