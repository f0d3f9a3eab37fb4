# Functional ECO, netlist stage: the edit list on a copy of the routed database, new flops on the scan chains and
# the clock tree, first places for the new cells
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/eco_common.tcl
source $flow_dir/settings/functional_eco.tcl
read_db $::env(ECO_START)

set db [ord::get_db]
set block [ord::get_db_block]
set stem $::env(ECO_LAYOUT_DIR)/$::env(ECO_NAME)
set prefix $::env(ECO_NAME)

write_net_entries $block ${stem}_start_nets.txt
write_cells $block ${stem}_start_cells.txt

set twins [dict create]
set twin_file [open $::env(SETUP_DIR)/scan_twins.txt]
foreach line [split [read $twin_file] "\n"] {
  if {[llength $line] == 2 && ![string match "#*" $line]} {
    dict set twins {*}$line
  }
}
close $twin_file

set register_of [dict create]
foreach inst [$block getInsts] {
  if {[is_register $inst]} {
    dict set register_of [register_base [$inst getName]] $inst
  }
}

# Drivers of nets that lost a load, for the sweep
set sweep_candidates {}

proc find_cell {name} {
  set inst [[ord::get_db_block] findInst [database_name $name]]
  if {$inst eq "NULL"} {
    error "eco: no cell $name in the database"
  }
  return $inst
}

proc net_named {name} {
  set block [ord::get_db_block]
  set name [database_name $name]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: [$inst getName] ([[$inst getMaster] getName]) has no pin $pin"
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [net_named "[plain_name [$inst getName]]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc resolve {reference} {
  global register_of
  switch [lindex $reference 0] {
    port {
      set bterm [[ord::get_db_block] findBTerm [lindex $reference 1]]
      if {$bterm eq "NULL"} {
        error "eco: no port [lindex $reference 1]"
      }
      return [$bterm getNet]
    }
    net {
      return [net_named [lindex $reference 1]]
    }
    pin {
      lassign $reference - master kind name pin
      if {$kind eq "register"} {
        if {![dict exists $register_of $name]} {
          error "eco: no register $name in the database"
        }
        return [pin_net [dict get $register_of $name] $pin]
      }
      return [pin_net [find_cell $name] $pin]
    }
  }
  error "eco: reference '$reference' not understood"
}

proc reconnect {iterm net} {
  global sweep_candidates
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    if {$old eq $net} {
      return
    }
    set driver [driver_of $old]
    if {$driver ne ""} {
      lappend sweep_candidates [$driver getInst]
    }
    $iterm disconnect
  }
  $iterm connect $net
}

# Edit list
set removals {}
set added_registers {}
set added_gates {}
set moved_clocks {}
set added_logic 0

proc remove_register {name} {
  lappend ::removals [find_cell $name]
}

proc remove_gate_clock {name} {
  lappend ::removals [find_cell $name]
}

set renamed {}
proc rename_register {old new} {
  set inst [find_cell $old]
  set old_name [$inst getName]
  $inst rename [database_name $new]
  dict set ::register_of [register_base $new] $inst
  lappend ::renamed [list $old_name [$inst getName]]
}

proc add_gate_clock {name master root} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] [database_name $name]]
  lappend ::added_gates [list $inst $root]
}

proc add_register {name master root} {
  if {![dict exists $::twins $master]} {
    error "eco: $name ($master) has no scan twin in the set-up"
  }
  set twin [[ord::get_db] findMaster [dict get $::twins $master]]
  set inst [odb::dbInst_create [ord::get_db_block] $twin [database_name $name]]
  dict set ::register_of [register_base $name] $inst
  lappend ::added_registers [list $inst $root]
}

proc move_clock {name root} {
  lappend ::moved_clocks [list [find_cell $name] $root]
}

