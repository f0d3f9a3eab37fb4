# Clock trees, SRAM clocks ahead of the registers, and timing repair on propagated clocks
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/corners.tcl
source $flow_dir/vt_share.tcl
read_db $::env(LAYOUT_DIR)/7_repair.odb
read_sdc $::env(LAYOUT_SDC)
source $flow_dir/wires.tcl
source $flow_dir/settings/cts.tcl
source $flow_dir/settings/repair.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Clock pins of the macros: their pins on a clock port's net
set clock_port_nets {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_port_nets [[$block findBTerm [get_full_name $source]] getNet]
  }
}
set macros {}
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] in $clock_port_nets} {
      lappend macro_clock_pins [list $inst $iterm [$iterm getNet]]
    }
  }
}
puts "sram clock: [llength $macro_clock_pins] clock pins on [llength $macros] macros"

# Lead of each macro from the placement's global routes: its worst input hold (fast corner, ideal clocks), and
# its worst input setup as the bound
estimate_parasitics -global_routing
set macro_lead [dict create]
foreach inst $macros {
  set worst_hold 1e9
  set worst_setup 1e9
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"
        || [$iterm getNet] in $clock_port_nets} {
      continue
    }
    set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    set worst_hold [expr {min($worst_hold, [get_property $pin slack_min])}]
    set worst_setup [expr {min($worst_setup, [get_property $pin slack_max])}]
  }
  set lead [expr {max($sram_least_lead, $sram_hold_reserve - $worst_hold)}]
  set room [expr {max(0.0, $worst_setup - $sram_setup_reserve)}]
  if {$lead > $room} {
    puts "sram clock: [$inst getName] would need a lead of [format %.1f $lead] ps, cut to its setup room"
    set lead $room
  }
  dict set macro_lead $inst $lead
  puts [format "sram clock: %s worst input hold %.1f ps (fast), setup %.1f ps (slow), lead %.1f ps" \
    [$inst getName] $worst_hold $worst_setup $lead]
}

# The tree builder would give the macros a tree of their own, timed apart from the registers, so their
# clock pins leave the net until the register tree stands.
foreach entry $macro_clock_pins {
  [lindex $entry 1] disconnect
}

# The router's own options for the tree, if any, come from the environment
set tree_options [expr {[info exists ::env(CTS_EXTRA_ARGS)] ? $::env(CTS_EXTRA_ARGS) : ""}]
clock_tree_synthesis -buf_list $clock_cells -sink_clustering_size $clock_cluster_size {*}$tree_options

# One buffer at each clock port; a small clock may have been left without a tree
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set bterm [$block findBTerm [get_full_name $source]]
    set net [$bterm getNet]
    set loads [llength [$net getITerms]]
    set first_master [[[lindex [$net getITerms] 0] getInst] getMaster]
    if {$loads != 1 || [$first_master getName] ni $clock_cells} {
      set buffer [insert_buffer -buffer_cell $port_clock_buffer -net [get_nets [$net getName]] \
        -buffer_name [get_full_name $source]_port -net_name [get_full_name $source]_port]
      puts "clock port [get_full_name $source]: $loads loads, now behind [get_full_name $buffer]"
    }
  }
}

# Tree nets of a clock net with their polarity, through the clock buffers and inverters
proc tree_nets {net inverted} {
  global clock_cells
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![$iterm isInputSignal] || $master ni $clock_cells} {
      continue
    }
    set polarity [expr {[string match *INV* $master] ? !$inverted : $inverted}]
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend found [list [$output getNet] $inst $polarity]
        lappend found {*}[tree_nets [$output getNet] $polarity]
      }
    }
  }
  return $found
}

# Mean clock arrival of the registers; early at the fast corner and late at the slow one
proc register_arrival {clock} {
  set fast 0.0
  set slow 0.0
  set count 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[string match ICG* [get_property [get_property $pin instance] ref_name]]} {
      continue
    }
    set fast [expr {$fast + [get_property $pin arrival_min_rise]}]
    set slow [expr {$slow + [get_property $pin arrival_max_rise]}]
    incr count
  }
  return [list [expr {$fast / $count}] [expr {$slow / $count}] $count]
}

proc output_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    }
  }
}

# Tree nets ordered by how near their fast arrival is to the target, a net driven farther than the radius
# from the point costing more by the micron
proc ranked_tree_nets {candidates target x y} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set ranked {}
  foreach candidate $candidates {
    lassign $candidate net inst arrival
    lassign [$inst getLocation] cell_x cell_y
    set distance [expr {hypot($cell_x - $x, $cell_y - $y) / $dbu}]
    set cost [expr {abs($arrival - $target)
                    + $::sram_clock_distance_cost * max(0.0, $distance - $::sram_clock_search_radius)}]
    lappend ranked [list $cost $net]
  }
  return [lmap entry [lsort -real -index 0 $ranked] {lindex $entry 1}]
}

# How far a macro's clock falls short of its lead at the fast corner, and what that costs: a clock that
# comes too late eats hold, one too early only setup room, so lateness counts double
proc lead_miss {inst macro_pin} {
  global macro_lead mean_fast
  return [expr {[dict get $macro_lead $inst] - ($mean_fast - [get_property $macro_pin arrival_min_rise])}]
}

