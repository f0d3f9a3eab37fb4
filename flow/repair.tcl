# Design and setup repair of the placement at both corners
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/corners.tcl
source $flow_dir/vt_share.tcl
read_db $::env(LAYOUT_DIR)/6_place.odb
read_sdc $::env(LAYOUT_SDC)
source $flow_dir/wires.tcl
source $flow_dir/settings/repair.tcl
set block [ord::get_db_block]

# Wires on the global routes that placement kept
estimate_parasitics -global_routing
report_worst_slack -max
report_tns -max

# The flow frees scan_en and test_mode, which the functional constraints hold at 0, so that repair gives
# their nets buffer trees and times the scan inputs (sign-off times shift on its own)
unset_case_analysis [get_ports {scan_en test_mode}]

# A buffer at every port; clock ports get theirs with the tree
global_route -start_incremental
buffer_ports
repair_design
repair_timing -setup -setup_margin $setup_margin
detailed_placement
global_route -end_incremental
check_placement
check_slvt_share $block $slvt_share_limit

estimate_on_global_routes
report_design_area
report_worst_slack -max
report_worst_slack -max -digits 3 > $::env(LAYOUT_DIR)/reports/7_repair_setup.rpt
report_tns -max
report_checks -path_delay max -group_path_count 5 -format end

write_db $::env(LAYOUT_DIR)/7_repair.odb
write_def $::env(LAYOUT_DIR)/7_repair.def
