# Pins by interface: hop and verify west, issue, replay and retire east, the rest south
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings/pins.tcl
source $flow_dir/settings/macros.tcl
source $flow_dir/queries.tcl
source $flow_dir/libraries.tcl
read_db $::env(LAYOUT_DIR)/4_pdn.odb

set block [ord::get_db_block]
proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}
set die [$block getDieArea]
set die_width [microns [$die xMax]]
set die_height [microns [$die yMax]]
lassign [lmap value [keepout_box $block] {microns $value}] keepout_left keepout_bottom keepout_right keepout_top

# Signal ports, each in exactly one interface
set ports {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] ni {POWER GROUND}} {
    lappend ports [$bterm getName]
  }
}
set assigned [dict create]
proc constrain {patterns region} {
  global ports assigned
  set found {}
  foreach port $ports {
    foreach pattern $patterns {
      if {[string match $pattern $port]} {
        lappend found $port
        break
      }
    }
  }
  if {[llength $found] == 0} {
    error "no port matches $patterns"
  }
  foreach port $found {
    if {[dict exists $assigned $port]} {
      error "port $port is in two interfaces"
    }
    dict set assigned $port $region
  }
  set_io_pin_constraint -pin_names $found -region $region
  puts "pins: [llength $found] ports of $patterns on $region"
}

# West: each verify port beside its register-file pair, hop ports between the pairs and the keep-out
set pairs [verify_port_pairs $block $register_file_master]
set pairs_top 0
foreach pair $pairs {
  lassign $pair port first second
  set bottom [microns [expr {min([[$first getBBox] yMin], [[$second getBBox] yMin])}]]
  set top [microns [expr {max([[$first getBBox] yMax], [[$second getBBox] yMax])}]]
  set pairs_top [expr {max($pairs_top, $top)}]
  constrain [string map [list <k> $port] $west_verify_ports] [format "left:%.3f-%.3f" $bottom $top]
}
constrain $west_hop_ports [format "left:%.3f-%.3f" $pairs_top [expr {$keepout_bottom - $corner_avoidance}]]

# East: issue beside the banks, replay below them, retire down to the south-east corner
set banks_bottom $die_height
foreach bank [macros_of $block $bank_master] {
  set banks_bottom [expr {min($banks_bottom, [microns [[$bank getBBox] yMin]])}]
}
set replay_bottom [expr {$banks_bottom - $replay_span}]
constrain $east_issue_ports [format "right:%.3f-%.3f" $banks_bottom [expr {$die_height - $corner_avoidance}]]
constrain $east_replay_ports [format "right:%.3f-%.3f" $replay_bottom $banks_bottom]
constrain $east_retire_ports [format "right:%.3f-%.3f" $corner_avoidance $replay_bottom]

# South, centred
set south_left [expr {$die_width * (1 - $south_share) / 2}]
constrain $south_ports [format "bottom:%.3f-%.3f" $south_left [expr {$die_width - $south_left}]]

set missing {}
foreach port $ports {
  if {![dict exists $assigned $port]} {
    lappend missing $port
  }
}
if {[llength $missing] > 0} {
  error "ports in no interface: [lrange $missing 0 9]"
}

# Pin shapes of a placed release, from its DEF: name -> layer and box in microns
proc frozen_pin_shapes {path} {
  set units 1000.0
  set shapes [dict create]
  set channel [open $path]
  set in_pins 0
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> value]} {
      set units [expr {double($value)}]
    } elseif {[string match "PINS *" $line]} {
      set in_pins 1
    } elseif {[string match "END PINS*" $line]} {
      set in_pins 0
    } elseif {$in_pins && [regexp {^\s*- (\S+) } $line -> name]} {
      set pin $name
    } elseif {$in_pins && [regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> layer x1 y1 x2 y2]} {
      dict set shapes $pin box [list $layer $x1 $y1 $x2 $y2]
    } elseif {$in_pins && [regexp {\+ PLACED \( (-?\d+) (-?\d+) \) (\S+)} $line -> x y orient]} {
      if {$orient ne "N"} {
        close $channel
        error "$path: pin $pin is placed $orient, and only N is read"
      }
      lassign [dict get $shapes $pin box] layer x1 y1 x2 y2
      dict set shapes $pin [list $layer {*}[lmap value [list [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] \
        [expr {$y + $y2}]] {expr {$value / $units}}]]
    }
  }
  close $channel
  return $shapes
}

# No pin on the keep-out's edges. Once a release is placed at the top level, every pin stays where that release has
# it, and the interface regions above only check that it still lies in its stretch.
if {$frozen_pins_def eq ""} {
  place_pins -hor_layers $horizontal_pin_layers -ver_layers $vertical_pin_layers -corner_avoidance $corner_avoidance \
    -exclude [format "left:%.3f-%.3f" $keepout_bottom $keepout_top] \
    -exclude [format "top:%.3f-%.3f" $keepout_left $keepout_right]
} else {
  set shapes [frozen_pin_shapes $frozen_pins_def]
  set dbu [$block getDbUnitsPerMicron]
  foreach port $ports {
    if {![dict exists $shapes $port]} {
      error "$frozen_pins_def has no pin $port"
    }
    lassign [dict get $shapes $port] layer_name x1 y1 x2 y2
    set bterm [$block findBTerm $port]
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $layer_name] {*}[lmap value [list $x1 $y1 $x2 $y2] \
      {expr {round($value * $dbu)}}]
    $bpin setPlacementStatus PLACED
  }
  puts "pins: [llength $ports] ports placed as in $frozen_pins_def"
}

write_db $::env(LAYOUT_DIR)/5_pins.odb
write_def $::env(LAYOUT_DIR)/5_pins.def
