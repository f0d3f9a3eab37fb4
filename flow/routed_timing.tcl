# Timing and power of a finished stage on its OpenRCX parasitics
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/corners.tcl
read_db $::env(FINISH_STEM).odb
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
source $flow_dir/wires.tcl
foreach corner {slow fast} {
  read_spef -corner $corner $::env(FINISH_STEM).spef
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

# The release's last stage stops on any setup miss at SS, hold miss at FF or broken slew, capacitance or fanout
# limit
if {[info exists ::env(FINISH_GATE)] && $::env(FINISH_GATE) eq "1"} {
  set worst_setup [sta::worst_slack -max]
  set worst_hold [sta::worst_slack -min]
  set limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]
                    + [sta::max_fanout_violation_count]}]
  puts [format "routed gate: worst setup %.1f ps at SS, worst hold %.1f ps at FF, %d pins over a limit" \
          $worst_setup $worst_hold $limits]
  if {$worst_setup < 0 || $worst_hold < 0 || $limits > 0} {
    error "the routed block misses setup or hold, or breaks a slew, capacitance or fanout limit"
  }
}
