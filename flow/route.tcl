# Global route with repair on its wires, detailed route and fill
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/corners.tcl
source $flow_dir/vt_share.tcl
source $flow_dir/markers.tcl
read_db $::env(LAYOUT_DIR)/8_cts.odb
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
source $flow_dir/wires.tcl
source $flow_dir/settings/route.tcl
source $flow_dir/settings/repair.tcl
set block [ord::get_db_block]

# Free scan_en and test_mode again, as for repair on the placement
unset_case_analysis [get_ports {scan_en test_mode}]

# Obstructions over the macros' pin strips, as in the LEF copies that flow/abstract.tcl writes
set tech [[ord::get_db] getTech]
foreach {master_name layer_name} $covered_pin_strips {
  set master [[ord::get_db] findMaster $master_name]
  odb::dbBox_create $master [$tech findLayer $layer_name] 0 0 [$master getWidth] [$master getHeight]
}

# Global route; it stops the stage if overflow remains
set_global_routing_layer_adjustment $signal_bottom_layer-$signal_top_layer $routing_adjustment
global_route -congestion_report_file $::env(LAYOUT_DIR)/reports/9_congestion.rpt -verbose

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min

# Repair on the global routes, then route the nets that it changed
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $::env(LAYOUT_DIR)/reports/9_congestion_repaired.rpt
check_slvt_share $block $slvt_share_limit

estimate_parasitics -global_routing
report_clock_skew
foreach corner {slow fast} {
  foreach delay {max min} {
    puts "$corner $delay"
    report_checks -corner $corner -path_delay $delay -format slack_only
  }
}
report_tns -max
report_tns -min

# The technology LEF states no antenna rules, so this finds nothing unless a kit adds them
set antenna_violations [check_antennas]
if {$antenna_violations > 0} {
  repair_antennas -jumper_only
}

set drc_report $::env(LAYOUT_DIR)/reports/9_route_drc.rpt
detailed_route -output_drc $drc_report -verbose 1
set markers [count_markers $drc_report]

filler_placement $filler_cells
global_connect
check_placement

report_design_area
if {$markers > 0} {
  write_db $::env(LAYOUT_DIR)/9_route_with_markers.odb
  error "detailed routing left $markers markers"
}
write_db $::env(LAYOUT_DIR)/9_route.odb
write_def $::env(LAYOUT_DIR)/9_route.def
