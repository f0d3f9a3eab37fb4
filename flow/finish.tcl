# Final database, DEF and netlist of a routed stage
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/corners.tcl
source $flow_dir/vt_share.tcl
read_db $::env(FINISH_INPUT)
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
source $flow_dir/wires.tcl
source $flow_dir/settings/repair.tcl
set block [ord::get_db_block]
set stem $::env(FINISH_STEM)

write_db $stem.odb
write_def $stem.def
write_verilog -remove_cells [get_lib_cells {*/FILLER* */TAPCELL*}] $stem.v
check_slvt_share $block $slvt_share_limit
report_design_area

# Standard cells without the fillers
set dbu [$block getDbUnitsPerMicron]
set cell_count 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match FILLER* [$master getName]]} {
    continue
  }
  incr cell_count
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}
puts [format "standard cells: %d, %.1f um2 without fillers" $cell_count $cell_area]
