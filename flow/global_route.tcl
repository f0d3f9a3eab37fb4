# Global route of the placed design for its overflow, and a table of the gcells' use for the picture
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/libraries.tcl
read_db $::env(LAYOUT_DIR)/6_place.odb
source $flow_dir/wires.tcl

global_route -allow_congestion -verbose -congestion_report_file $::env(LAYOUT_DIR)/reports/congestion.rpt

# Capacity and usage by layer and gcell, on the grid's own patterns
set block [ord::get_db_block]
set grid [$block getGCellGrid]
set table [open $::env(LAYOUT_DIR)/7_gcells.txt w]
for {set index 0} {$index < [$grid getNumGridPatternsX]} {incr index} {
  puts $table "x [$grid getGridPatternX $index]"
}
for {set index 0} {$index < [$grid getNumGridPatternsY]} {incr index} {
  puts $table "y [$grid getGridPatternY $index]"
}
set columns [llength [$grid getGridX]]
set rows [llength [$grid getGridY]]
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getType] ne "ROUTING"} {
    continue
  }
  for {set x 0} {$x < $columns} {incr x} {
    for {set y 0} {$y < $rows} {incr y} {
      set capacity [$grid getCapacity $layer $x $y]
      set usage [$grid getUsage $layer $x $y]
      if {$capacity > 0 || $usage > 0} {
        puts $table "[$layer getName] $x $y $capacity $usage"
      }
    }
  }
}
close $table
