# lap, scan shift mode (ps, fF)

# shift clocks from the tester
create_clock -name clk -period 5000 [get_ports clk]
create_clock -name rp_clk -period 5000 [get_ports rp_clk]

# Shift holds scan_en high, and test_mode opens every clock gate so that each chain sees its clock.
set_case_analysis 1 [get_ports {scan_en test_mode}]

source [file join [file dirname [info script]] lap_common.sdc]

# Core clock: the functional ports, 40% of the period in and out
set ports [get_ports {ldret* hopdat_* hopreq_ready agu* iss* rtr*}]
set_input_delay {*}$core -max 2000 $ports
set_input_delay {*}$core -min 0 $ports
set ports [get_ports {hopreq_valid hopreq_addr* hopreq_size* hopreq_id* vfy* rpl_*}]
set_output_delay {*}$core -max 2000 $ports
set_output_delay {*}$core -min 0 $ports
