# Scan chains by location, after global placement

set block [ord::get_db_block]

# Clock port of a clock pin, through buffers, inverters and clock gates
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      break
    }
    set next "NULL"
    foreach input [[$driver getInst] getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"
          && ([[$input getMTerm] getSigType] eq "CLOCK" || [[$input getMTerm] getName] in {CLK A})} {
        set next [$input getNet]
      }
    }
    set net $next
  }
  return ""
}

# Scan flops: cells with a scan input and a scan enable
set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] ne "NULL" && [$inst findITerm SE] ne "NULL"} {
    lappend flops $inst
  }
}

# Clock of each flop, and the flops whose data come straight from a port or another clock
set clock_of [dict create]
foreach flop $flops {
  dict set clock_of $flop [clock_port [$flop findITerm CLK]]
}
# A synchronizer's reset puts a gate ahead of its first stage, so the search for another clock's register runs
# back through a few levels of logic
proc drives_from_other_clock {net clock depth} {
  global clock_of
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set source [$iterm getInst]
    if {[dict exists $clock_of $source]} {
      if {[dict get $clock_of $source] ne $clock} {
        return 1
      }
      continue
    }
    if {$depth == 0 || [[$source getMaster] isBlock]} {
      continue
    }
    foreach input [$source getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"
          && [drives_from_other_clock [$input getNet] $clock [expr {$depth - 1}]]} {
        return 1
      }
    }
  }
  return 0
}

set first_stage [dict create]
foreach flop $flops {
  set data [[$flop findITerm D] getNet]
  if {$data eq "NULL"} {
    continue
  }
  if {[llength [$data getBTerms]] > 0 || [drives_from_other_clock $data [dict get $clock_of $flop] 2]} {
    dict set first_stage $flop 1
  }
}
puts "scan: [dict size $first_stage] flops take data from a port or another clock"

# Flops by chain
set chain_of_clock [dict create {*}$scan_own_chains]
set common_chains {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  if {$chain ni [dict values $chain_of_clock]} {
    lappend common_chains $chain
  }
}
set members [dict create]
set core_flops {}
foreach flop $flops {
  set clock [dict get $clock_of $flop]
  if {[dict exists $chain_of_clock $clock]} {
    dict lappend members [dict get $chain_of_clock $clock] $flop
  } elseif {$clock eq $scan_common_clock} {
    lappend core_flops [list [lindex [$flop getLocation] 0] $flop]
  } else {
    error "flop [$flop getName] has clock '$clock', which no chain takes"
  }
}

# Core flops in vertical strips, one a chain, in the order of the chains' scan inputs on the south edge.
# A chain runs north on its strip's west half and back south on the east half.
set common_chains [lsort -command {apply {{a b} {
  set block [ord::get_db_block]
  expr {[[[$block findBTerm "scan_in\[$a\]"] getBBox] xCenter] - [[[$block findBTerm "scan_in\[$b\]"] getBBox] xCenter]}
}}} $common_chains]
set core_flops [lsort -integer -index 0 $core_flops]
set strip_size [expr {int(ceil(double([llength $core_flops]) / [llength $common_chains]))}]
foreach chain $common_chains {
  set strip [lrange $core_flops 0 [expr {$strip_size - 1}]]
  set core_flops [lrange $core_flops $strip_size end]
  set half [expr {[llength $strip] / 2}]
  set north {}
  set south {}
  foreach entry [lrange $strip 0 [expr {$half - 1}]] {
    lappend north [list [lindex [[lindex $entry 1] getLocation] 1] [lindex $entry 1]]
  }
  foreach entry [lrange $strip $half end] {
    lappend south [list [lindex [[lindex $entry 1] getLocation] 1] [lindex $entry 1]]
  }
  set order {}
  foreach entry [concat [lsort -integer -index 0 $north] [lsort -integer -decreasing -index 0 $south]] {
    lappend order [lindex $entry 1]
  }
  dict set members $chain $order
}

# Chains of their own: nearest neighbour from the scan input pin
foreach chain [dict values $chain_of_clock] {
  if {![dict exists $members $chain]} {
    continue
  }
  set left [dict get $members $chain]
  set pin [[$block findBTerm "scan_in\[$chain\]"] getBBox]
  set here [list [$pin xCenter] [$pin yCenter]]
  set order {}
  while {[llength $left] > 0} {
    set best 0
    set best_distance inf
    for {set index 0} {$index < [llength $left]} {incr index} {
      lassign [[lindex $left $index] getLocation] x y
      set distance [expr {abs($x - [lindex $here 0]) + abs($y - [lindex $here 1])}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
    }
    set flop [lindex $left $best]
    lappend order $flop
    set here [$flop getLocation]
    set left [lreplace $left $best $best]
  }
  dict set members $chain $order
}

# Stitch, and take the old drivers of the scan outputs away
proc remove_dead_drivers {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0 || $driver eq ""} {
      return
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net [expr {[llength $inputs] == 1 ? [lindex $inputs 0] : "NULL"}]
  }
}

dict for {chain order} $members {
  if {[llength $order] == 0} {
    continue
  }
  # A first stage at the end changes places with the nearest flop before it that is none
  if {[dict exists $first_stage [lindex $order end]]} {
    for {set index [expr {[llength $order] - 2}]} {$index >= 0} {incr index -1} {
      if {![dict exists $first_stage [lindex $order $index]]} {
        set last [lindex $order end]
        set order [lreplace $order end end [lindex $order $index]]
        set order [lreplace $order $index $index $last]
        break
      }
    }
  }
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "chain $chain has no scan_in or scan_out port"
  }
  set net [$scan_in getNet]
  foreach flop $order {
    [$flop findITerm SI] connect $net
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$flop getName]_scan_out"]
      [$flop findITerm QN] connect $net
    }
  }
  set old [$scan_out getNet]
  $scan_out connect $net
  remove_dead_drivers $old
  puts "scan: chain $chain holds [llength $order] flops"
}
