# Register tree
set clock_cluster_size 20

# Buffer put on a clock port whose net drives more than one cell, so that the port sees one buffer
set port_clock_buffer BUFx4_ASAP7_75t_L

# SRAM clocks: each macro gets its own buffer, hung on the register tree where the clock runs ahead of the
# registers' mean arrival by the macro's lead. The lead tops the macro's worst input hold slack on the placement's
# global routes (fast corner, ideal clocks) up to a reserve for the spread of the launching registers' clocks and
# for routing, and is at least the least lead. It never takes more than the macro's input setup slack less its own
# reserve. A tree net farther than the radius costs the given ps a micron. Figures in ps and um.
set sram_clock_buffer BUFx6f_ASAP7_75t_L
set sram_least_lead 10
set sram_hold_reserve 20
set sram_setup_reserve 30
set sram_clock_search_radius 40
set sram_clock_distance_cost 0.5
set sram_buffer_delay_guess 40
set sram_lead_tolerance 4
set sram_clock_tries 12

# Setup and hold slack that repair after the tree aims for, in ps. Setup takes the tree's margin of the stage
# margin table and 2 ps more, as repair on the placement does.
source $flow_dir/stage_margin.tcl
set setup_margin [expr {max(0.0, [stage_margin cts] + 2.0)}]
set hold_margin 10
