Slack taken by routing, second run
==================================

This is the second of the three full runs behind the stage margin table, made the same way as margins-1 on the flow
of commit e661d7e: the RTL with the review changes (94,430 cells at synthesis) and the back-end stages with the fitted
wire table, its crowding factors and the tree's skew bound. We ran, on the databases that ``make layout-eco`` had just
written::

    make margins

==================  ================
File                SHA-256 begins
==================  ================
``lap.v``           31fbcc72ed476348
``6_place.odb``     9e65e2790392c667
``8_cts.odb``       86d1816565dad878
``12_final.odb``    4721cbb23e23d080
``12_final.spef``   df4c44a674601370
==================  ================

The worst slack of each stage was -48.2 ps at synthesis (no wire model), -106.0 ps at placement, and +38.6 ps setup
and +8.6 ps hold on the routed block. Differences in ps, stage slack minus routed slack, over the 1,000 worst
endpoints of each stage::

    Stage  Check   Mean  Median   90th   99th  Worst  > 10 ps  > 20 ps  > 50 ps
    synth  setup  -29.0    -2.1  +34.7  +59.2  +89.3    37.1%    24.8%     2.4%
    synth  hold   -36.9   -38.2  -23.5  -20.4  -17.8     0.0%     0.0%     0.0%
    place  setup  -98.7   -99.4  -53.2  -19.7   -3.3     0.0%     0.0%     0.0%
    place  hold   -27.4   -28.7  -15.4   +0.6   +4.0     0.0%     0.0%     0.0%
    cts    setup   -1.1    +0.1  +27.9  +41.9  +54.6    34.0%    18.6%     0.3%
    cts    hold    -9.8   -12.7   +0.2   +1.3   +1.8     0.0%     0.0%     0.0%

Against margins-1 the placement stage moved most. Placement estimates take the fitted layer capacitances but not
the crowding factors, which only the estimates on global routes apply, so every placed wire is priced as if it
were of average crowding. The worst endpoints at placement then gain about 100 ps by the routed block, where
margins-1 (platform values) gave back 5 ps on average. After the tree the estimate and the routed block agree to
within about 1 ps on average, and the endpoints that lose most (up to 55 ps) are the write data and addresses of
bank 5, which the repair after global routing resized. Hold at the stages before the tree is pessimistic by 10 to
37 ps, because it is timed with ideal clocks.

Not run: the third full run, and the shift mode. "Routed" is the flow's own timing on its SPEF, not the sign-off
command's.