proc add_logic {name master connections} {
  set master_object [[ord::get_db] findMaster $master]
  if {$master_object eq "NULL"} {
    error "eco: no master $master"
  }
  set inst [odb::dbInst_create [ord::get_db_block] $master_object [database_name $name]]
  foreach {pin reference} $connections {
    [$inst findITerm $pin] connect [resolve $reference]
  }
  incr ::added_logic
}

proc connect_pin {cell pin reference} {
  set iterm [[find_cell $cell] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: $cell has no pin $pin"
  }
  reconnect $iterm [resolve $reference]
}

# A port keeps its net: the new logic drives it through a buffer, and the old driver is swept
proc connect_port {name reference} {
  global prefix port_buffer
  set bterm [[ord::get_db_block] findBTerm $name]
  set net [$bterm getNet]
  set driver [driver_of $net]
  if {$driver ne ""} {
    reconnect $driver [net_named "${prefix}_dead_[plain_name $name]"]
    lappend ::sweep_candidates [$driver getInst]
  }
  set buffer [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $port_buffer] \
    [database_name "${prefix}_port_[plain_name $name]"]]
  [$buffer findITerm A] connect [resolve $reference]
  [$buffer findITerm Y] connect $net
}

source $::env(ECO_EDITS)
puts "eco: [llength $added_registers] registers, [llength $added_gates] clock gates and $added_logic logic cells added,\
  [llength $renamed] registers renamed"
set channel [open ${stem}_renamed.txt w]
foreach pair $renamed {
  puts $channel $pair
}
close $channel

# Removed registers leave their scan chain: the next flop takes this one's scan input
proc scan_successors {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      lappend found $bterm
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found $iterm
      } elseif {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
        lappend nets {*}[output_nets $inst]
      }
    }
  }
  return $found
}

set removed_names {}
foreach inst $removals {
  set scan_in [$inst findITerm SI]
  if {$scan_in ne "NULL" && [$scan_in getNet] ne "NULL"} {
    set chain_net [$scan_in getNet]
    foreach successor [scan_successors [[$inst findITerm QN] getNet]] {
      if {[string match *BTerm* $successor]} {
        $successor disconnect
        $successor connect $chain_net
      } else {
        reconnect $successor $chain_net
      }
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isInputSignal]} {
      set driver [driver_of $net]
      if {$driver ne ""} {
        lappend sweep_candidates [$driver getInst]
      }
    }
    if {$net ne "NULL" && [$iterm isOutputSignal] && [load_count $net] > 0} {
      foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
          lappend sweep_candidates [$load getInst]
        }
      }
    }
  }
  lappend removed_names [$inst getName]
  odb::dbInst_destroy $inst
}

# Sweep: cells whose outputs reach nothing go, and then the cells that fed only them
proc is_sweepable {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE" || [is_register $inst] || [is_clock_gate $inst]} {
    return 0
  }
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    incr outputs
    set net [$iterm getNet]
    if {$net ne "NULL" && [load_count $net] > 0} {
      return 0
    }
  }
  return [expr {$outputs > 0}]
}

proc dead_input_net {net} {
  if {[llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

set swept 0
set seen [dict create]
while {[llength $sweep_candidates] > 0} {
  set candidates [lsort -unique $sweep_candidates]
  set sweep_candidates {}
  foreach inst $candidates {
    if {[dict exists $seen $inst] || ![is_sweepable $inst]} {
      continue
    }
    dict set seen $inst 1
    set inputs {}
    set outputs {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$iterm isOutputSignal]} {
        lappend outputs $net
      } else {
        lappend inputs $net
      }
    }
    lappend removed_names [$inst getName]
    odb::dbInst_destroy $inst
    incr swept
    foreach net $outputs {
      dead_input_net $net
    }
    foreach net $inputs {
      set driver [driver_of $net]
      if {$driver ne ""} {
        lappend sweep_candidates [$driver getInst]
      } else {
        dead_input_net $net
      }
    }
  }
}

# A whole pass for what the worklist missed
set missed 0
foreach inst [$block getInsts] {
  if {[is_sweepable $inst]} {
    incr missed
    puts "eco: dead cell left after the sweep: [$inst getName]"
  }
}
if {$missed > 0} {
  error "eco: $missed dead cells left after the sweep"
}
set empty 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    incr empty
  }
}
puts "eco: [llength $removals] registers and gates removed, $swept dead cells swept, $empty empty nets removed"

