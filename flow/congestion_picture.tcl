# Picture of the congestion at global route, from the router's table of gcell use
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/technology.tcl
read_def $::env(LAYOUT_DIR)/6_place.def

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set grid [odb::dbGCellGrid_create $block]
set table [open $::env(LAYOUT_DIR)/7_gcells.txt]
while {[gets $table line] >= 0} {
  set fields [split $line]
  switch -- [lindex $fields 0] {
    x {
      $grid addGridPatternX {*}[lrange $fields 1 end]
    }
    y {
      $grid addGridPatternY {*}[lrange $fields 1 end]
    }
    default {
      lassign $fields layer x y capacity usage
      set layer [$tech findLayer $layer]
      $grid setCapacity $layer $x $y $capacity
      $grid setUsage $layer $x $y $usage
    }
  }
}
close $table

# The heat map fills only when asked for its data, so it is written out before the picture
gui::show {
  gui::dump_heatmap Routing $::env(LAYOUT_DIR)/reports/congestion_map.csv
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Heat Maps/Routing Congestion" visible true
  gui::set_heatmap Routing ShowLegend 1
  gui::fit
  save_image -width 1600 $::env(PICTURE)
} false
