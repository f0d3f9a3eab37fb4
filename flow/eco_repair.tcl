# Functional ECO, repair stage: slew, capacitance and fanout of the changed nets on global routes, and legal places
# for the cells that repair adds or resizes. Setup and hold wait for the round on extracted wires, because the
# estimates on global routes read the release's routed logic some 0.4 ns worse than its extracted wires and would
# have repair resize cells all over the block.
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/corners.tcl
source $flow_dir/vt_share.tcl
source $flow_dir/eco_common.tcl
set stem $::env(ECO_LAYOUT_DIR)/$::env(ECO_NAME)
read_db ${stem}_2_place.odb
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
source $flow_dir/wires.tcl
source $flow_dir/settings/route.tcl
source $flow_dir/settings/repair.tcl
set block [ord::get_db_block]

# Free scan_en and test_mode again, as for repair on the placement
unset_case_analysis [get_ports {scan_en test_mode}]

# Wires of nets whose pins changed or moved would hold tracks that their new routes need
set changed [destroy_changed_wires $block [read_net_entries ${stem}_start_nets.txt]]
puts "eco: [llength $changed] nets changed or moved by the edits and placement, their wires removed"

# The route prices the wires for repair, and its overflow is reported; detailed routing decides
set_global_routing_layer_adjustment $signal_bottom_layer-$signal_top_layer $routing_adjustment
global_route -allow_congestion -congestion_report_file $::env(ECO_LAYOUT_DIR)/reports/$::env(ECO_NAME)_congestion.rpt -verbose
estimate_parasitics -global_routing
puts "eco: before repair"
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min

set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

global_route -start_incremental
repair_design

# Only new and resized cells move; a swap of Vt keeps the cell's size
set start [read_start_cells $stem]
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $start $name]
      && [footprint [lindex [dict get $start $name] 0]] eq [footprint [[$inst getMaster] getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement
global_route -end_incremental
check_slvt_share $block $slvt_share_limit

estimate_parasitics -global_routing
puts "eco: after repair"
report_clock_skew
foreach corner {slow fast} {
  foreach delay {max min} {
    puts "$corner $delay"
    report_checks -corner $corner -path_delay $delay -format slack_only
  }
}
report_tns -max
report_tns -min

write_db ${stem}_3_repair.odb