# First places: each new cell goes to the mean of its neighbours, placed ones fixed, a few rounds over the
# new ones. Nets with many pins (resets, enables) would pull every cell to the middle and are left out, unless
# a cell has no other way to a placed one.
set new_cells {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    lappend new_cells $inst
  }
}
set neighbours [dict create]
set wide_centre [dict create]
foreach inst $new_cells {
  set fixed_x 0.0
  set fixed_y 0.0
  set fixed 0
  set movable {}
  set wide_x 0.0
  set wide_y 0.0
  set wide 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[llength [$net getITerms]] > $place_fanout_limit} {
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {[$other_inst getPlacementStatus] ni {NONE UNPLACED}} {
          lassign [$other_inst getLocation] x y
          set wide_x [expr {$wide_x + $x}]
          set wide_y [expr {$wide_y + $y}]
          incr wide
        }
      }
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst} {
        continue
      }
      if {[$other_inst getPlacementStatus] in {NONE UNPLACED}} {
        lappend movable $other_inst
      } else {
        lassign [$other_inst getLocation] x y
        set fixed_x [expr {$fixed_x + $x}]
        set fixed_y [expr {$fixed_y + $y}]
        incr fixed
      }
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      set fixed_x [expr {$fixed_x + [$box xCenter]}]
      set fixed_y [expr {$fixed_y + [$box yCenter]}]
      incr fixed
    }
  }
  dict set neighbours $inst [list $fixed_x $fixed_y $fixed $movable]
  if {$wide > 0} {
    dict set wide_centre $inst [list [expr {$wide_x / $wide}] [expr {$wide_y / $wide}]]
  }
}

