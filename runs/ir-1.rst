Static drop at the register files
=================================

The six hop-buffer register files (``fakeregfile_128x64``, 8.36 x 33.6 um) draw 7.4 mW each at sign-off, 3 mW of
macro power plus their Liberty power, which is 11.8 mA at 0.63 V. Over their area that is about three times the
current density of a correlation bank. Their supply pins are full-width M4 stripes every 0.768 um, and on the grid of
commit f9dcd75, the same as in signoff-1, only the core's M5 straps (0.12 um, 5.4 um pitch) reached them. The whole sign-off on that layout
failed its ir check at 5.23% and 4.52%, and our own build of the same commit failed in the same places::

    fail drop/VDD: 5.2268 % (at most 3), 32.9 mV at u_hop_buffer.u_address_copy2.u_regfile (13.26, 18.048)
    fail drop/VSS: 4.5176 % (at most 3), 28.5 mV at u_hop_buffer.u_address_copy2.u_regfile (13.26, 17.664)

The limit is 3% of 0.63 V, or 18.9 mV, fed over the M9 pins.

Cause
-----

The solver ties a macro's supply terminal to the middle of each of its M4 stripes, so the figure at (13.26, 18.048)
is the drop at the stripes of ``u_address_copy2``. We took the resistance of every segment from the solver's grid
netlist and the current from ``ir/VDD.current.csv``, and walked from that terminal back to the M9 strap. Only one
VDD strap of the core's M5 crosses each file (x = 13.57 um on the address copies). The file's current leaves through
it and through three M5-M6 crossings, which carry nearly all of it::

    M5,13.5720,4.1640,M6,13.5720,4.1640,3.506e-03
    M5,13.5720,14.9640,M6,13.5720,14.9640,3.407e-03
    M5,13.5720,25.7640,M6,13.5720,25.7640,3.513e-03

From there the current runs 3.1 um along M6 to the only M7 strap over the file (x = 16.67 um, at its east edge), up
that strap to an M8 strap, and 7.6 um along M8 to the M9 pin at x = 9.08 um. The drop is spread over every level.

================================================================  ========  ==========
Part of the path, VDD of ``u_address_copy2``                      Drop      At the end
================================================================  ========  ==========
M9 pin, V8, M8 to x = 16.67 um, V7                                5.9 mV    5.9 mV
M7 from the M8 strap down to the M6 strap at y = 4.16 um          6.5 mV    12.4 mV
V6, then M6 west to the M5 strap (2.1 mA over 3.1 um)             9.3 mV    21.6 mV
V5 (3.5 mA), M5 (1.8 mA), V4 (two cuts, 0.86 mA), M4 stripe       11.3 mV   32.9 mV
================================================================  ========  ==========

VSS is the same picture. The rows between two register-file pairs hang on the same loaded M5 strap, so their cells
saw up to 25.5 mV (VDD) and 22.1 mV (VSS). The banks stayed at 15.9 mV, all other cells lower.

Fix
---

The register files get a macro grid of their own, and M8 runs at half the M9 pitch.

* Over each register file there are four VDD and VSS pairs on M5 (0.12 um, 2.16 um pitch) and six on M6 (0.288 um,
  5.4 um pitch), centred on the file. They connect down to the M4 stripes, to each other, and up to the core's M7.
  Every via is one that the core grid already uses (two cuts M4-M5, the wide M5-M6 bar via, M6-M7 arrays at the
  0.078 um cut pitch). The banks keep the old macro grid.
* M8 goes from 21.6 to 10.8 um pitch. M8 carries no signals, so this costs no routing, and no M7 strap is then more
  than about 5 um from M8. The M9 pins keep their 21.6 um pitch and places, so the core's feed points do not move.

The core's M6 pieces in the channel between the address and data copies no longer reach an M7 strap, so the grid
generator repairs that channel with an M7 pair at x = 21.07 and 21.84 um (y = 4 to 112 um). It also adds an M6 pair
across the gap between the pairs of ports 1 and 0.

