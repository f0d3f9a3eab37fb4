Pre-route estimates at each stage
=================================

Run margins-2 found placement about 100 ps pessimistic against the routed block. Placement priced every wire
with the placement estimate, which gives each signal wire the table's mean resistance with the vias included
(0.0439 kilohm/um) and ignores the crowding factors, so long nets on M4 to M7 counted at two to nearly four times
their resistance, and the expectation was that repair at placement sized up cells that routing did not need.
This run names the timing
that each stage decides on, prices its wires as the fitted layer table and its crowding factors do, and shows
the effect on three layouts of the same RTL.

What changed
------------

- From placement on, every estimate is made on a quick global route of the stage's own cells
  (``estimate_on_global_routes`` in ``flow/wires.tcl``), which prices each layer with the fitted table and its
  crowding factors. Placement, repair and the tree stage repair inside an incremental global route and route
  anew before their last timing, and each database keeps the routes that its stage timed (commit 7207591 and the
  commits after it, merged at 7a2c6ea).
- Synthesis aims at 95% of the period (commit af78d65). Its estimate gave +16.1 ps at the full period before, and
  +71.5 ps with the aim.

The timing that each stage decides on, which its gate reads, is given in the specification (*Stage margins*).

Layouts
-------

=========  ========  =======================================================  ==============================
Layout     Commit    Flow                                                     Built in
=========  ========  =======================================================  ==============================
before     f1c8708   estimates on the placement, synthesis at the period      the fresh clone of signoff-3
routes     7a2c6ea   estimates on global routes, synthesis at the period      ``make layout-eco``
final      6ac7ed9   estimates on global routes, synthesis at 95%             margin run m3-a
=========  ========  =======================================================  ==============================

The before and routes layouts have the same netlist. The final layout was built twice, once in a working copy
and once as margin run m3-a, and both gave the same ``12_final.def`` byte for byte. All three were built with
8 threads. For each we ran ``make margins`` for the stage dumps and ``signoff run --only slack`` for the sign-off
timing of the routed block, and turned its functional-mode tables into a routed dump with
``scripts/signoff_dump.py``.

Results
-------

Setup at SS and hold at FF, in ps. "Flow" is the flow's own timing of the routed block on the router's
extraction, "sign-off" the slack check of the sign-off command. Area is the standard cells without fillers in the
final database, and leakage the block's at SS, macros (1.805 mW) included.

==================================  ==========  ==========  ==========
Figure                              before      routes      final
==================================  ==========  ==========  ==========
Synthesis estimate, worst setup     +16.1       +16.1       +71.5
Detailed placement, worst setup     -136.7      -75.1       -86.4
After repair on the placement       +65.9       +56.1       +29.6
After the tree                      +23.1       +19.4       +25.4
Routed setup, flow                  +37.5       +43.2       +51.6
Routed hold, flow                   +7.8        +8.3        +8.3
Routed setup, sign-off              +52.9       +88.8       +64.2
Routed hold, sign-off               +7.7        +7.8        +7.9
Standard-cell area (um2)            15,558.0    15,618.2    15,697.4
Leakage at SS (mW)                  2.850       2.952       2.701
==================================  ==========  ==========  ==========

Placed against routed
---------------------

Loss is the slack after repair on the placement minus the routed slack, over the 1,000 worst endpoints after
repair, in ps. A negative loss means that placement saw less slack than the routed block has.

================================  ======  ======  ======  ======  ======
Layout, routed timing             Mean    Median  90th    99th    Worst
================================  ======  ======  ======  ======  ======
before, flow                      +13.8   +12.6   +37.2   +63.5   +94.4
before, sign-off                  -1.1    -1.8    +22.1   +44.7   +89.0
routes, flow                      -13.2   -11.2   +11.6   +30.7   +91.5
routes, sign-off                  -27.0   -24.2   -2.0    +12.1   +33.0
final, flow                       -16.8   -10.0   +14.1   +32.1   +48.2
final, sign-off                   -33.0   -25.2   -0.3    +18.0   +30.3
================================  ======  ======  ======  ======  ======

Against the sign-off timing, placement after repair was right on the mean before the change (-1.1 ps) but let a
tail of endpoints through that routing then slowed by up to 89 ps (99th percentile +44.7 ps). With the estimates
on global routes the mean moved 26 to 32 ps to the pessimistic side, and the tail shrank: +12.1 and +18.0 ps at
the 99th percentile and +33.0 and +30.3 ps at the worst. The tail is what a stage margin has to cover, so the
placement margin fell from about 45 ps to about 15 ps on one layout each. The flow's own routed timing, on the
router's extraction, read the worst setup slack 13 to 46 ps lower than sign-off (rc-4, *Against the sign-off
extraction*), which is why every margin is taken against sign-off.

The figure of about 100 ps in margins-2 was taken on detailed placement before repair. There the worst 1,000
endpoints still lose 95 to 99 ps on the mean in every flow (-94.5 ps before, -99.4 ps with the routes, sign-off
timing), because repair on the placement and after routing gains that much on them, and no wire estimate can show
a gain that repair has yet to make. The gate and the margin therefore sit after repair.

After the tree the picture is the same: the mean went from -31.5 to -83.8 and -54.0 ps and the worst loss from
+57.5 to -14.6 and +14.9 ps. The tree's estimate is now pessimistic on nearly every endpoint, because repair after
routing gains on them, and it lets no endpoint lose more than 15 ps.

Cell area moved by +0.4% with the routes and +0.9% with the aim of synthesis, so the change did not save the
cells that margins-2 expected repair at placement to waste. Leakage went up 3.6% with the routes, and the aim then
took it 8.5% down, with half the SLVT cells of the routes layout (3,964 against 7,539). Routed setup and hold are
met at both corners in all three layouts by the sign-off slack check (36 of 36 items each). The sign-off setup
slack is lower with the aim (+64.2 ps against +88.8 ps), since repair in layout spent less on the netlist.

The release flow adds repair to the stage margins (run margins-3). Its layout (release 1.0) had +87.9 ps after
repair on the placement, +71.6 ps after the tree, +99.6 ps setup and +8.3 ps hold in the flow's routed timing,
15,628.2 um2 of cells, 10,288 SLVT cells and 3.120 mW of leakage at SS.

Not run or not shown
--------------------

- Hold is timed at placement with ideal clocks, so its losses are not a measure of the estimates.
- The shift mode was not dumped. Its setup paths have more than twice the slack of the functional ones.
- Only one layout of each flow was made for this comparison. The spread between layouts of one flow is in the
  margin runs (margins-3).