set known [dict create]
for {set round 0} {$round < $place_rounds || [dict size $known] < [dict size $neighbours]} {incr round} {
  if {$round > 10 * $place_rounds} {
    break
  }
  set next [dict create]
  dict for {inst entry} $neighbours {
    lassign $entry sum_x sum_y count movable
    foreach other $movable {
      if {[dict exists $known $other]} {
        lassign [dict get $known $other] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
    }
    if {$count > 0} {
      dict set next $inst [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
  set known $next
}

# Cells still without a place take the mean of their placed or known neighbours on any net
set progress 1
while {$progress} {
  set progress 0
  foreach inst $new_cells {
    if {[dict exists $known $inst] || [dict exists $wide_centre $inst]} {
      continue
    }
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {[dict exists $known $other_inst]} {
          lassign [dict get $known $other_inst] x y
        } elseif {[$other_inst getPlacementStatus] ni {NONE UNPLACED}} {
          lassign [$other_inst getLocation] x y
        } else {
          continue
        }
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
    }
    if {$count > 0} {
      dict set known $inst [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
      set progress 1
    }
  }
}

set core [$block getCoreArea]
set placed 0
foreach inst $new_cells {
  if {[dict exists $known $inst]} {
    lassign [dict get $known $inst] x y
  } elseif {[dict exists $wide_centre $inst]} {
    lassign [dict get $wide_centre $inst] x y
  } else {
    error "eco: [$inst getName] reaches no placed cell"
  }
  set master [$inst getMaster]
  set x [expr {min(max(int($x) - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max(int($y) - [$master getHeight] / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr placed
}
puts "eco: $placed new cells have a first place"

# Clock roots of the database: the port or clock gate behind each clock pin
set root_of_net [dict create]
proc clock_root {net} {
  global root_of_net
  set path {}
  set root ""
  while {$root eq ""} {
    if {[dict exists $root_of_net $net]} {
      set root [dict get $root_of_net $net]
      break
    }
    lappend path $net
    set driver [driver_of $net]
    if {$driver eq ""} {
      set bterms [$net getBTerms]
      set root [expr {[llength $bterms] > 0 ? "port [[lindex $bterms 0] getName]" : "open"}]
      break
    }
    set inst [$driver getInst]
    if {[is_clock_gate $inst]} {
      set root "gate [plain_name [$inst getName]]"
      break
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    if {[llength $inputs] != 1} {
      set root "logic [$inst getName]"
      break
    }
    set net [lindex $inputs 0]
  }
  foreach net $path {
    dict set root_of_net $net $root
  }
  return $root
}

set new_set [dict create]
foreach inst $new_cells {
  dict set new_set $inst 1
}
set sinks [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $new_set $inst] || !([is_register $inst] || [is_clock_gate $inst])} {
    continue
  }
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
    continue
  }
  set kind [expr {[is_clock_gate $inst] ? "gate" : "flop"}]
  dict lappend sinks "[clock_root [$clock getNet]] $kind" [list $inst [$clock getNet]]
}

# Nearest sink of the same root and kind whose leaf net has room for one more pin
set extra_pins [dict create]
proc nearest_leaf {inst root kinds} {
  global sinks extra_pins leaf_extra_limit
  lassign [$inst getLocation] x y
  set best ""
  set best_distance inf
  foreach kind $kinds {
    if {![dict exists $sinks "$root $kind"]} {
      continue
    }
    foreach entry [dict get $sinks "$root $kind"] {
      lassign $entry other net
      if {[dict exists $extra_pins $net] && [dict get $extra_pins $net] >= $leaf_extra_limit} {
        continue
      }
      lassign [$other getLocation] other_x other_y
      set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
      if {$distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    if {$best ne ""} {
      break
    }
  }
  if {$best eq ""} {
    error "eco: no leaf of clock root '$root' for [$inst getName]"
  }
  dict incr extra_pins $best
  return $best
}

# New clock gates: the leaf of the nearest gate on the same root, and a small tree of their own, a leaf
# buffer for each group of flops and a root buffer ahead of them when there are several groups
set new_gate_names [dict create]
foreach entry $added_gates {
  dict set new_gate_names [plain_name [[lindex $entry 0] getName]] [lindex $entry 0]
}
set gate_flops [dict create]
foreach entry $added_registers {
  lassign $entry inst root
  if {[lindex $root 0] eq "gate" && [dict exists $new_gate_names [lindex $root 1]]} {
    dict lappend gate_flops [lindex $root 1] $inst
  }
}

proc place_at {inst x y} {
  set core [[ord::get_db_block] getCoreArea]
  set master [$inst getMaster]
  set x [expr {min(max(int($x) - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max(int($y) - [$master getHeight] / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc centre {insts} {
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]]
}

set tree_buffers 0
foreach entry $added_gates {
  lassign $entry gate root
  set name [plain_name [$gate getName]]
  set flops [expr {[dict exists $gate_flops $name] ? [dict get $gate_flops $name] : {}}]
  if {[llength $flops] > 0} {
    place_at $gate {*}[centre $flops]
  }
  [$gate findITerm CLK] connect [nearest_leaf $gate $root {gate flop}]
  set gated [pin_net $gate GCLK]
  if {[llength $flops] == 0} {
    continue
  }

  # groups by position: sorted along x, cut into strips, each strip sorted along y and cut into groups
  set groups [expr {int(ceil(double([llength $flops]) / $leaf_size))}]
  set strips [expr {int(ceil(sqrt($groups)))}]
  set by_x [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} $flops]
  set strip_size [expr {int(ceil(double([llength $by_x]) / $strips))}]
  set clusters {}
  for {set start 0} {$start < [llength $by_x]} {incr start $strip_size} {
    set strip [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 1] - [lindex [$b getLocation] 1]}}}} \
      [lrange $by_x $start [expr {$start + $strip_size - 1}]]]
    set per_group [expr {int(ceil(double([llength $strip]) / ceil(double([llength $strip]) / $leaf_size)))}]
    for {set first 0} {$first < [llength $strip]} {incr first $per_group} {
      lappend clusters [lrange $strip $first [expr {$first + $per_group - 1}]]
    }
  }
  if {[llength $clusters] == 1} {
    foreach flop [lindex $clusters 0] {
      [$flop findITerm CLK] connect $gated
    }
    continue
  }
  set trunk $gated
  set root_buffer [odb::dbInst_create $block [$db findMaster $tree_root_buffer] \
    [database_name "${prefix}_clkbuf_0_$name"]]
  place_at $root_buffer {*}[centre $flops]
  [$root_buffer findITerm A] connect $gated
  set trunk [net_named "${prefix}_clknet_0_$name"]
  [$root_buffer findITerm Y] connect $trunk
  incr tree_buffers
  set index 0
  foreach cluster $clusters {
    set leaf_buffer [odb::dbInst_create $block [$db findMaster $tree_leaf_buffer] \
      [database_name "${prefix}_clkbuf_leaf_${index}_$name"]]
    place_at $leaf_buffer {*}[centre $cluster]
    [$leaf_buffer findITerm A] connect $trunk
    set leaf [net_named "${prefix}_clknet_leaf_${index}_$name"]
    [$leaf_buffer findITerm Y] connect $leaf
    foreach flop $cluster {
      [$flop findITerm CLK] connect $leaf
    }
    incr tree_buffers
    incr index
  }
}

# New flops on other roots: the leaf of the nearest flop of the same root
foreach entry $added_registers {
  lassign $entry inst root
  if {[[$inst findITerm CLK] getNet] ne "NULL"} {
    continue
  }
  [$inst findITerm CLK] connect [nearest_leaf $inst $root {flop}]
}
foreach entry $moved_clocks {
  lassign $entry inst root
  reconnect [$inst findITerm CLK] [nearest_leaf $inst $root {flop}]
}
puts "eco: [llength $added_registers] new flops and [llength $added_gates] new clock gates on the tree,\
  $tree_buffers tree buffers for the new gates, [llength $moved_clocks] flops moved to another clock"

# Scan: each new flop goes into the chain just ahead of the nearest chained flop of the same clock port,
# and takes its scan enable from that flop's net
proc clock_port {root} {
  global new_gate_names added_gates
  while {[lindex $root 0] eq "gate"} {
    set name [lindex $root 1]
    set gate [[ord::get_db_block] findInst [database_name $name]]
    set net [[$gate findITerm CLK] getNet]
    set root [clock_root $net]
  }
  return $root
}

set chained [dict create]
dict for {key entries} $sinks {
  if {[lindex $key end] ne "flop"} {
    continue
  }
  set port [clock_port [lrange $key 0 end-1]]
  foreach entry $entries {
    set flop [lindex $entry 0]
    set scan_in [$flop findITerm SI]
    if {$scan_in ne "NULL" && [$scan_in getNet] ne "NULL"} {
      dict lappend chained $port $flop
    }
  }
}

set stitched 0
foreach entry $added_registers {
  lassign $entry inst root
  set port [clock_port $root]
  if {![dict exists $chained $port]} {
    error "eco: no scan chain takes flops of clock '$port' for [$inst getName]"
  }
  lassign [$inst getLocation] x y
  set best ""
  set best_distance inf
  foreach other [dict get $chained $port] {
    lassign [$other getLocation] other_x other_y
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$distance < $best_distance} {
      set best $other
      set best_distance $distance
    }
  }
  set chain_net [[$best findITerm SI] getNet]
  [$best findITerm SI] disconnect
  [$inst findITerm SI] connect $chain_net
  [$best findITerm SI] connect [pin_net $inst QN]
  [$inst findITerm SE] connect [[$best findITerm SE] getNet]
  incr stitched
}
puts "eco: $stitched new flops joined the scan chains"

# Every new cell on the supplies
global_connect

write_db ${stem}_1_netlist.odb
