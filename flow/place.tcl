# Timing-driven global placement, scan chains, design repair and detailed placement
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/libraries.tcl
read_db $::env(LAYOUT_DIR)/5_pins.odb
read_sdc $::env(LAYOUT_SDC)
source $flow_dir/wires.tcl
source $flow_dir/settings/place.tcl

# PLACE_SEED draws another placement, for runs that measure the spread between layouts
set seed_option {}
if {[info exists ::env(PLACE_SEED)] && $::env(PLACE_SEED) ne ""} {
  set seed_option [list -random_seed $::env(PLACE_SEED)]
}
global_placement -timing_driven -density $place_density {*}$seed_option

source $flow_dir/scan_stitch.tcl

# The legalizer takes a channel's density cap as a closed area, so the caps become soft blockages
# now that the cells are spread (DEF holds no soft blockage with a density)
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    $blockage setMaxDensity 0
    $blockage setSoft
  }
}

detailed_placement -max_displacement $max_displacement
check_placement

# Design repair on the global routes, which the database keeps for the stages after it
estimate_on_global_routes
global_route -start_incremental
repair_design
detailed_placement
global_route -end_incremental
check_placement

estimate_on_global_routes
report_design_area
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 5 -format end

write_db $::env(LAYOUT_DIR)/6_place.odb
write_def $::env(LAYOUT_DIR)/6_place.def