We chose the sizes by solving candidate grids before running the flow. Each candidate was built by ``flow/pdn.tcl``
on the final database of the failing run, with its signal wires removed, and solved with the sign-off's instance
powers and layer resistances. For the old grid this gave the sign-off's 32.93 and 28.46 mV exactly.

===================================================================  ==============  ==============
Candidate grid                                                       VDD worst       VSS worst
===================================================================  ==============  ==============
Old grid                                                             32.9 mV         28.5 mV
Old grid, M8 at 10.8 um                                              28.8 mV         25.0 mV
Register files M5 at 1.08 um, M6 at 2.7 um                           18.5 mV         not solved
The same plus two M7 pairs (0.544 um) a file, no halo above/below    15.9 mV (bank)  15.5 mV
Register files M5 at 2.16 um, M6 at 5.4 um, M8 at 10.8 um (chosen)   13.8 mV         13.7 mV
===================================================================  ==============  ==============

M7 in the register files' own grid removes the core's M7 over them. With the usual halo the generator then stopped
(PDN-0179, a channel between two pairs it could not repair on M7 for VSS), and without a halo above and below it
still left the banks as the limit and took about a third of the M7 tracks over the files.

Result
------

We ran ``make layout-eco`` and then::

    signoff run signoff/lap.toml --only ir --out build/so-ir -j 4
    signoff run signoff/lap.toml --only grid,macros --out build/so-grid -j 4

which printed::

    PASS  ir           2 of 2 items passed, 1301 s
    PASS  grid         7 of 7 items passed, 80 s
    PASS  macros       11 of 11 items passed, 95 s

The ir items in ``report.json`` read::

    drop/VDD: 2.196 % (at most 3), 13.8 mV at u_hop_buffer.u_address_copy2.u_regfile (13.26, 18.048)
    drop/VSS: 2.1711 % (at most 3), 13.7 mV at u_hop_buffer.u_address_copy1.u_regfile (13.26, 54.48)

==================================  ==============================  ==============================
Figure                              Before                          After
==================================  ==============================  ==============================
Static drop VDD, SS                 5.23% (32.9 mV)                 2.20% (13.8 mV)
Static drop VSS, SS                 4.52% (28.5 mV)                 2.17% (13.7 mV)
Worst bank, VDD / VSS               15.9 / 13.8 mV                  12.3 / 10.9 mV
Worst standard cell, VDD / VSS      25.5 / 22.1 mV                  9.2 / 7.8 mV
Setup slack, ``clk``, SS            +61.8 ps                        +32.6 ps
Hold slack, ``clk``, SS / FF        +16.6 / +3.9 ps                 +18.8 / +9.4 ps
Global-route overflow               172 tracks on 168 gcell edges   170 tracks on 166 gcell edges
Router violations                   0                               0
ECO round                           timing met, design unchanged    timing met, design unchanged
==================================  ==============================  ==============================

Setup and hold are from ``12_final.log``, overflow and violations from ``9_route.log``. The worst setup path is the
same in both runs, the hop generator's R2 address add into ``u_hop_generator.g_r2[0].address[47]`` at (11.4,
124.2) um, above the register files, where only M8 changed. Placement ends with the same wire length with and
without the M8 change, and the runs part in the first repair pass. With the register-file grid alone, and M8 as
before, the same path had +52.0 ps. We read the 29 ps as the flow's sensitivity to small changes rather than an
effect of the grid on that path.

These runs were made on the RTL of signoff-1. On the current RTL (commit c4f9170) the same grid gave +53.3 ps of
setup slack at SS, +9.4 ps of hold at FF, 51 tracks of overflow and no router violation in the flow's own timing.
Not checked here: drc, lvs and the routing check on the new vias, and the rest of the sign-off, which the next whole
run covers.
