# Outline, rows, tracks and the monitor keep-out
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings/floorplan.tcl

source $flow_dir/technology.tcl
source $flow_dir/libraries.tcl

read_verilog $::env(LAYOUT_NETLIST)
link_design lap

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Synthesized area, every flop at the area of its scan twin
set twins [dict create]
set twin_file [open $::env(SETUP_DIR)/scan_twins.txt]
foreach line [split [read $twin_file] "\n"] {
  if {[llength $line] == 2 && ![string match "#*" $line]} {
    dict set twins {*}$line
  }
}
close $twin_file
set cell_area 0.0
set macro_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set site [$master getSite]
  if {[dict exists $twins [$master getName]]} {
    set twin [$db findMaster [dict get $twins [$master getName]]]
    set area [expr {double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu}]
    incr flop_count
  }
  set cell_area [expr {$cell_area + $area}]
}

# Fixed die, which must lie on whole sites and rows
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
foreach {size step} [list $die_width $site_width $die_height $row_height] {
  if {abs($size / $step - round($size / $step)) > 1e-6} {
    error "floorplan: $size um is not a whole number of $step um steps"
  }
}
set width $die_width
set height $die_height
set core_right [expr {$width - $core_margin}]
set core_top [expr {$height - $core_margin}]
initialize_floorplan -site [$site getName] \
  -die_area [list 0 0 $width $height] \
  -core_area [list $core_margin $core_margin $core_right $core_top]
source $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl

# Keep-out on whole sites and rows
set keepout_right [expr {$core_margin + round(($keepout_width_share * $width - $core_margin) / $site_width) * $site_width}]
set keepout_bottom [expr {$core_top - round(($keepout_height_share * $height - $core_margin) / $row_height) * $row_height}]
set keepout_box [list 0 $keepout_bottom $keepout_right $height]
create_blockage -region $keepout_box

# Rows that reach into the keep-out start at its east edge
set keepout_right_dbu [expr {round($keepout_right * $dbu)}]
set keepout_bottom_dbu [expr {round($keepout_bottom * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < $keepout_bottom_dbu || [$box xMin] >= $keepout_right_dbu} {
    continue
  }
  set row_site [$row getSite]
  set step [$row getSpacing]
  set origin [$row getOrigin]
  set skipped [expr {($keepout_right_dbu - [lindex $origin 0] + $step - 1) / $step}]
  set name [$row getName]
  set orient [$row getOrient]
  set count [expr {[$row getSiteCount] - $skipped}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $row_site [expr {[lindex $origin 0] + $skipped * $step}] [lindex $origin 1] \
    $orient HORIZONTAL $count $step
}

# No signal wire over the keep-out: every routing layer below the supply layers. The rail on the
# keep-out's south edge belongs to the row below, so the closed area starts half a row higher.
source $::env(SETUP_DIR)/layers.tcl
set lowest_open 99
foreach name $supply_layers {
  set lowest_open [expr {min($lowest_open, [[[$db getTech] findLayer $name] getRoutingLevel])}]
}
set closed_bottom [expr {$keepout_bottom_dbu + [$site getHeight] / 2}]
foreach layer [[$db getTech] getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] < $lowest_open} {
    odb::dbObstruction_create $block $layer 0 $closed_bottom $keepout_right_dbu [expr {round($height * $dbu)}]
  }
}

# Figures
set core_area [expr {($core_right - $core_margin) * ($core_top - $core_margin)}]
set keepout_core_area [expr {($keepout_right - $core_margin) * ($core_top - $keepout_bottom)}]
set free_area [expr {$core_area - $keepout_core_area}]
puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um" $width $height \
  [expr {$core_right - $core_margin}] [expr {$core_top - $core_margin}]]
puts [format "floorplan: keep-out 0 %.3f %.3f %.3f, %.1f%% of the die" $keepout_bottom $keepout_right $height \
  [expr {100.0 * $keepout_right * ($height - $keepout_bottom) / ($width * $height)}]]
puts [format "floorplan: cells %.1f um2 with %d flops as scan twins, macros %.1f um2" $cell_area $flop_count $macro_area]
puts [format "floorplan: core outside the keep-out %.1f um2, utilization %.2f%%" $free_area \
  [expr {100.0 * ($cell_area + $macro_area) / $free_area}]]

write_db $::env(LAYOUT_DIR)/1_floorplan.odb
write_def $::env(LAYOUT_DIR)/1_floorplan.def
