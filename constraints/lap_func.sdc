# lap, functional mode (ps, fF)

# core clock
create_clock -name clk -period 1250 [get_ports clk]

# register port clock, asynchronous to clk
create_clock -name rp_clk -period 10000 [get_ports rp_clk]

# Scan shift and the clock gates' test enable are off in functional mode.
set_case_analysis 0 [get_ports {scan_en test_mode}]

source [file join [file dirname [info script]] lap_common.sdc]

# Core clock, west edge

# L1D returns, hop data and hop request ready
set ports [get_ports {ldret* hopdat_* hopreq_ready}]
set_input_delay {*}$core -max 450 $ports
set_input_delay {*}$core -min 0 $ports

# AGU
set ports [get_ports agu*]
set_input_delay {*}$core -max 500 $ports
set_input_delay {*}$core -min 0 $ports

# hop request
set ports [get_ports {hopreq_valid hopreq_addr* hopreq_size* hopreq_id*}]
set_output_delay {*}$core -max 500 $ports
set_output_delay {*}$core -min 0 $ports

# verify
set ports [get_ports vfy*]
set_output_delay {*}$core -max 625 $ports
set_output_delay {*}$core -min 0 $ports

# Core clock, east edge

# issue
set ports [get_ports iss*]
set_input_delay {*}$core -max 600 $ports
set_input_delay {*}$core -min 0 $ports

# retire
set ports [get_ports rtr*]
set_input_delay {*}$core -max 650 $ports
set_input_delay {*}$core -min 0 $ports

# replay
set ports [get_ports rpl_*]
set_output_delay {*}$core -max 680 $ports
set_output_delay {*}$core -min 0 $ports
