# Final database, DEF and netlist of a routed stage, then its timing on extracted wires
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

# Extraction drops the router's patches, so the layout is written first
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

extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $stem.spef
foreach corner {slow fast} {
  read_spef -corner $corner $stem.spef
}
report_clock_skew
report_clock_latency
foreach corner {slow fast} {
  foreach delay {max min} {
    puts "$corner $delay"
    report_checks -corner $corner -path_delay $delay -format slack_only
  }
}
report_tns -max
report_tns -min
foreach corner {slow fast} {
  puts "$corner power"
  report_power -corner $corner -digits 4
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay min -group_path_count 10 -format end
report_checks -path_delay max
