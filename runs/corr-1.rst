Correlation of the flow's extraction and timing with sign-off
=============================================================

Since run extract-1 the flow extracts every routed stage with OpenRCX as sign-off does. This record sets the
flow's extraction and timing against the sign-off's on release 1.2's routed blocks, with ``make correlate``:

- net capacitance summed over the nets that both SPEF files hold (``scripts/spef_caps.py``), within 1%;
- the flow's worst setup slack at SS in the functional mode against the sign-off slack check's, within 3 ps;
- at the 1,000 endpoints with the least setup slack at SS in sign-off, the flow's slack within 5 ps at 95% of
  them (``scripts/timing_correlate.py``, which also prints hold at FF).

The flow's side is its router's timer on the flow's own SPEF (``scripts/stage_margins.tcl``, routed dump), the
sign-off's side the tables of its slack check. ``make correlate-bad`` must see the router's own extraction of the
same layout fail the capacitance bar and the flow's dump with every slack raised by 6 ps fail both timing bars.

Results
-------

==========================================  ================  ================  ================
Figure                                      Release 1.2,      Trial recovery    Release 1.2,
                                            before recovery   (exp)             run signoff-8
==========================================  ================  ================  ================
Nets shared, capacitance difference         120,195, +0.00%   120,361, +0.00%   118,863, +0.00%
Worst setup at SS, flow and sign-off (ps)   +115.0, +114.9    +7.5, +7.5        +3.8, +4.7
Share of the 1,000 worst within 5 ps        94.1%             88.1%             91.9%
Largest difference there (ps)               -14.7             -26.3             -19.6
Flow better than sign-off, 20,000 worst     at most +4.8      at most +3.1      at most +0.5
Hold at FF, 1,000 worst within 5 ps         100.0%            100.0%            100.0%
==========================================  ================  ================  ================

The first column is ``12_final`` of the release 1.2 netlist at commit c79e528 with the extraction of extract-1,
timed by the sign-off slack check in folder ``so-base``. The second is a trial of the power recovery on that
database before its settings were final, timed by ``signoff run --only slack,electrical,power``. The third is the
released block, from ``make signoff`` in a clean checkout (run signoff-8).

The extraction agrees exactly: the flow's SPEF is the sign-off's, line for line apart from its date. The worst
setup slack agrees within 1 ps. The endpoint bar is missed, and the difference is one-sided: where the two differ
by more than 5 ps, the flow reads less slack than sign-off, and among the 20,000 worst endpoints of the released
block the flow is never more than 0.5 ps more optimistic.

The cause is how the two timers treat a gate whose inputs carry one net. Synthesis and repair leave such gates, for
example the ``OA33x2`` cell ``_161209_`` on the path to ``u_trainer.fetch_bank[4]``, whose A1, A2 and A3 are all
``_076422_``. The router's timer takes inputs that carry one signal as switching together, which is what they do,
and puts 87.0 ps on the falling arc from A1, while sign-off times each arc with the other inputs at rest, from the
library's tables, and puts 77.9 ps on it. With the router's joint switching turned off for the test, its delay is
77.9 ps and the endpoint's slack 159.6 ps against sign-off's 159.7 ps. On the released block, the flow's dump taken
that way puts 100.0% of the 1,000 worst endpoints within 5 ps of sign-off, against 91.9% with joint switching. The
clock paths and every other arc agree.

Three inputs of a series stack that switch together are slower than one switching with the others already on, so
the flow's reading is the more faithful one, and sign-off's tables read such gates fast. The flow therefore keeps
joint switching, times its repairs and the power recovery on it, and the bar stays missed for this reason alone.
The README lists it as a weakness of sign-off's timing. Two other attempts did not move the figures: the
sign-off's run-time copy of the sequential library, without the condition on the clock gates' clock arcs, and the
router's aim for a sign-off by tables alone.

After the power recovery the share falls from 94.1% to 91.9%, because the recovery takes thousands of endpoints
down to its guard band by the flow's reading, and those where the flow reads low keep their extra slack in
sign-off.

Bad cases
---------

On the released block, ``make correlate-bad`` failed both bad inputs as it must::

    FAIL  net capacitance: +8.89% over 118863 shared nets (within 1%)
    FAIL  worst setup slack at SS: flow +9.8 ps, sign-off +4.7 ps, +5.2 ps apart (within 3 ps)
    FAIL  worst 1000 setup endpoints at SS: 26.4% within 5 ps (at least 95%)
    correlate-bad: the router's extraction and the raised slacks failed, as they must

The first line is the router's own extraction of ``14_final`` against the sign-off's SPEF, the other two the
flow's dump with every slack raised by 6 ps. ``make correlate`` itself printed::

    pass  net capacitance: +0.00% over 118863 shared nets (within 1%)
    pass  worst setup slack at SS: flow +3.8 ps, sign-off +4.7 ps, -0.8 ps apart (within 3 ps)
    FAIL  worst 1000 setup endpoints at SS: 91.9% within 5 ps (at least 95%)
    correlate: FAIL (capacitance exit 0, timing exit 1)

Open
----

- The 95% endpoint bar is missed and listed in ``signoff/pending`` under ``correlation_endpoints``, with the cause
  above. Gates with several inputs on one net also cost area and delay that a cleaner mapping would not, and that
  was not looked into.
