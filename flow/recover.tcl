# Power recovery on the routed block, timed on its OpenRCX parasitics
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/corners.tcl
source $flow_dir/vt_share.tcl
source $flow_dir/markers.tcl
read_db $::env(LAYOUT_DIR)/12_final.odb
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
source $flow_dir/wires.tcl
source $flow_dir/settings/route.tcl
source $flow_dir/settings/repair.tcl
source $flow_dir/settings/recover.tcl
set block [ord::get_db_block]

# Shift paths are timed with the functional ones
unset_case_analysis [get_ports {scan_en test_mode}]

foreach corner {slow fast} {
  read_spef -corner $corner $::env(LAYOUT_DIR)/12_final.spef
}

# The kit's three thresholds share each cell's footprint and pin shapes
proc threshold {master} {
  regexp {_ASAP7_75t_(SL|L|R)$} $master -> flavour
  return [dict get {SL SLVT L LVT R RVT} $flavour]
}

proc same_footprint {old new} {
  regsub {_ASAP7_75t_(SL|L|R)$} $old {} old_cell
  regsub {_ASAP7_75t_(SL|L|R)$} $new {} new_cell
  return [expr {$old_cell eq $new_cell}]
}

# Pins of a net with their cells' footprints and places
proc net_shape {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    regsub {_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] {} footprint
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] $footprint [$inst getLocation] [$inst getOrient]]
  }
  return [lsort $pins]
}

# Higher threshold of a cell, or the empty string where the set-up bars it
proc raised_master {master} {
  if {![regexp {^(.*_ASAP7_75t_)(SL|L)$} $master -> stem flavour]} {
    return ""
  }
  set name $stem[dict get {SL L L R} $flavour]
  if {[[ord::get_db] findMaster $name] eq "NULL" || [lsearch -exact $::dont_use_cells $name] >= 0} {
    return ""
  }
  return $name
}

proc output_slack {inst} {
  set slack 1e9
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set value [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slack_max]
      if {[string is double -strict $value] && $value < $slack} {
        set slack $value
      }
    }
  }
  return $slack
}

# Next smaller drive of a cell with the same function, threshold and pins, or the empty string
proc smaller_master {master} {
  if {[dict exists $::smaller $master]} {
    return [dict get $::smaller $master]
  }
  set best ""
  if {[regexp {^(.*)x[0-9p]+f?(_ASAP7_75t_(SL|L|R))$} $master -> function suffix]} {
    set current [[ord::get_db] findMaster $master]
    set pins [lsort [lmap pin [$current getMTerms] {$pin getName}]]
    set best_width 0
    foreach library [[ord::get_db] getLibs] {
      foreach other [$library getMasters] {
        set name [$other getName]
        set width [$other getWidth]
        if {[regexp {^(.*)x[0-9p]+f?(_ASAP7_75t_(SL|L|R))$} $name -> other_function other_suffix]
            && $other_function eq $function && $other_suffix eq $suffix
            && $width < [$current getWidth] && $width > $best_width
            && [lsearch -exact $::dont_use_cells $name] < 0 && [lsearch -exact $::hold_cells $name] < 0
            && [lsort [lmap pin [$other getMTerms] {$pin getName}]] eq $pins} {
          set best $name
          set best_width $width
        }
      }
    }
  }
  dict set ::smaller $master $best
  return $best
}
set smaller [dict create]

