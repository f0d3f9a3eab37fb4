# Verilog netlist of a layout database, without power, ground or cells that have no logic
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/libraries.tcl
read_db $::env(NETLIST_DATABASE)

# Taps, fillers and other cells that the timing libraries do not hold
set physical {}
foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {[$inst getMaster] getName}]] {
  if {[get_lib_cells -quiet */$master] eq ""} {
    lappend physical $master
  }
}
puts "netlist: left out [join $physical {, }]"

write_verilog -remove_cells $physical $::env(NETLIST_FILE)
