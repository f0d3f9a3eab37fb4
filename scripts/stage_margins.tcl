# Worst setup slack (slow corner) and hold slack (fast corner) of every endpoint at one stage of the flow
set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/corners.tcl
set stage $::env(MARGINS_STAGE)
set input $::env(MARGINS_INPUT)

# Design of the stage
switch $stage {
  synth {
    read_lef $technology_lef
    foreach lef [concat $cell_lefs $macro_lefs] {
      read_lef $lef
    }
    read_verilog $input
    link_design lap
  }
  place - cts - routed {
    read_db $input
  }
  default {
    error "unknown stage $stage, not one of synth, place, cts, routed"
  }
}

# Constraints and wires: none in the netlist, which has no tracks for the wire values, estimated on the
# global routes that the placement and the tree stages keep in their databases, and extracted after routing.
# The port budgets take the register that the SDC finds nearest the mean clock arrival as it is read, so with a
# tree it is read again where the flow reads it, on estimated wires for the tree and before the extracted ones
# for the routed block.
read_sdc $::env(LAYOUT_SDC)
if {$stage ne "synth"} {
  source $flow_dir/wires.tcl
}
switch $stage {
  place {
    estimate_parasitics -global_routing
  }
  cts {
    estimate_parasitics -global_routing
    set ::clock_tree_built 1
    read_sdc $::env(LAYOUT_SDC)
  }
  routed {
    set ::clock_tree_built 1
    read_sdc $::env(LAYOUT_SDC)
    foreach corner {slow fast} {
      read_spef -corner $corner $::env(MARGINS_SPEF)
    }
  }
}

# Worst slack of each endpoint over its path groups, read from the report of one path per endpoint. The
# netlist's first timing puts the linker's warnings into the report, and they go on to the log. Any other
# line that fits none of the report's shapes stops the run, so that no endpoint is lost silently.
proc endpoint_slacks {corner delay} {
  with_output_to_variable report {
    report_checks -scenes $corner -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 \
      -format end -digits 3 -no_line_splits
  }
  set slacks [dict create]
  set groups 0
  foreach line [split $report "\n"] {
    if {[regexp {^(\S+) \(\S+\)\s+\S+\s+\S+\s+(-?[0-9.]+) \((MET|VIOLATED)\)$} $line -> endpoint slack]} {
      if {![dict exists $slacks $endpoint] || $slack < [dict get $slacks $endpoint]} {
        dict set slacks $endpoint $slack
      }
    } elseif {[regexp {^(max|min)_delay/(setup|hold) group } $line]} {
      incr groups
    } elseif {[regexp {^\[(WARNING|INFO) } $line]} {
      puts $line
    } elseif {[string trim $line] ne "" && ![regexp {^(\s+Required\s+Actual|Endpoint\s+Delay\s+Delay\s+Slack|-+)\s*$} $line]} {
      error "unread line in the $corner $delay report: $line"
    }
  }
  puts "$corner $delay: [dict size $slacks] endpoints in $groups path groups"
  return $slacks
}

set setup [endpoint_slacks slow max]
set hold [endpoint_slacks fast min]
if {![dict size $setup] || ![dict size $hold]} {
  error "no timed endpoint at stage $stage"
}

# Worst of each, as a check against the stage's own log
puts [format "worst setup %.3f ps (slow), worst hold %.3f ps (fast)" \
  [tcl::mathfunc::min {*}[dict values $setup]] [tcl::mathfunc::min {*}[dict values $hold]]]

# One line per endpoint, with a dash where it has no path of that kind
set endpoints [lsort -unique [concat [dict keys $setup] [dict keys $hold]]]
set path $::env(MARGINS_TSV)
set table [open $path.part w]
puts $table "# stage: $stage"
puts $table "# input: $input"
puts $table "endpoint\tsetup_slow_ps\thold_fast_ps"
foreach endpoint $endpoints {
  set setup_slack [expr {[dict exists $setup $endpoint] ? [dict get $setup $endpoint] : "-"}]
  set hold_slack [expr {[dict exists $hold $endpoint] ? [dict get $hold $endpoint] : "-"}]
  puts $table "$endpoint\t$setup_slack\t$hold_slack"
}
puts $table "# end: [llength $endpoints] endpoints"
close $table
file rename -force $path.part $path
puts "stage_margins: $stage, [llength $endpoints] endpoints written to $path"