proc miss_cost {miss} {
  return [expr {$miss > 0 ? 2 * $miss : -$miss}]
}

proc move_input {input net} {
  if {$net ne [$input getNet]} {
    $input disconnect
    $input connect $net
  }
}

# Hang each macro's clock pins on a buffer of its own, fed from the register tree at the lead
set macro_nets [lsort -unique [lmap entry $macro_clock_pins {[lindex $entry 2] getName}]]
if {[llength $macro_nets] != 1} {
  error "macro clock pins were on [llength $macro_nets] nets: $macro_nets"
}
set root_net [$block findNet [lindex $macro_nets 0]]
set macro_clock ""
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    if {[get_full_name $source] in [lmap bterm [$root_net getBTerms] {$bterm getName}]} {
      set macro_clock $clock
    }
  }
}
if {$macro_clock eq ""} {
  error "the macro clock net [$root_net getName] is no clock port's net"
}

# The tree's new nets have no global routes yet, so the clock arrivals that hang the macro buffers are taken on
# the placement estimate. The stage routes once they hang, and times and repairs on the routes.
estimate_parasitics -placement
lassign [register_arrival $macro_clock] mean_fast mean_slow register_count
puts [format "sram clock: %d registers, mean arrival %.1f ps fast, %.1f ps slow" $register_count $mean_fast $mean_slow]
set candidates {}
foreach entry [tree_nets $root_net 0] {
  lassign $entry net inst inverted
  if {!$inverted} {
    lappend candidates [list $net $inst [get_property [output_pin $inst] arrival_min_rise]]
  }
}

set macro_buffers [dict create]
foreach inst $macros {
  set pins {}
  set x 0
  set y 0
  foreach entry $macro_clock_pins {
    if {[lindex $entry 0] eq $inst} {
      lappend pins [lindex $entry 1]
      lassign [[lindex $entry 1] getAvgXY] -> pin_x pin_y
      set x $pin_x
      set y $pin_y
    }
  }
  set lead [dict get $macro_lead $inst]
  set net [lindex [ranked_tree_nets $candidates [expr {$mean_fast - $lead - $sram_buffer_delay_guess}] $x $y] 0]
  foreach iterm $pins {
    $iterm connect $net
  }
  set load_pins [lmap iterm $pins {get_pins "[$inst getName]/[[$iterm getMTerm] getName]"}]
  set buffer [insert_buffer -buffer_cell $sram_clock_buffer -load_pins $load_pins \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name sram_clock -net_name sram_clock]
  dict set macro_buffers $inst [list [$block findInst [get_full_name $buffer]] [lindex $load_pins 0] $x $y]
}

# Try the tree nets nearest in time for each buffer's input, timing each, and keep the one that comes
# nearest to the lead with the buffer and wires included
estimate_parasitics -placement
dict for {inst entry} $macro_buffers {
  lassign $entry buffer macro_pin x y
  set input [$buffer findITerm A]
  set buffer_delay [expr {[get_property $macro_pin arrival_min_rise]
                          - [get_property [get_pins "[$buffer getName]/A"] arrival_min_rise]}]
  set target [expr {$mean_fast - [dict get $macro_lead $inst] - $buffer_delay}]
  set best_net [$input getNet]
  set best_miss [lead_miss $inst $macro_pin]
  foreach net [lrange [ranked_tree_nets $candidates $target $x $y] 0 [expr {$sram_clock_tries - 1}]] {
    if {[miss_cost $best_miss] <= $sram_lead_tolerance} {
      break
    }
    if {$net eq $best_net} {
      continue
    }
    move_input $input $net
    estimate_parasitics -placement
    set miss [lead_miss $inst $macro_pin]
    if {[miss_cost $miss] < [miss_cost $best_miss]} {
      set best_net $net
      set best_miss $miss
    }
  }
  move_input $input $best_net
}

estimate_parasitics -placement
dict for {inst entry} $macro_buffers {
  lassign $entry buffer macro_pin
  puts [format "sram clock: %s on %s, lead %.1f ps fast, %.1f ps slow, aimed %.1f" [$inst getName] \
    [[[$buffer findITerm A] getNet] getName] [expr {$mean_fast - [get_property $macro_pin arrival_min_rise]}] \
    [expr {$mean_slow - [get_property $macro_pin arrival_max_rise]}] [dict get $macro_lead $inst]]
}

# Port budgets follow the tree once the constraints are read again, on the wires of a new global route
estimate_on_global_routes
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)

# Free scan_en and test_mode again, as for repair on the placement
unset_case_analysis [get_ports {scan_en test_mode}]

estimate_parasitics -global_routing
report_clock_latency
report_clock_skew
report_clock_skew -hold
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
detailed_placement
global_route -end_incremental
check_placement
check_slvt_share $block $slvt_share_limit

estimate_on_global_routes
report_design_area
report_clock_skew
foreach corner {slow fast} {
  foreach delay {max min} {
    puts "$corner $delay"
    report_checks -corner $corner -path_delay $delay -format slack_only
  }
}
report_worst_slack -max -digits 3 > $::env(LAYOUT_DIR)/reports/8_cts_setup.rpt
report_tns -max
report_tns -min
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end

write_db $::env(LAYOUT_DIR)/8_cts.odb
write_def $::env(LAYOUT_DIR)/8_cts.def