# One round of changes: every candidate whose output keeps the guard band and the step of setup slack at SS gets
# the master that CHOOSE gives it, and on each path that then ends under the guard band the round's changes are
# taken back
proc change_round {candidates step guard choose} {
  set changed [dict create]
  foreach inst $candidates {
    set master [[$inst getMaster] getName]
    if {[$choose $master] ne "" && [output_slack $inst] >= $guard + $step} {
      dict set changed [$inst getName] $master
    }
  }
  dict for {name master} $changed {
    replace_cell [get_cells $name] [$choose $master]
  }
  set taken_back 0
  for {set pass 0} {$pass < 20 && [sta::worst_slack -max] < $guard} {incr pass} {
    set late {}
    foreach path_end [find_timing_paths -path_delay max -slack_max $guard -group_path_count 10000 -endpoint_path_count 1] {
      foreach pin [[$path_end path] pins] {
        set cell [get_cells -quiet -of_objects $pin]
        if {$cell ne "" && [dict exists $changed [get_name $cell]]} {
          lappend late [get_name $cell]
        }
      }
    }
    foreach cell [lsort -unique $late] {
      replace_cell [get_cells $cell] [dict get $changed $cell]
      dict unset changed $cell
      incr taken_back
    }
    if {[llength $late] == 0} {
      break
    }
  }
  puts "recover: $choose round at $step ps, [dict size $changed] cells changed, $taken_back taken back"
}

# Leakage of the block at SS in mW, macros included
proc leakage_mw {} {
  with_output_to_variable report {
    report_power -corner slow -digits 6
  }
  foreach line [split $report "\n"] {
    if {[regexp {^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> internal switching leakage total]} {
      return [expr {1000.0 * $leakage}]
    }
  }
  error "no Total line in the power report"
}

proc report_step {step} {
  lassign [slvt_share [ord::get_db_block]] slvt cells
  puts [format "recover: %s, worst setup %.1f ps at SS, worst hold %.1f ps at FF, leakage %.4f mW at SS, %d SLVT cells" \
    $step [sta::worst_slack -max] [sta::worst_slack -min] [leakage_mw] $slvt]
}

# Masters and places before the recovery
set masters_before [dict create]
set places_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
  dict set places_before [$inst getName] [$inst getLocation]
}

# Cells out of reach
# Repair leaves clock nets alone, but the tree's drivers and clock gates are set untouchable too, and their
# masters and places are compared after the stage. Port buffers stay for the port budgets, and the trees of
# scan_en and test_mode, which have no input delay and so show no slack, stay as built.
set untouched [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && ![[[$iterm getInst] getMaster] isBlock]} {
      dict set untouched [[$iterm getInst] getName] clock
    }
  }
}
set clock_drivers [dict keys $untouched]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {![[[$iterm getInst] getMaster] isBlock]} {
      dict set untouched [[$iterm getInst] getName] port
    }
  }
}
foreach port {scan_en test_mode} {
  set front [list [[$block findBTerm $port] getNet]]
  while {[llength $front] > 0} {
    set next {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
          dict set untouched [$inst getName] $port
          foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
              lappend next [$out getNet]
            }
          }
        }
      }
    }
    set front $next
  }
}
dict for {name reason} $untouched {
  set_dont_touch [get_cells $name]
}
foreach reason {clock port scan_en test_mode} {
  puts "recover: [llength [dict keys [dict filter $untouched value $reason]]] cells untouchable ($reason)"
}
report_step "before the recovery"
set leakage_before [leakage_mw]

remove_fillers
set before [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  dict set before [$net getName] [net_shape $net]
}
global_route -start_incremental

# Setup recovery by threshold
# Each round swaps every cell whose output keeps at least the guard band and the round's step of setup slack at
# SS to the next higher threshold, then takes back the swaps of that round on each path that now ends under the
# guard band. The steps fall, so a cell far from every critical path climbs from SLVT to RVT in two rounds.
set candidates {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isCore] && ![dict exists $untouched [$inst getName]] && [lsearch -exact $hold_cells $master] < 0
      && [regexp {_ASAP7_75t_(SL|L)$} $master]} {
    lappend candidates $inst
  }
}
puts "recover: [llength $candidates] SLVT and LVT cells may change threshold"
foreach step $recover_threshold_steps {
  change_round $candidates $step $recover_setup_guard raised_master
  report_step "after threshold round at $step ps"
}

# Setup recovery by size, on the slack that the thresholds leave
set candidates {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isCore] && ![dict exists $untouched [$inst getName]] && [lsearch -exact $hold_cells $master] < 0
      && ![regexp {^(TIE|TAPCELL|FILLER|DECAP)} $master]} {
    lappend candidates $inst
  }
}
puts "recover: [llength $candidates] cells may be sized down"
foreach step $recover_size_steps {
  change_round $candidates $step $recover_setup_guard smaller_master
  report_step "after size round at $step ps"
}

