# Correlation banks and hop-buffer register files, then rows and taps around them
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings/macros.tcl
source $flow_dir/queries.tcl
source $flow_dir/libraries.tcl
read_db $::env(LAYOUT_DIR)/2_scan.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set keepout_right [expr {double([lindex [keepout_box $block] 2]) / $dbu}]

# Macro pins sit on the horizontal tracks of their layer when y is a whole number of pitches
# (the kit's pins are all on one layer). Rounding is toward the inside of the core.
proc pin_track_y {master y rounding} {
  set mpin [lindex [[lindex [$master getMTerms] 0] getMPins] 0]
  set pin_layer [[lindex [$mpin getGeometry] 0] getTechLayer]
  set pitch [expr {double([$pin_layer getPitch]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
  if {$rounding eq "floor"} {
    return [expr {floor($y / $pitch + 1e-6) * $pitch}]
  }
  return [expr {ceil($y / $pitch - 1e-6) * $pitch}]
}

# Banks: two rows of four east of the keep-out, the issue strip east of them. Within each pair the west
# bank is mirrored, so both face the channel between them with their pins; pairs meet back to back.
set banks [macros_of $block $bank_master]
if {[llength $banks] != 8} {
  error "expected 8 correlation banks, found [llength $banks]"
}
set bank_master_object [[lindex $banks 0] getMaster]
set bank_width [expr {double([$bank_master_object getWidth]) / $dbu}]
set bank_height [expr {double([$bank_master_object getHeight]) / $dbu}]
set columns {}
set x [expr {max($keepout_right, $core_right - $issue_strip - 4 * $bank_width - 2 * $bank_channel)}]
foreach orientation {MY R0 MY R0} gap [list $bank_channel 0 $bank_channel 0] {
  lappend columns $x $orientation
  set x [expr {$x + $bank_width + $gap}]
}
set strip_width [expr {$core_right - $x}]
set row_tops [list $core_top [expr {$core_top - $bank_height - $bank_row_gap}]]
set index 0
foreach top $row_tops {
  foreach {x orientation} $columns {
    set y [pin_track_y $bank_master_object [expr {$top - $bank_height}] floor]
    place_macro -macro_name [[lindex $banks $index] getName] -location [list $x $y] -orientation $orientation
    incr index
  }
}

# Register files: one pair a verify port, stacked from the south edge with port 0 on top. The first of
# each pair by name (the address copy) is mirrored, so that both face the channel between them.
set pairs [verify_port_pairs $block $register_file_master]
if {[llength $pairs] != 3} {
  error "expected 3 register-file pairs, found [llength $pairs]"
}
set file_master [[lindex $pairs 0 1] getMaster]
set file_width [expr {double([$file_master getWidth]) / $dbu}]
set file_height [expr {double([$file_master getHeight]) / $dbu}]
set pair_left [expr {$core_left + $register_file_west_gap}]
set pair_right [expr {$pair_left + 2 * $file_width + $register_file_channel}]
foreach pair $pairs {
  lassign $pair port first second
  set level [expr {[llength $pairs] - 1 - $port}]
  set y [pin_track_y $file_master [expr {$core_bottom + $level * ($file_height + $register_file_pair_gap)}] ceil]
  place_macro -macro_name [$first getName] -location [list $pair_left $y] -orientation MY
  place_macro -macro_name [$second getName] -location [list [expr {$pair_right - $file_width}] $y] -orientation R0
}

foreach inst [concat $banks [lmap pair $pairs {lindex $pair 1}] [lmap pair $pairs {lindex $pair 2}]] {
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "macros: %s %s at %.3f %.3f" [$inst getName] [$inst getOrient] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}
puts [format "macros: issue strip %.3f um" $strip_width]

# Channels hold the crossbar and the verify logic at half density
proc channel_blockage {west_inst east_inst density} {
  set west [$west_inst getBBox]
  set east [$east_inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  create_blockage -max_density $density -region [list \
    [expr {double([$west xMax]) / $dbu}] [expr {double(min([$west yMin], [$east yMin])) / $dbu}] \
    [expr {double([$east xMin]) / $dbu}] [expr {double(max([$west yMax], [$east yMax])) / $dbu}]]
}
foreach first {0 2 4 6} {
  channel_blockage [lindex $banks $first] [lindex $banks [expr {$first + 1}]] $channel_density
}
foreach pair $pairs {
  channel_blockage [lindex $pair 1] [lindex $pair 2] $channel_density
}

# Rows around the macros, taps and end caps
set tap_master ""
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] eq "CORE_WELLTAP" && [string match "*_R" [$master getName]]} {
      set tap_master [$master getName]
    }
  }
}
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y -row_min_width $row_min_width

write_db $::env(LAYOUT_DIR)/3_macros.odb
write_def $::env(LAYOUT_DIR)/3_macros.def
