First routed block
==================

This is the first run of the block through the clock tree, routing, finish and ECO stages, to a GDS. It was made in
``build/backend`` from the RTL of commit 72d675a (the hop-path RTL as first committed, before the testbench fixes
of the claim kill) with the back-end stage scripts of that time, which are close to those of commit 0c53abb but not
identical. It is therefore a record of what the stages reach, not of the current RTL. We then ran part of the
sign-off on the final database::

    signoff run signoff/lap.toml --only slack,electrical,clocks,routing -j 4

==================================  ===============================================================
Figure                              Result
==================================  ===============================================================
Setup slack, func, SS               +52.2 ps (``u_trainer.update[48]`` to a write-back buffer word)
Setup slack, shift, SS              +459.6 ps
Hold slack, worst (FF)              +7.3 ps
Global-route overflow               127 tracks on 126 gcell edges, none short of tracks
Router violations, opens, shorts    0, 0, 0
Wire length                         1,083 mm, none on M1, M8 or M9
Cell area after routing             22,413 um2 standard cells, 52% utilization
slack check                         pass, 36 of 36 items
electrical check                    pass, 13 of 13 items, once repair saw ``test_mode`` free
routing check                       pass, 6 of 6 items
clocks check                        did not finish: its OpenROAD session ran past 60 minutes
==================================  ===============================================================

An earlier electrical run failed on the slew at 46 clock-gate test-enable pins (worst 471 ps against 320 ps at SS),
because ``test_mode`` reached about 300 clock gates with no buffering: the functional constraints hold it at 0, so
repair left its net alone. The repair, tree, routing and ECO stages now lift the case analysis on ``scan_en`` and
``test_mode`` before repair, so both nets get buffered, and the next run passed.

.. image:: route-1.png

Not run: the whole sign-off (drc, lvs, power, ir, equivalence, crossings, gate-level simulation and the rest), and
the clocks check to its end. These are the next work, on a routed database of the current RTL.
