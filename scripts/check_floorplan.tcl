# Floorplan and scan targets on the placed DEF (CHECK_DEF, else LAYOUT_DIR/6_place.def); exit 1 on a miss, 2 if it cannot run

set misses 0
proc judge {ok item detail} {
  global misses
  if {$ok} {
    puts "pass  $item: $detail"
  } else {
    puts "FAIL  $item: $detail"
    incr misses
  }
}

# Targets, with the outline fixed at RTL freeze
set target_width 193.158
set target_height 231.930
set target_aspect 1.2
set keepout_share 10.0
set keepout_width_share 0.4
set keepout_height_share 0.25
set keepout_open_layers {M8 M9}
set top_signal_layer M7
set supply_layers {M8 M9}
set channel_range {6.0 10.0}
set issue_strip_least 8.0
set scan_chain_count 16
set scan_own_chains {rp_clk 15}
set pin_edges {
  ldret*      left
  hopdat_*    left
  hopreq_*    left
  agu*        left
  vfy*        left
  iss*        right
  rtr*        right
  rpl_*       right
  rp_*        bottom
  clk         bottom
  rst_n       bottom
  scan_*      bottom
  test_mode   bottom
}

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]

# Side of a macro that holds its first signal pin
proc pin_side {inst} {
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL"} {
      set pin [$iterm getBBox]
      set distances [list \
        left [expr {abs([$pin xMin] - [$box xMin])}] right [expr {abs([$box xMax] - [$pin xMax])}] \
        bottom [expr {abs([$pin yMin] - [$box yMin])}] top [expr {abs([$box yMax] - [$pin yMax])}]]
      set best ""
      set least 1e18
      foreach {side distance} $distances {
        if {$distance < $least} {
          set best $side
          set least $distance
        }
      }
      return $best
    }
  }
  return ""
}

# From a net through buffers and inverters: the scan flop whose SI it reaches, and the port it reaches
proc follow_repeaters {net} {
  set flop ""
  set ports {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} {
      continue
    }
    foreach bterm [$net getBTerms] {
      lappend ports [$bterm getName]
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        set flop $inst
        continue
      }
      set outputs {}
      set inputs 0
      foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal]} {
          lappend outputs [$pin getNet]
        } elseif {[$pin isInputSignal]} {
          incr inputs
        }
      }
      if {![[$inst getMaster] isSequential] && $inputs == 1 && [llength $outputs] == 1} {
        lappend nets [lindex $outputs 0]
      }
    }
  }
  return [list $flop $ports]
}

# Clock port of a clock pin, through buffers, inverters and clock gates
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next "NULL"
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        foreach input [[$candidate getInst] getITerms] {
          if {[$input isInputSignal] && [[$input getMTerm] getName] in {CLK A}} {
            set next [$input getNet]
          }
        }
      }
    }
    set net $next
  }
  return ""
}

