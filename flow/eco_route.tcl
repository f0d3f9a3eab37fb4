# Functional ECO, route stage: the nets whose pins changed or moved lose their wires and are routed again,
# then fill
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/corners.tcl
source $flow_dir/vt_share.tcl
source $flow_dir/markers.tcl
source $flow_dir/eco_common.tcl
set stem $::env(ECO_LAYOUT_DIR)/$::env(ECO_NAME)
read_db ${stem}_3_repair.odb
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
source $flow_dir/wires.tcl
source $flow_dir/settings/route.tcl
source $flow_dir/settings/repair.tcl
set block [ord::get_db_block]
unset_case_analysis [get_ports {scan_en test_mode}]

set before [read_net_entries ${stem}_start_nets.txt]
set after_file ${stem}_route_nets.txt
write_net_entries $block $after_file
set after [read_net_entries $after_file]

set_global_routing_layer_adjustment $signal_bottom_layer-$signal_top_layer $routing_adjustment
global_route -start_incremental
set rerouted {}
dict for {name pins} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    lappend rerouted $name
  }
}
set channel [open ${stem}_4_rerouted.txt w]
puts $channel [join $rerouted "\n"]
close $channel
puts "eco: [llength $rerouted] nets to route again"
global_route -end_incremental

set drc_report $::env(ECO_LAYOUT_DIR)/reports/$::env(ECO_NAME)_drc.rpt
detailed_route -output_drc $drc_report -verbose 1
set markers [count_markers $drc_report]

filler_placement $filler_cells
global_connect
check_placement
check_slvt_share $block $slvt_share_limit
report_design_area

if {$markers > 0} {
  write_db ${stem}_4_route_with_markers.odb
  error "detailed routing left $markers markers"
}
write_db ${stem}_4_route.odb
