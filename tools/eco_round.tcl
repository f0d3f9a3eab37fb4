# Round on extracted wires of the functional ECO. laypnr's repair_routed_timing repairs setup and hold on
# extracted parasitics, routes what it changed and extracts again, with the margins of the release's own round.
# -all_gains has it repair misses of the copied logic that it otherwise takes as too far off to pay for new wires.
# Plain repair_timing in an incremental session times every net on its global route, which reads the release's
# logic some 0.4 ns late, and resized 43,000 cells over the block in a trial.
set flow_dir [file normalize flow]
source $flow_dir/corners.tcl
source $flow_dir/vt_share.tcl
source $flow_dir/markers.tcl
source $flow_dir/eco_common.tcl
set stem $::env(ECO_LAYOUT_DIR)/$::env(ECO_NAME)
read_db ${stem}_4_route.odb
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
source $flow_dir/wires.tcl
source $flow_dir/settings/route.tcl
source $flow_dir/settings/repair.tcl
source $flow_dir/settings/eco.tcl
set block [ord::get_db_block]
unset_case_analysis [get_ports {scan_en test_mode}]

remove_fillers
set before_file ${stem}_5_before_nets.txt
write_net_entries $block $before_file

set rules $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin -extract_args [list -ext_model_file $rules] \
  -all_gains -more_rounds

set rerouted [lmap net [changed_nets $block [read_net_entries $before_file]] {$net getName}]
puts "eco: [llength $rerouted] nets routed again in the round"
set channel [open ${stem}_5_rerouted.txt w]
puts $channel [join $rerouted "\n"]
close $channel

set drc_report $::env(ECO_LAYOUT_DIR)/reports/$::env(ECO_NAME)_5_round_drc.rpt
detailed_route -check_only -output_drc $drc_report
set markers [count_markers $drc_report]
puts "eco: $markers router markers after the round"

filler_placement $filler_cells
global_connect
check_placement
check_slvt_share $block $slvt_share_limit
report_design_area

if {$markers > 0} {
  write_db ${stem}_5_round_with_markers.odb
  error "the round left $markers router markers"
}
write_cells $block ${stem}_cells.txt
write_db ${stem}.odb
write_def ${stem}.def
