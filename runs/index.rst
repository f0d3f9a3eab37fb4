Runs
====

One row per run that reached a stage. WNS and TNS are setup at SS in the functional mode, hold is the worst hold
slack at FF, overflow is global-route overflow in tracks, DRC is the router's marker count, and area is the standard
cell area in um2. A dash means the stage did not produce the figure. Each run that decided something has its own
record, linked in the first column.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - `synth-1 <synth-1.rst>`_
     - RTL before df1b66e
     - synthesis
     - met (estimate)
     - -
     - -
     - -
     - -
     - 14,033
   * - `place-1 <place-1.rst>`_
     - 75a7a45
     - detailed placement, global route
     - +36.4
     - 0
     - -
     - 89
     - -
     - 12,546
   * - `route-1 <route-1.rst>`_
     - RTL of 72d675a
     - ECO round, GDS
     - +52.2
     - 0
     - +7.3
     - 127
     - 0
     - 22,413
   * - `signoff-1 <signoff-1.rst>`_
     - b1a4a74
     - whole sign-off, both modes
     - +52.2
     - 0
     - +7.3
     - 127
     - 0
     - 22,413
   * - `rc-3 <rc-3.rst>`_
     - 03585d8
     - ECO round, GDS (fitted wire table and crowding, tree skew bound)
     - +61.8
     - 0
     - +3.9
     - 172
     - 0
     - 22,648
   * - `ir-1 <ir-1.rst>`_
     - c4f9170
     - ECO round, GDS, ir check (register-file straps, M8 at 10.8 um)
     - +53.3
     - 0
     - +9.4
     - 51
     - 0
     - 22,816
   * - `signoff-2 <signoff-2.rst>`_
     - 70f6bf0
     - make signoff from a clean checkout, whole sign-off
     - +53.3
     - 0
     - +9.4
     - 51
     - 0
     - 22,816
