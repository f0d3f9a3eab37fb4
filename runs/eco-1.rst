Functional ECO of release 1.1
=============================

Runs eco-1 and eco-2 made release 1.1 as a functional ECO on the routed database of release 1.0
(``build/layout/12_final.odb``, commit 5aaa653), with the ECO stages of ``tools/eco.mk``. Each run synthesizes the
patched copy of the RTL with the release's script and settings, compares every register, clock-gate enable, macro
input and output port of the new netlist with the database, copies the fan-in cones that changed, sweeps the gates
that no longer drive anything, places the new cells with every other cell held, repairs, routes the touched nets
again and finishes as the release's flow does.

Run eco-1: sixteen buffer entries
---------------------------------

The first run carried the sixteen-entry write-back buffer as well as the new replay drain, with an early version of
the drain patch. The sixteen entries feed the table's lookup forward and all eight banks' write data, so the change
reached 592 macro input pins and 2,155 registers. From the run's logs::

    eco: registers added: 690, removed: 0, renamed: 0
    eco: clock gates added: 6, removed: 0
    eco: 690 registers, 6 clock gates and 33046 logic cells added
    eco: 0 registers and gates removed, 13775 dead cells swept, 0 empty nets removed
    eco: 45133 nets changed or moved by the edits and placement, their wires removed
    [INFO GRT-9038] Overflow of the first routes: 236145 tracks on 104757 gcell edges, 38628 edges short of tracks.
    [INFO GRT-9038] Overflow: 126315 tracks on 85444 gcell edges, 4323 edges short of tracks.

After fourteen passes the global router still had an overflow of 126,315 tracks, with the die at 60.3% after
repair, so the run was stopped. Nearly 20,000 more cells in the south-east corner of a block whose routing was
closed at 53% is a new implementation, not an ECO, and the sixteen entries remove only half of the drops they are
meant for (run buffer-1). Release 1.1 keeps the ten entries, and the patch changes ``lap_chain_control.sv`` alone.

Run eco-2: the replay drain
---------------------------

========================================  ==========================================================
Figure                                    eco-2
========================================  ==========================================================
Registers changed                         372 of 11,759 (the pending vector, the replay FIFO, its
                                          pointers and count), none added or removed
Registers renamed                         5 (the write pointer, mapped to a flop type without enable)
Logic cells added                         8,951 from the new netlist, 668 by repair
Cells removed                             2,081
Cells resized                             120, and 41 swapped to another Vt of the same size
Start cells moved                         88 (86 numbered gates, one each in the chain control and the
                                          hop buffer), by legalization beside the new cells
Nets routed again                         15,573
Utilization after                         54% (23,811 um2 of cells)
Global route overflow, last pass          344 tracks, no gcell edge short of tracks
Router markers after routing              0, and 0 after the round on extracted wires
Flow's own timing, SS setup / FF hold     +17.8 ps / +9.7 ps
========================================  ==========================================================

The ECO is larger than the drain's own logic, because it copies the whole fan-in cone of each changed register
and reuses a net of the database only where a proof shows it equal to a net of the new netlist (27,119 of 33,137
nets). The pending vector's cones take in the hop buffer's replay marks, so much of that logic is placed anew
beside the old, which is swept. Outside the changed logic only the 88 moved cells changed place, each moved by the
legalizer to seat a new cell.

The equivalence checker proved the ECO's final netlist equal to the patched RTL (97 s). The sign-off's frozen check
passed on the ECO's database with the pins, their order, the outline and the placement kept, and with the 2,174
removed, renamed and moved start cells listed as exceptions (``signoff/lap-eco1-frozen.toml``, generated from the
run's change report).
