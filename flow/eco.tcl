# Repair of the last setup and hold misses on the routed design, timed on its extracted wires
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/corners.tcl
source $flow_dir/vt_share.tcl
source $flow_dir/markers.tcl
read_db $::env(LAYOUT_DIR)/10_final.odb
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
source $flow_dir/wires.tcl
source $flow_dir/settings/route.tcl
source $flow_dir/settings/repair.tcl
source $flow_dir/settings/eco.tcl
set block [ord::get_db_block]

# Free scan_en and test_mode again, as for repair on the placement
unset_case_analysis [get_ports {scan_en test_mode}]

foreach corner {slow fast} {
  read_spef -corner $corner $::env(LAYOUT_DIR)/10_final.spef
}
set worst_setup [sta::worst_slack -max]
set worst_hold [sta::worst_slack -min]
puts [format "eco: worst setup %.1f ps, worst hold %.1f ps before the round" $worst_setup $worst_hold]

# What each net joins, and where; a net whose entry changes loses its wires
proc net_entries {block} {
  set entries [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
        [$inst getLocation] [$inst getOrient]]
    }
    dict set entries [$net getName] [lsort $pins]
  }
  return $entries
}

# The round, only where an end misses
if {$worst_setup >= 0 && $worst_hold >= 0} {
  puts "eco: timing is met, the routed design goes on unchanged"
} else {
  remove_fillers
  set before [net_entries $block]
  set masters_before [dict create]
  foreach inst [$block getInsts] {
    dict set masters_before [$inst getName] [[$inst getMaster] getName]
  }

  global_route -start_incremental
  repair_timing -setup -setup_margin $setup_margin
  unset_dont_use $hold_cells
  repair_timing -hold -hold_margin $hold_margin
  set_dont_use $hold_cells

  # Only new and resized cells move
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters_before $name]
        && [dict get $masters_before $name] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement

  set after [net_entries $block]
  set rerouted 0
  dict for {name pins} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
      set wire [[$block findNet $name] getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      incr rerouted
    }
  }
  puts "eco: $rerouted nets to route again"
  global_route -end_incremental
  set drc_report $::env(LAYOUT_DIR)/reports/11_eco_drc.rpt
  detailed_route -output_drc $drc_report -verbose 1
  set markers [count_markers $drc_report]
  filler_placement $filler_cells
  global_connect
  check_placement
  check_slvt_share $block $slvt_share_limit

  if {$markers > 0} {
    write_db $::env(LAYOUT_DIR)/11_eco_with_markers.odb
    error "detailed routing left $markers markers"
  }
}
write_db $::env(LAYOUT_DIR)/11_eco.odb
write_def $::env(LAYOUT_DIR)/11_eco.def
