# Picture of the placed units, macros, keep-out and pins of a DEF, without routing
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/technology.tcl
read_def $::env(PICTURE_DEF)

# Unit, highlight group and label. The groups are picked for colours that stay apart at 320 pixels.
set units {
  u_trainer       0 trainer
  u_table         1 table
  u_hop_generator 2 {hop generator}
  u_hop_buffer    3 {hop buffer}
  u_chain_control 4 {chain control}
  u_registers     7 registers
}

# Each label sits at the area-weighted median of its unit's instances, so a unit with macros is named over them
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach {prefix group label} $units {
  set places($prefix) {}
}
foreach inst [$block getInsts] {
  set prefix [lindex [split [$inst getName] .] 0]
  if {[info exists places($prefix)]} {
    set box [$inst getBBox]
    set area [expr {double([$box getDX]) * [$box getDY]}]
    lappend places($prefix) [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                               [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] $area]
  }
}

proc weighted_median {places index} {
  set total 0.0
  foreach place $places {
    set total [expr {$total + [lindex $place 2]}]
  }
  set sum 0.0
  foreach place [lsort -real -index $index $places] {
    set sum [expr {$sum + [lindex $place 2]}]
    if {$sum >= $total / 2} {
      return [lindex $place $index]
    }
  }
}

# Keep-out label at the centre of the hard placement blockage
set keepout {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set keepout [$blockage getBBox]
  }
}
if {$keepout eq {}} {
  error "units_picture: no keep-out in $::env(PICTURE_DEF)"
}
set keepout_x [expr {([$keepout xMin] + [$keepout xMax]) / 2.0 / $dbu}]
set keepout_y [expr {([$keepout yMin] + [$keepout yMax]) / 2.0 / $dbu}]

# Drawn at 640 pixels for the README's 320, where the labels come out about 11 pixels tall
set width 640
set label_size 22

gui::show {
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Shape Types/Routing/*" visible false
  gui::set_display_controls "Instances/StdCells/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Instances/*" visible false

  # At this width the hatching of macros and soft blockages breaks into patches, so macros show by their highlight
  # alone and the keep-out by its routing obstructions
  gui::set_display_controls "Instances/Macro" visible false
  gui::set_display_controls "Blockages/Placement" visible false

  foreach {prefix group label} $units {
    if {[llength $places($prefix)] == 0} {
      error "units_picture: no cell of $prefix in $::env(PICTURE_DEF)"
    }
    select -type Inst -name "${prefix}.*" -highlight $group
    set x [weighted_median $places($prefix) 0]
    set y [weighted_median $places($prefix) 1]
    add_label -position [list $x $y] -anchor center -color white -size $label_size $label
  }
  add_label -position [list $keepout_x $keepout_y] -anchor center -color white -size $label_size keep-out

  gui::fit
  save_image -width $width $::env(PICTURE)
} false
