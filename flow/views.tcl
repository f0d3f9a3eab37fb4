# Hand-off views of the final block in one corner and mode: Liberty in func, the abstract LEF and each mode's
# constraints from the slow session
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set out $::env(VIEW_DIR)
source $::env(SETUP_DIR)/libraries.tcl

# One corner per session, because with both loaded the fast model takes the slow clock-to-output and hides
# hold misses at the next level
define_corners $corner
foreach liberty [concat [set liberty_$corner] $macro_liberty] {
  read_liberty -corner $corner $liberty
}

read_db $::env(VIEW_INPUT)
set ::clock_tree_built 1

# The views leave the neighbour's driving cell out, since the level above times its own drivers
set ::lap_block_views 1
read_sdc [file join [file dirname [file normalize [info script]]] .. constraints lap_$mode.sdc]
read_spef -corner $corner $::env(VIEW_SPEF)
report_checks -corner $corner -path_delay max -format slack_only
report_checks -corner $corner -path_delay min -format slack_only

if {$mode eq "func"} {
  write_timing_model -corner $corner -library_name lap_$corner -cell_name lap $out/lap_$corner.lib
}
if {$corner eq "slow"} {
  write_sdc -no_timestamp $out/lap_$mode.sdc
}
if {$corner eq "slow" && $mode eq "func"} {
  write_abstract_lef -bloat_occupied_layers $out/lap.lef
}
