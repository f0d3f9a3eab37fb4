# lap constraints shared by both modes (ps, fF)

# After clock tree synthesis the flow sets clock_tree_built and reads the constraints again. Sign-off reads them so.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# uncertainty
set_clock_uncertainty -setup 38 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The macros have only a typical view (0.7 V, 25 C), so they take 10% each way.
set typical_only [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late 1.10 -cell_delay $typical_only

# Every input comes from a neighbour's mid-size buffer. Every output drives one such buffer (0.5 fF) over a
# channel of about 20 um of wire (3.5 fF).
# The block's timing views leave the driver out, since the level above times its own.
if {![info exists ::lap_block_views] || !$::lap_block_views} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# Budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set register_port [at_mean_arrival rp_clk]

# Register port clock
#
# The request enters clk through a two-stage synchronizer, and the address, write flag and write data are held
# until the acknowledge. The acknowledge goes back through two stages in rp_clk, and rp_rdata loads from a clk
# register that loads only at the access. The core's acknowledge is not reset by the core reset and falls only
# with the request, so no second access reloads that register while rp_clk may sample it. Inside the block each
# crossing is bounded to one core period at speed, which keeps held data well ahead of the synchronized strobe,
# and has no hold check because the clocks are unrelated. A bound from a port counts from the requester's edge,
# so it adds the 4 ns outside the block.
set ports [get_ports {rp_req rp_we rp_addr* rp_wdata*}]
set_input_delay {*}$register_port -max 4000 $ports
set_input_delay {*}$register_port -min 0 $ports
set ports [get_ports {rp_ack rp_rdata*}]
set_output_delay {*}$register_port -max 4000 $ports
set_output_delay {*}$register_port -min 0 $ports

# request and held data into clk: 4 ns outside plus one core period inside
set_max_delay -ignore_clock_latency -from [get_ports {rp_req rp_we rp_addr* rp_wdata*}] -to [get_clocks clk] 5250
# request and held data into clk, unrelated clocks
set_false_path -hold -from [get_ports {rp_req rp_we rp_addr* rp_wdata*}] -to [get_clocks clk]
# acknowledge and read data into rp_clk: one core period
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks rp_clk] 1250
# acknowledge and read data into rp_clk, unrelated clocks
set_false_path -hold -from [get_clocks clk] -to [get_clocks rp_clk]

# Scan chains, each on its own clock (chain 15 on rp_clk), with 40% of the period in and out
foreach {edge chains} [list $core {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14} $register_port 15] {
    set budget [expr {0.4 * [get_property [get_clocks [dict get $edge -clock]] period]}]
    foreach chain $chains {
        set_input_delay {*}$edge -max $budget [get_ports "scan_in\[$chain\]"]
        set_input_delay {*}$edge -min 0 [get_ports "scan_in\[$chain\]"]
        set_output_delay {*}$edge -max $budget [get_ports "scan_out\[$chain\]"]
        set_output_delay {*}$edge -min 0 [get_ports "scan_out\[$chain\]"]
    }
}

# Resets
#
# Each raw reset feeds only its two-stage reset synchronizer, so it is asynchronous to the registers it reaches.
# It is timed from its own domain's edge, bounded to one core period inside the block, and takes no hold check.
set_input_delay {*}$core 0 [get_ports rst_n]
set_input_delay {*}$register_port 0 [get_ports rp_rst_n]

# raw core reset into its synchronizer: one core period
set_max_delay -ignore_clock_latency -from [get_ports rst_n] 1250
# raw core reset, asynchronous
set_false_path -hold -from [get_ports rst_n]
# raw register port reset into its synchronizer: one core period
set_max_delay -ignore_clock_latency -from [get_ports rp_rst_n] 1250
# raw register port reset, asynchronous
set_false_path -hold -from [get_ports rp_rst_n]
