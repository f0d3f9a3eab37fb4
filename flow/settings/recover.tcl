# Setup slack at SS that every path keeps through the recovery, in ps. Before the recovery the flow rated no
# endpoint among the 20,000 worst more than 4.8 ps better than sign-off (run corr-1), and this is twice that.
set recover_setup_guard 10

# Hold slack at FF that hold repair after the recovery aims for, in ps, as in the ECO round
set recover_hold_margin 3

# Share of each slew limit, in percent, that design repair after the recovery keeps in hand. It prices resized
# cells' nets on estimates, and on release 1.3 one inverter sized down across 63 um of wire routed 2% over its
# limit at SS (326 ps for 320), so this keeps five times that.
set recover_slew_margin 10

# Setup slack above the guard band that a cell's output needs in each round of threshold swaps, in ps
set recover_threshold_steps {240 160 100 60 30 15}
# The same for sizing down, in one round: a resized cell's nets lose their wires, and their estimates read a few
# ps late until routing, so lower steps take back more than they keep
set recover_size_steps {100}
