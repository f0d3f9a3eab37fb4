# Functional ECO, placement stage: the new cells go to legal sites beside their unit, and every cell of the
# release stays where it is
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/eco_common.tcl
set stem $::env(ECO_LAYOUT_DIR)/$::env(ECO_NAME)
read_db ${stem}_1_netlist.odb
set block [ord::get_db_block]
source $flow_dir/settings/place.tcl

remove_fillers

set start [read_start_cells $stem]
set locked {}
set movable 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  if {[dict exists $start [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  } else {
    incr movable
  }
}
puts "eco: $movable new cells to place, [llength $locked] cells held"

# The first places pile the new logic up where its old cone stood; global placement from those places spreads
# it over the free sites around, with the release's density
global_placement -incremental -density $place_density
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

write_db ${stem}_2_place.odb
