# Parasitics of a routed DEF with OpenRCX, read as sign-off reads the layout
source $::env(SETUP_DIR)/libraries.tcl
read_lef $technology_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# Via resistances
# The technology LEF gives cut layers no resistance, so OpenRCX would count every via as 0 ohm. The kit's wire
# values hold them in kilohm a cut.
set kit_rc [open $::env(FLOW_HOME)/platforms/asap7/setRC.tcl]
set via_count 0
foreach line [split [read $kit_rc] "\n"] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kilohm]} {
    [[ord::get_db_tech] findLayer $layer] setResistance [expr {1000.0 * $kilohm}]
    incr via_count
  }
}
close $kit_rc
if {$via_count == 0} {
  error "no via resistance in the kit's wire values"
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
