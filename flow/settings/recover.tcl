# Setup slack at SS that every path keeps through the recovery, in ps. It covers the largest difference between
# the flow's timing and sign-off's over the 1,000 worst endpoints of the correlated extraction (run corr-1).
set recover_setup_guard 10

# Hold slack at FF that hold repair after the recovery aims for, in ps, as in the ECO round
set recover_hold_margin 3

# Setup slack above the guard band that a cell's output needs in each round of threshold swaps, in ps
set recover_threshold_steps {240 160 100 60 30 15}
# The same for sizing down, in one round: a resized cell's nets lose their wires, and their estimates read a few
# ps late until routing, so lower steps take back more than they keep
set recover_size_steps {100}
