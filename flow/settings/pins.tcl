# Pin layers
set horizontal_pin_layers {M4 M6}
set vertical_pin_layers {M5}
set corner_avoidance 2.0

# Interfaces by edge, as port name patterns; <k> stands for the verify port's number
set west_hop_ports {ldret* hopdat_* hopreq_*}
set west_verify_ports {agu<k>_* vfy<k>_*}
set east_issue_ports {iss*}
set east_replay_ports {rpl_*}
set east_retire_ports {rtr*}
set south_ports {rp_* clk rst_n scan_* test_mode}

# Stretch of the east edge below the banks for the replay pins
set replay_span 6.0

# Share of the south edge, centred, for the register port, clocks, resets and scan
set south_share 0.3

# Release 1.0 is placed at the top level, so later releases keep its pins and their order
set frozen_pins_def signoff/lap-release-1.0-start.def
