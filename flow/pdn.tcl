# Supply mesh: M8 and M9 over the whole die, via stacks to the rails and the macros' M4 pins
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings/pdn.tcl
source $flow_dir/libraries.tcl
read_db $::env(LAYOUT_DIR)/3_macros.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid; the supply layers reach the die's edges, and the top one carries the block pins
source $::env(SETUP_DIR)/layers.tcl
define_pdn_grid -name core -voltage_domains CORE -pins [lindex $supply_layers end]
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
foreach {layer width spacing pitch offset} $straps {
  set reach [expr {$layer in $supply_layers ? "-extend_to_boundary" : ""}]
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset {*}$reach
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch $cut_pitch_m7_m8
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

# Macros: the core's M5 straps cross the banks' M4 supply pins
set macro_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [$master getName] ni $dense_grid_masters} {
    lappend macro_masters [$master getName]
  }
}
define_pdn_grid -name macros -macro -cells [lsort -unique $macro_masters] -voltage_domains CORE \
  -halo $macro_grid_halo
add_pdn_connect -grid macros -layers {M4 M5}

# Register files: their own M5 and M6 straps, down to the M4 pins and up to the core's M7
define_pdn_grid -name dense_macros -macro -cells $dense_grid_masters -voltage_domains CORE -halo $macro_grid_halo
foreach {layer width spacing pitch offset} $dense_grid_straps {
  add_pdn_stripe -grid dense_macros -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}
add_pdn_connect -grid dense_macros -layers {M4 M5}
add_pdn_connect -grid dense_macros -layers {M5 M6}
add_pdn_connect -grid dense_macros -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(LAYOUT_DIR)/4_pdn.odb
write_def $::env(LAYOUT_DIR)/4_pdn.def