set failed [catch {
  source $flow_dir/queries.tcl
  set placed_def [expr {[info exists env(CHECK_DEF)] ? $env(CHECK_DEF) : "$env(LAYOUT_DIR)/6_place.def"}]
  set floorplan_def $env(LAYOUT_DIR)/2_scan.def
  foreach file [list $placed_def $floorplan_def $env(SETUP_DIR)/layers.tcl $flow_dir/settings/pdn.tcl] {
    if {![file readable $file]} {
      error "cannot read $file"
    }
  }

  # Placed design
  source $flow_dir/technology.tcl
  read_def $placed_def
  set db [ord::get_db]
  set tech [$db getTech]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set die_width [expr {double([$die dx]) / $dbu}]
  set die_height [expr {double([$die dy]) / $dbu}]
  set core [$block getCoreArea]

  # Outline
  judge [expr {abs($die_width - $target_width) < 0.001 && abs($die_height - $target_height) < 0.001
               && abs($die_height / $die_width - $target_aspect) < 0.01}] outline \
    [format "die %.3f x %.3f um against %.3f x %.3f, height over width %.3f" $die_width $die_height \
       $target_width $target_height [expr {$die_height / $die_width}]]

  # Keep-out: corner, size, closed layers
  lassign [keepout_box $block] keepout_left keepout_bottom keepout_right keepout_top
  set keepout_width [expr {double($keepout_right - $keepout_left) / $dbu}]
  set keepout_height [expr {double($keepout_top - $keepout_bottom) / $dbu}]
  set share [expr {100.0 * $keepout_width * $keepout_height / ($die_width * $die_height)}]
  judge [expr {$keepout_left == [$die xMin] && $keepout_top == [$die yMax]}] keepout.corner "north-west"
  judge [expr {abs($share - $keepout_share) < 0.5}] keepout.area [format "%.2f%% of the die" $share]
  judge [expr {abs($keepout_width / $die_width - $keepout_width_share) < 0.02
               && abs($keepout_height / $die_height - $keepout_height_share) < 0.02}] keepout.shape \
    [format "%.3f x %.3f um, %.3f of the width by %.3f of the height" $keepout_width $keepout_height \
       [expr {$keepout_width / $die_width}] [expr {$keepout_height / $die_height}]]
  set lowest_open 99
  foreach name $keepout_open_layers {
    set lowest_open [expr {min($lowest_open, [[$tech findLayer $name] getRoutingLevel])}]
  }
  set half_row [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / 2}]
  set closed {}
  set open_over {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set layer [$box getTechLayer]
    set covers [expr {[$box xMin] <= $keepout_left && [$box xMax] >= $keepout_right
                      && [$box yMin] <= $keepout_bottom + $half_row && [$box yMax] >= $keepout_top}]
    if {$covers && [$layer getRoutingLevel] < $lowest_open} {
      lappend closed [$layer getName]
    }
    if {[$layer getRoutingLevel] >= $lowest_open} {
      lappend open_over [$layer getName]
    }
  }
  set missing {}
  foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] < $lowest_open && [$layer getName] ni $closed} {
      lappend missing [$layer getName]
    }
  }
  judge [expr {[llength $missing] == 0 && [llength $open_over] == 0}] keepout.wires \
    "closed to signal wires on [lsort -unique $closed][expr {[llength $missing] ? ", open on $missing" : ""}][expr {[llength $open_over] ? ", supply layers closed: $open_over" : ""}]"

  # Nothing inside the keep-out
  set intruders {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box xMin] < $keepout_right && [$box xMax] > $keepout_left && [$box yMin] < $keepout_top && [$box yMax] > $keepout_bottom} {
      lappend intruders [$inst getName]
    }
  }
  judge [expr {[llength $intruders] == 0}] keepout.cells "[llength $intruders] inside [join [lrange $intruders 0 4] {, }]"
  set signal_wires {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
      continue
    }
    set wire_box [[$net getWire] getBBox]
    if {$wire_box ne "NULL" && [$wire_box xMin] < $keepout_right && [$wire_box yMax] > $keepout_bottom} {
      lappend signal_wires [$net getName]
    }
  }
  judge [expr {[llength $signal_wires] == 0}] keepout.routes "[llength $signal_wires] signal nets reach over it"

  # Pins: on their interface's edge, none on the keep-out's edges
  set on_keepout {}
  set wrong_edge {}
  set unmatched {}
  set pin_span [dict create]
  foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    set box [$bterm getBBox]
    set edge ""
    if {[$box xMin] <= [$die xMin]} {
      set edge left
    } elseif {[$box xMax] >= [$die xMax]} {
      set edge right
    } elseif {[$box yMin] <= [$die yMin]} {
      set edge bottom
    } elseif {[$box yMax] >= [$die yMax]} {
      set edge top
    }
    if {($edge eq "left" && [$box yMax] > $keepout_bottom) || ($edge eq "top" && [$box xMin] < $keepout_right)} {
      lappend on_keepout $name
    }
    set expected ""
    foreach {pattern side} $pin_edges {
      if {[string match $pattern $name]} {
        set expected $side
        break
      }
    }
    if {$expected eq ""} {
      lappend unmatched $name
    } elseif {$edge ne $expected} {
      lappend wrong_edge "$name on [expr {$edge eq "" ? "no edge" : $edge}], not $expected"
    }
    dict lappend pin_span [regsub {\[.*$} $name ""] [$box yCenter]
  }
  judge [expr {[llength $on_keepout] == 0}] pins.keepout "[llength $on_keepout] on the keep-out's edges [lrange $on_keepout 0 4]"
  judge [expr {[llength $unmatched] == 0}] pins.interfaces "[llength $unmatched] ports of no interface [lrange $unmatched 0 4]"
  judge [expr {[llength $wrong_edge] == 0}] pins.edges "[llength $wrong_edge] on the wrong edge [join [lrange $wrong_edge 0 4] ", "]"

  # Banks: north-east, two rows of four, west of each pair mirrored so that pins face a shared channel
  set banks [macros_of $block fakeram_256x64]
  set rows [dict create]
  foreach bank $banks {
    dict lappend rows [[$bank getBBox] yMin] $bank
  }
  set bank_notes {}
  if {[llength $banks] != 8 || [dict size $rows] != 2} {
    lappend bank_notes "[llength $banks] banks in [dict size $rows] rows"
  }
  set strip 1e9
  dict for {y members} $rows {
    set members [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $members]
    if {[llength $members] != 4} {
      lappend bank_notes "row at [microns $y] holds [llength $members]"
      continue
    }
    foreach {west east} $members {
      set channel [microns [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
      if {[pin_side $west] ne "right" || [pin_side $east] ne "left"} {
        lappend bank_notes "[$west getName] and [$east getName] do not face each other"
      }
      if {$channel < [lindex $channel_range 0] || $channel > [lindex $channel_range 1]} {
        lappend bank_notes [format "channel of %.2f um at row %.3f" $channel [microns $y]]
      }
    }
    foreach bank $members {
      if {[[$bank getBBox] xMin] < $keepout_right || [[$bank getBBox] yMin] < [$die yMax] / 2} {
        lappend bank_notes "[$bank getName] outside the north-east"
      }
    }
    set strip [expr {min($strip, [microns [expr {[$core xMax] - [[[lindex $members end] getBBox] xMax]}]])}]
  }
  if {$strip < $issue_strip_least} {
    lappend bank_notes [format "issue strip %.2f um" $strip]
  }
  judge [expr {[llength $bank_notes] == 0}] macros.banks \
    [expr {[llength $bank_notes] ? [join $bank_notes "; "] : [format "two rows of four facing pairs, issue strip %.2f um" $strip]}]

  # Register files: south-west, each port's pair side by side facing its channel, the port's pins beside it
  set file_notes {}
  set pairs [verify_port_pairs $block fakeregfile_128x64]
  if {[llength $pairs] != 3} {
    lappend file_notes "[llength $pairs] pairs"
  }
  foreach pair $pairs {
    lassign $pair port first second
    if {[[$first getBBox] xMin] > [[$second getBBox] xMin]} {
      lassign [list $second $first] first second
    }
    set channel [microns [expr {[[$second getBBox] xMin] - [[$first getBBox] xMax]}]]
    if {[[$first getBBox] yMin] != [[$second getBBox] yMin] || [pin_side $first] ne "right" || [pin_side $second] ne "left"} {
      lappend file_notes "port $port copies are not side by side facing each other"
    }
    if {$channel < [lindex $channel_range 0] || $channel > [lindex $channel_range 1]} {
      lappend file_notes [format "port %d channel of %.2f um" $port $channel]
    }
    if {[[$second getBBox] xMax] > [$die xMax] / 2 || [[$first getBBox] yMax] > $keepout_bottom} {
      lappend file_notes "port $port pair outside the south-west"
    }
    foreach prefix [list agu${port}_ vfy${port}_] {
      dict for {bus centres} $pin_span {
        if {[string match ${prefix}* $bus]} {
          foreach centre $centres {
            if {$centre < [[$first getBBox] yMin] || $centre > [[$first getBBox] yMax]} {
              lappend file_notes "pin of $bus not beside the port $port pair"
              break
            }
          }
        }
      }
    }
  }
  judge [expr {[llength $file_notes] == 0}] macros.register_files \
    [expr {[llength $file_notes] ? [join [lsort -unique $file_notes] "; "] : "three facing pairs, verify pins beside their pair"}]

  # Macros on the manufacturing grid
  set grid [$tech getManufacturingGrid]
  set off_grid {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lassign [$inst getOrigin] x y
      if {$x % $grid || $y % $grid} {
        lappend off_grid [$inst getName]
      }
    }
  }
  judge [expr {[llength $off_grid] == 0}] macros.grid "[llength $off_grid] off the manufacturing grid"

  # Layers: signals up to M7 and supply on M8 and M9 in the set-up, the flow on the set-up's range,
  # straps on the supply layers in the grid settings and in the design
  set reader [interp create]
  $reader eval [list source $env(SETUP_DIR)/layers.tcl]
  set bottom [$reader eval {set signal_bottom_layer}]
  set top [$reader eval {set signal_top_layer}]
  set setup_supply [$reader eval {set supply_layers}]
  interp delete $reader
  set place_text [read [open $flow_dir/settings/place.tcl]]
  set flow_range ""
  regexp -- {set_routing_layers\s+-signal\s+(\S+)} $place_text -> flow_range
  judge [expr {$top eq $top_signal_layer && [[$tech findLayer $bottom] getRoutingLevel] >= 1
               && $flow_range eq {$signal_bottom_layer-$signal_top_layer}}] layers.signal \
    "set-up signal layers $bottom to $top, flow routes signals on '$flow_range'"
  set pdn_text [read [open $flow_dir/settings/pdn.tcl]]
  set strap_layers {}
  foreach line [split $pdn_text "\n"] {
    if {[regexp {^\s*(M[0-9]+)\s+[0-9.]+\s+[0-9.]+\s+[0-9.]+} $line -> layer]} {
      lappend strap_layers $layer
    }
  }
  set top_straps [lrange [lsort -dictionary $strap_layers] end-1 end]
  set special_layers {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} {
          lappend special_layers [[$box getTechLayer] getName]
        }
      }
    }
  }
  set special_layers [lsort -unique $special_layers]
  judge [expr {$setup_supply eq $supply_layers && $top_straps eq $supply_layers
               && [lindex $special_layers end] eq [lindex $supply_layers end] && [lindex $supply_layers 0] in $special_layers}] layers.supply \
    "set-up supply layers $setup_supply, top straps on $top_straps, supply wires on $special_layers"

  # Scan: every flop a scan flop; chains counted once stitched
  set plain {}
  set scan_flops {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$inst findITerm SI] ne "NULL"} {
      lappend scan_flops $inst
    } elseif {[regexp {^DFF} [$master getName]]} {
      lappend plain [$inst getName]
    }
  }
  judge [expr {[llength $plain] == 0}] scan.flops "[llength $scan_flops] scan flops, [llength $plain] without scan [lrange $plain 0 4]"
  set stitched 0
  foreach flop $scan_flops {
    if {[[$flop findITerm SI] getNet] ne "NULL"} {
      incr stitched
    }
  }
  if {$stitched == 0} {
    puts "note  scan.chains: not stitched yet"
  } else {
    set chains 0
    set on_chain [dict create]
    set chain_notes {}
    for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
      set scan_in [$block findBTerm "scan_in\[$chain\]"]
      if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
        lappend chain_notes "chain $chain has no scan input"
        continue
      }
      set net [$scan_in getNet]
      set length 0
      set clocks {}
      while {1} {
        lassign [follow_repeaters $net] next ends_at
        if {$next eq "" || [dict exists $on_chain $next]} {
          break
        }
        dict set on_chain $next $chain
        incr length
        lappend clocks [clock_port [$next findITerm CLK]]
        set net [[$next findITerm QN] getNet]
      }
      if {"scan_out\[$chain\]" ni $ends_at} {
        lappend chain_notes "chain $chain ends at '[join $ends_at]' after $length flops"
        continue
      }
      set clocks [lsort -unique $clocks]
      set own [expr {[lsearch -exact [dict values $scan_own_chains] $chain] >= 0}]
      set expected [expr {$own ? [lindex $scan_own_chains [expr {[lsearch -exact $scan_own_chains $chain] - 1}]] : "clk"}]
      if {$clocks ne [list $expected]} {
        lappend chain_notes "chain $chain clocked by $clocks"
      }
      incr chains
    }
    set loose [expr {[llength $scan_flops] - [dict size $on_chain]}]
    judge [expr {$chains == $scan_chain_count && $loose == 0 && [llength $chain_notes] == 0}] scan.chains \
      "$chains complete chains, $loose flops on none[expr {[llength $chain_notes] ? "; [join [lrange $chain_notes 0 4] {; }]" : ""}]"
  }

  # Starting utilization, from the design as synthesized with its scan flops
  set platform_dir $env(FLOW_HOME)/platforms/asap7
  set start_db [odb::dbDatabase_create]
  odb::read_lef $start_db $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach lef [glob $platform_dir/lef/asap7sc7p5t_28_*_1x_220121a.lef] {
    if {![string match *SRAM* $lef]} {
      odb::read_lef $start_db $lef
    }
  }
  foreach macro {fakeram_256x64 fakeregfile_128x64} {
    odb::read_lef $start_db $platform_dir/lef/$macro.lef
  }
  set start_block [[odb::read_def [$start_db getTech] $floorplan_def] getBlock]
  set area 0.0
  foreach inst [$start_block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE BLOCK}} {
      set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
  }
  set start_core [$start_block getCoreArea]
  lassign [keepout_box $start_block] left bottom right top
  set free [expr {double([$start_core dx]) * [$start_core dy]
                  - double($right - [$start_core xMin]) * ([$start_core yMax] - $bottom)}]
  if {$area <= 0 || $free <= 0} {
    error "no cell or core area in $floorplan_def"
  }
  set utilization [expr {100.0 * $area / $free}]
  puts [format "note  utilization: %.2f%% of the core outside the keep-out at the start" $utilization]
} message]
if {$failed} {
  puts "ERROR check_floorplan could not run: $message"
  exit 2
}
puts "check_floorplan: $misses misses"
exit [expr {$misses > 0}]