if {[sta::worst_slack -max] < $recover_setup_guard} {
  repair_timing -setup -setup_margin $recover_setup_guard -skip_vt_swap
  report_step "after setup repair to the guard band"
}

# Limits, then hold with the RVT delay cells, which leak least
repair_design -slew_margin $recover_slew_margin
report_step "after design repair"
set rvt_hold_cells [lsearch -all -inline $hold_cells *_R]
unset_dont_use $rvt_hold_cells
repair_timing -hold -hold_margin $recover_hold_margin -setup_margin $recover_setup_guard
set_dont_use $rvt_hold_cells
report_step "after hold repair"

# Timing and limits before routing, on the wires at hand
with_output_to_variable limits {
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
if {[regexp {VIOLATED} $limits]} {
  puts $limits
  error "slew, capacitance or fanout limits are broken after the recovery"
}
# Nets of resized cells lose their wires and are priced on estimates until they are routed again, so the setup
# bar here is zero, and the finish of the stage times the routed result on its extraction
if {[sta::worst_slack -max] < 0 || [sta::worst_slack -min] < $recover_hold_margin} {
  error "the recovery left a setup miss or hold under its margin"
}

# Only new and resized cells move
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters_before $name]
      && [same_footprint [dict get $masters_before $name] [[$inst getMaster] getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# Nets whose pins moved or changed shape lose their wires; a threshold swap alone keeps them
set rerouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [net_shape $net]} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr rerouted
  }
}
global_route -end_incremental
set drc_report $::env(LAYOUT_DIR)/reports/13_recover_drc.rpt
detailed_route -output_drc $drc_report -verbose 1
set markers [count_markers $drc_report]

# Antennas on the new wires
if {[check_antennas] > 0} {
  repair_antennas
  detailed_route -output_drc $drc_report -verbose 1
  set markers [count_markers $drc_report]
  if {[check_antennas] > 0} {
    error "antenna violations are left after repair"
  }
}
filler_placement $filler_cells
global_connect
check_placement

# What changed
set vt_pairs [dict create]
set resized 0
set removed 0
set added 0
set kept [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match FILLER* $master]} {
    continue
  }
  if {![dict exists $masters_before $name]} {
    incr added
    continue
  }
  dict set kept $name 1
  set old [dict get $masters_before $name]
  if {$old eq $master} {
    continue
  }
  if {[same_footprint $old $master]} {
    dict incr vt_pairs "[threshold $old] to [threshold $master]"
  } else {
    incr resized
  }
}
dict for {name master} $masters_before {
  if {![dict exists $kept $name] && ![string match FILLER* $master]} {
    incr removed
  }
}
dict for {pair count} $vt_pairs {
  puts "recover: threshold $pair: $count cells"
}
puts "recover: $resized cells resized, $removed removed, $added added, $rerouted nets routed again"

# Checks of the rules of the stage
foreach name $clock_drivers {
  set inst [$block findInst $name]
  if {[[$inst getMaster] getName] ne [dict get $masters_before $name] || [$inst getLocation] ne [dict get $places_before $name]} {
    error "clock tree cell $name changed or moved"
  }
}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {xp[0-9]} $master] && ![string match FILLER* $master] && ![string match TAPCELL* $master]
      && [lsearch -exact $hold_cells $master] < 0} {
    error "[$inst getName] is a fractional-drive $master outside the hold cells"
  }
}
set leakage_after [leakage_mw]
if {$leakage_after > $leakage_before} {
  error [format "leakage rose from %.4f to %.4f mW" $leakage_before $leakage_after]
}
check_slvt_share $block $slvt_share_limit
if {$markers > 0} {
  write_db $::env(LAYOUT_DIR)/13_recover_with_markers.odb
  error "detailed routing left $markers markers"
}
write_db $::env(LAYOUT_DIR)/13_recover.odb
write_def $::env(LAYOUT_DIR)/13_recover.def
