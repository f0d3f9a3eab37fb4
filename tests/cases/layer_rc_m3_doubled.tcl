# Bad input for the wire-value correlation: the project's table with the capacitance of M3 doubled
set project_table [file join [file dirname [info script]] .. .. flow layer_rc.tcl]
source $project_table

set table_file [open $project_table]
set table_text [read $table_file]
close $table_file
if {![regexp -line {^set_layer_rc -layer M3 .*-capacitance (\S+)} $table_text -> m3_capacitance]} {
  error "no M3 capacitance in $project_table"
}
set_layer_rc -layer M3 -capacitance [expr {2 * $m3_capacitance}]
