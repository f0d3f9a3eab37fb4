# Pre-route wire values against the routed block's OpenRCX SPEF; exit 1 on a missed bar, 2 if the check cannot run

# Bars on the wire delay of nets longer than 20 um
set least_length 20.0
set mean_error_limit 0.05
set net_error_limit 0.15
set share_within_limit 0.90

# Table of set_layer_rc and set_wire_rc commands, read in an interpreter of its own so that nothing reaches the tool
proc read_table {path} {
  set reader [interp create]
  $reader eval {
    array set resistance {}
    array set capacitance {}
    array set wire_capacitance {}
    proc options {command allowed arguments} {
      set flags {-signal -clock}
      set option {}
      for {set index 0} {$index < [llength $arguments]} {incr index} {
        set key [lindex $arguments $index]
        if {$key in $flags && $key in $allowed} {
          dict set option $key 1
        } elseif {$key in $allowed} {
          incr index
          dict set option $key [lindex $arguments $index]
        } else {
          error "$command: option $key is not read by the correlation"
        }
      }
      return $option
    }
    proc set_layer_rc {args} {
      global resistance capacitance
      set option [options set_layer_rc {-layer -via -resistance -capacitance} $args]
      if {[dict exists $option -layer]} {
        set name [dict get $option -layer]
      } elseif {[dict exists $option -via]} {
        set name [dict get $option -via]
      } else {
        error "set_layer_rc: neither -layer nor -via"
      }
      if {[dict exists $option -resistance]} {
        set resistance($name) [expr {double([dict get $option -resistance])}]
      }
      if {[dict exists $option -capacitance]} {
        set capacitance($name) [expr {double([dict get $option -capacitance])}]
      }
    }
    # Only the clock capacitance of the single values is judged, on the clock nets
    proc set_wire_rc {args} {
      global capacitance wire_capacitance
      set option [options set_wire_rc {-signal -clock -layer -resistance -capacitance} $args]
      set kinds {}
      foreach kind {signal clock} {
        if {[dict exists $option -$kind]} {
          lappend kinds $kind
        }
      }
      if {$kinds eq ""} {
        set kinds {signal clock}
      }
      if {[dict exists $option -layer]} {
        set layer [dict get $option -layer]
        if {![info exists capacitance($layer)]} {
          error "set_wire_rc: no capacitance set for $layer before it is named"
        }
        set value $capacitance($layer)
      } elseif {[dict exists $option -capacitance]} {
        set value [expr {double([dict get $option -capacitance])}]
      } else {
        return
      }
      foreach kind $kinds {
        set wire_capacitance($kind) $value
      }
    }
  }
  $reader eval [list source $path]
  set table [$reader eval {
    list resistance [array get resistance] capacitance [array get capacitance] wire [array get wire_capacitance]
  }]
  interp delete $reader
  return $table
}

# Kilohm per um and fF per um of every wire layer, kilohm of every cut and fF per um of clock wires; a missing
# value stops the check
proc table_values {name table} {
  global wire_layers via_layers
  set resistance [dict get $table resistance]
  set capacitance [dict get $table capacitance]
  set values {}
  foreach layer $wire_layers {
    if {![dict exists $resistance $layer] || ![dict exists $capacitance $layer]} {
      error "table $name gives no resistance or capacitance for $layer"
    }
    dict set values r,$layer [dict get $resistance $layer]
    dict set values c,$layer [dict get $capacitance $layer]
  }
  foreach layer $via_layers {
    if {![dict exists $resistance $layer]} {
      error "table $name gives no resistance for $layer"
    }
    dict set values r,$layer [dict get $resistance $layer]
  }
  if {![dict exists $table wire clock]} {
    error "table $name gives no capacitance for clock wires"
  }
  dict set values c,clock [dict get $table wire clock]
  return $values
}

# Values for the clock nets: the layers' resistance and the clock capacitance on every layer, because the router
# keeps other wires off clock nets and so takes most of their coupling away, whatever the layer
proc clock_values {values} {
  global wire_layers
  foreach layer $wire_layers {
    dict set values c,$layer [dict get $values c,clock]
  }
  return $values
}

# Values for one net under crowding: each layer's capacitance times the blend of its lone and crowded factors
# by the share of crowded wire that the estimate gives the net on that layer
proc crowded_values {values factors shares} {
  global wire_layers
  foreach layer $wire_layers {
    lassign [dict get $factors $layer] lone crowded
    set share [dict get $shares $layer]
    dict set values c,$layer [expr {[dict get $values c,$layer] * ($lone * (1.0 - $share) + $crowded * $share)}]
  }
  return $values
}

# Delay terms of a net for the crowding factors, from those of delay_terms: per layer a lone and a crowded term,
# or with one pair for all layers, the sums of these
proc crowding_terms {net_terms values shares pairs} {
  global wire_layers
  set result {}
  foreach sink_terms $net_terms {
    set row [list [lindex $sink_terms 0]]
    set lone_sum 0.0
    set crowded_sum 0.0
    foreach layer $wire_layers term [lrange $sink_terms 1 end] {
      set share [dict get $shares $layer]
      set lone [expr {$term * [dict get $values c,$layer] * (1.0 - $share)}]
      set crowded [expr {$term * [dict get $values c,$layer] * $share}]
      if {$pairs eq "layers"} {
        lappend row $lone $crowded
      } else {
        set lone_sum [expr {$lone_sum + $lone}]
        set crowded_sum [expr {$crowded_sum + $crowded}]
      }
    }
    if {$pairs ne "layers"} {
      lappend row $lone_sum $crowded_sum
    }
    lappend result $row
  }
  return $result
}

# Liberty capacitance of a cell pin in fF
proc pin_capacitance {iterm} {
  global pin_capacitance_of
  set master [[[$iterm getInst] getMaster] getName]
  set pin [[$iterm getMTerm] getName]
  if {![info exists pin_capacitance_of($master/$pin)]} {
    set pattern [string map {\[ \\\[ \] \\\]} */$master/$pin]
    set ports [get_lib_pins -quiet $pattern]
    if {[llength $ports] == 0} {
      error "no Liberty pin for $master/$pin"
    }
    set pin_capacitance_of($master/$pin) [get_property [lindex $ports 0] capacitance]
  }
  return $pin_capacitance_of($master/$pin)
}

# Names without escapes. The SPEF escapes more characters than the database does (. and $ as well as the
# brackets), so both sides are compared in this form.
proc plain_name {name} {
  return [string map {\\ {}} $name]
}

# Driver and sinks of a net as pin keys, with pin capacitances, the pin shapes on routing layers and the keys by
# plain pin name (inst:pin, or the port)
proc net_pins {net} {
  set driver {}
  set sinks {}
  set capacitance {}
  set shapes {}
  set names {}
  foreach iterm [$net getITerms] {
    set key i[$iterm getId]
    switch [$iterm getIoType] {
      OUTPUT { lappend driver $key }
      INPUT { lappend sinks $key }
      default { return {} }
    }
    dict set capacitance $key [pin_capacitance $iterm]
    dict set names [plain_name [[$iterm getInst] getName]:[[$iterm getMTerm] getName]] $key
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      if {[$layer getType] eq "ROUTING"} {
        lappend shapes $key [$layer getRoutingLevel] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
      }
    }
  }
  foreach bterm [$net getBTerms] {
    set key b[$bterm getId]
    switch [$bterm getIoType] {
      INPUT { lappend driver $key }
      OUTPUT { lappend sinks $key }
      default { return {} }
    }
    dict set capacitance $key 0.0
    dict set names [plain_name [$bterm getName]] $key
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        lappend shapes $key [$layer getRoutingLevel] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
  if {[llength $driver] != 1 || [llength $sinks] == 0} {
    return {}
  }
  return [list driver [lindex $driver 0] sinks $sinks capacitance $capacitance shapes $shapes names $names]
}

# Breadth-first order from the driver over an adjacency of {neighbour kind value}; a loop keeps its first branch
proc tree_order {adjacency root} {
  set order [list $root]
  set parent [dict create $root {}]
  for {set index 0} {$index < [llength $order]} {incr index} {
    set node [lindex $order $index]
    foreach edge [dict get $adjacency $node] {
      lassign $edge neighbour kind value
      if {![dict exists $parent $neighbour]} {
        dict set parent $neighbour [list $node $kind $value]
        lappend order $neighbour
      }
    }
  }
  return [list $order $parent]
}

# Elmore delay in ps of every node, from resistance per edge in kilohm and capacitance per node in fF
proc node_delays {order parent resistance capacitance} {
  set downstream $capacitance
  for {set index [expr {[llength $order] - 1}]} {$index > 0} {incr index -1} {
    set node [lindex $order $index]
    set up [lindex [dict get $parent $node] 0]
    dict set downstream $up [expr {[dict get $downstream $up] + [dict get $downstream $node]}]
  }
  set delay [dict create [lindex $order 0] 0.0]
  foreach node [lrange $order 1 end] {
    set up [lindex [dict get $parent $node] 0]
    dict set delay $node [expr {[dict get $delay $up] + [dict get $resistance $node] * [dict get $downstream $node]}]
  }
  return $delay
}

# Elmore delay at the worst sink, and the number of sinks reached
proc elmore {order parent resistance capacitance sinks} {
  set delay [node_delays $order $parent $resistance $capacitance]
  set worst 0.0
  set reached 0
  foreach sink $sinks {
    if {[dict exists $delay $sink]} {
      incr reached
      set worst [expr {max($worst, [dict get $delay $sink])}]
    }
  }
  return [list $worst $reached]
}

# Routed wire as a graph: centre lines split at every joint, vias, and pin shapes joined to the nodes they hold
set path_iterator [odb::dbWirePathItr]
set wire_path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]

proc routed_graph {net pins} {
  global path_iterator wire_path path_shape dbu layer_name via_name
  set segments {}
  set vias {}
  $path_iterator begin [$net getWire]
  while {[$path_iterator getNextPath $wire_path]} {
    set point [odb::dbWirePath_point_get $wire_path]
    set x [$point getX]
    set y [$point getY]
    set level [[odb::dbWirePath_layer_get $wire_path] getRoutingLevel]
    while {[$path_iterator getNextShape $path_shape]} {
      set point [odb::dbWirePathShape_point_get $path_shape]
      set next_x [$point getX]
      set next_y [$point getY]
      set next_level [[odb::dbWirePathShape_layer_get $path_shape] getRoutingLevel]
      if {[[odb::dbWirePathShape_shape_get $path_shape] isVia]} {
        if {abs($next_level - $level) != 1} {
          error "[$net getName]: via from level $level to $next_level"
        }
        lappend vias [expr {min($level, $next_level)}] $next_x $next_y
        set level $next_level
      } elseif {$next_x != $x || $next_y != $y} {
        if {$next_x != $x && $next_y != $y} {
          error "[$net getName]: diagonal wire at $x $y"
        }
        lappend segments $level $x $y $next_x $next_y
      }
      set x $next_x
      set y $next_y
    }
  }

  # Nodes by track, for splitting
  set column {}
  set row {}
  foreach {level x1 y1 x2 y2} $segments {
    dict lappend column $level,$x1 $y1
    dict lappend column $level,$x2 $y2
    dict lappend row $level,$y1 $x1
    dict lappend row $level,$y2 $x2
  }
  foreach {level x y} $vias {
    foreach at [list $level [expr {$level + 1}]] {
      dict lappend column $at,$x $y
      dict lappend row $at,$y $x
    }
  }

  set edges {}
  foreach {level x1 y1 x2 y2} $segments {
    if {$x1 == $x2} {
      set low [expr {min($y1, $y2)}]
      set high [expr {max($y1, $y2)}]
      set stops {}
      foreach y [dict get $column $level,$x1] {
        if {$y >= $low && $y <= $high} {
          lappend stops $y
        }
      }
      set stops [lsort -integer -unique $stops]
      foreach a [lrange $stops 0 end-1] b [lrange $stops 1 end] {
        dict set edges "$level,$x1,$a $level,$x1,$b" [list $layer_name($level) [expr {double($b - $a) / $dbu}]]
      }
    } else {
      set low [expr {min($x1, $x2)}]
      set high [expr {max($x1, $x2)}]
      set stops {}
      foreach x [dict get $row $level,$y1] {
        if {$x >= $low && $x <= $high} {
          lappend stops $x
        }
      }
      set stops [lsort -integer -unique $stops]
      foreach a [lrange $stops 0 end-1] b [lrange $stops 1 end] {
        dict set edges "$level,$a,$y1 $level,$b,$y1" [list $layer_name($level) [expr {double($b - $a) / $dbu}]]
      }
    }
  }
  foreach {level x y} $vias {
    dict set edges "$level,$x,$y [expr {$level + 1}],$x,$y" [list $via_name($level) 1]
  }

  # Pins take every node of the wire that lies on one of their shapes
  set nodes_on {}
  foreach key [dict keys $edges] {
    foreach node $key {
      dict set nodes_on [lindex [split $node ,] 0] $node 1
    }
  }
  foreach {pin level x_low y_low x_high y_high} [dict get $pins shapes] {
    if {![dict exists $nodes_on $level]} {
      continue
    }
    foreach node [dict keys [dict get $nodes_on $level]] {
      lassign [split $node ,] - x y
      if {$x >= $x_low && $x <= $x_high && $y >= $y_low && $y <= $y_high} {
        dict set edges "$pin $node" {pin 0}
      }
    }
  }
  return $edges
}

# Lengths per layer in um and via counts of a graph
proc graph_amounts {edges} {
  set amount {}
  dict for {key edge} $edges {
    lassign $edge kind value
    if {$kind eq "pin"} {
      continue
    }
    if {[dict exists $amount $kind]} {
      set value [expr {[dict get $amount $kind] + $value}]
    }
    dict set amount $kind $value
  }
  return $amount
}

proc adjacency_of {edges} {
  set adjacency {}
  dict for {key edge} $edges {
    lassign $key a b
    lassign $edge kind value
    dict lappend adjacency $a [list $b $kind $value]
    dict lappend adjacency $b [list $a $kind $value]
  }
  return $adjacency
}

# Estimated delay of a routed tree with a table
proc table_delay {order parent pin_capacitance sinks values} {
  set resistance {}
  set capacitance {}
  foreach node $order {
    if {[dict exists $pin_capacitance $node]} {
      dict set capacitance $node [dict get $pin_capacitance $node]
    } else {
      dict set capacitance $node 0.0
    }
  }
  foreach node [lrange $order 1 end] {
    lassign [dict get $parent $node] up kind value
    if {$kind eq "pin"} {
      dict set resistance $node 0.0
    } elseif {[dict exists $values c,$kind]} {
      dict set resistance $node [expr {[dict get $values r,$kind] * $value}]
      set half [expr {0.5 * [dict get $values c,$kind] * $value}]
      dict set capacitance $node [expr {[dict get $capacitance $node] + $half}]
      dict set capacitance $up [expr {[dict get $capacitance $up] + $half}]
    } elseif {[dict exists $values r,$kind]} {
      dict set resistance $node [dict get $values r,$kind]
    } else {
      error "no value for $kind"
    }
  }
  return [elmore $order $parent $resistance $capacitance $sinks]
}

# Delay at each sink, as {pins layer...}: the delay of the pin capacitance alone, then that of 1 fF/um on each
# wire layer. The delay of any wire capacitance is linear in these, which the fit uses.
proc delay_terms {order parent pin_capacitance sinks values} {
  global wire_layers
  set resistance {}
  set zero {}
  foreach node $order {
    dict set zero $node 0.0
  }
  set pins $zero
  dict for {node value} $pin_capacitance {
    if {[dict exists $pins $node]} {
      dict set pins $node $value
    }
  }
  foreach layer $wire_layers {
    set unit($layer) $zero
  }
  foreach node [lrange $order 1 end] {
    lassign [dict get $parent $node] up kind value
    if {$kind eq "pin"} {
      dict set resistance $node 0.0
    } elseif {[info exists unit($kind)]} {
      dict set resistance $node [expr {[dict get $values r,$kind] * $value}]
      set half [expr {0.5 * $value}]
      dict set unit($kind) $node [expr {[dict get $unit($kind) $node] + $half}]
      dict set unit($kind) $up [expr {[dict get $unit($kind) $up] + $half}]
    } else {
      dict set resistance $node [dict get $values r,$kind]
    }
  }
  set delays [list [node_delays $order $parent $resistance $pins]]
  foreach layer $wire_layers {
    lappend delays [node_delays $order $parent $resistance $unit($layer)]
  }
  return [lmap sink $sinks {lmap delay $delays {dict get $delay $sink}}]
}

# Key of a node of the net being read: its pin, or its own node number. Empty for a node of another net.
proc spef_node {node conn prefix} {
  if {[dict exists $conn $node]} {
    return [dict get $conn $node]
  }
  set length [string length $prefix]
  if {[string equal -length $length $node $prefix]} {
    return n[string range $node $length end]
  }
  return {}
}

# Networks of the wanted nets from an OpenRCX SPEF file, read once line by line. Wanted maps the plain name of a
# net to its pin keys by plain name and to whether the network is kept or only its totals. Resistors are in
# kilohm, node capacitance (to ground and coupled) in fF. Any line that does not read as expected stops the check.
proc read_spef {path wanted} {
  set unit_factors {C_UNIT,FF 1.0 C_UNIT,PF 1000.0 R_UNIT,OHM 0.001 R_UNIT,KOHM 1.0}
  set scale {}
  set program {}
  set name_of {}
  set section header
  set number 0
  set networks {}
  set spef [open $path]
  fconfigure $spef -buffersize 1000000 -encoding iso8859-1
  set status [catch {
    while {[gets $spef line] >= 0} {
      incr number
      if {$section eq "skip"} {
        if {[string match {\*END*} $line]} {
          set section between
        }
        continue
      }
      if {[string is space $line] || [string match //* $line]} {
        continue
      }

      # Pins of the net
      if {$section eq "conn" && [regexp {^\*([IP])\s} $line]} {
        lassign $line kind pin
        if {[regexp {^\*(\d+)(.*)$} $pin -> index rest]} {
          if {![dict exists $name_of $index]} {
            error "*$index is not in the name map"
          }
          set plain [dict get $name_of $index][plain_name $rest]
        } else {
          set plain [plain_name $pin]
        }
        if {![dict exists $pin_names $plain]} {
          error "$plain is not a pin of $net_name in the database"
        }
        dict set conn $pin [dict get $pin_names $plain]
        continue
      }

      # Capacitors and resistors
      if {$section in {cap res} && [string index $line 0] ne "*"} {
        set count [llength $line]
        set value [lindex $line end]
        if {![string is double -strict $value]} {
          error "$value is not a number"
        }
        if {$section eq "cap" && $count == 3} {
          set key [spef_node [lindex $line 1] $conn $prefix]
          if {$key eq ""} {
            error "capacitance to ground on [lindex $line 1], which is not a node of $net_name"
          }
          set farads [expr {$value * $c_scale}]
          set ground [expr {$ground + $farads}]
        } elseif {$section eq "cap" && $count == 4} {
          set key [spef_node [lindex $line 1] $conn $prefix]
          set other [spef_node [lindex $line 2] $conn $prefix]
          if {($key eq "") == ($other eq "")} {
            error "coupling capacitor with [expr {$key eq "" ? "neither" : "both"}] nodes on $net_name"
          }
          if {$key eq ""} {
            set key $other
          }
          set farads [expr {$value * $c_scale}]
          set coupled [expr {$coupled + $farads}]
        } elseif {$section eq "res" && $count == 4} {
          set from [spef_node [lindex $line 1] $conn $prefix]
          set to [spef_node [lindex $line 2] $conn $prefix]
          if {$from eq "" || $to eq ""} {
            error "resistor to a node that is not on $net_name"
          }
          set ohms [expr {$value * $r_scale}]
          set resistance [expr {$resistance + $ohms}]
          if {$keep} {
            if {[dict exists $edges "$to $from"]} {
              set pair "$to $from"
            } else {
              set pair "$from $to"
            }
            if {[dict exists $edges $pair]} {
              set parallel [lindex [dict get $edges $pair] 1]
              set ohms [expr {$parallel * $ohms / ($parallel + $ohms)}]
            }
            dict set edges $pair [list rc $ohms]
          }
          continue
        } else {
          error "a [string toupper $section] line of $count fields"
        }
        if {$keep} {
          dict set capacitance $key [expr {([dict exists $capacitance $key] ? [dict get $capacitance $key] : 0.0) \
            + $farads}]
        }
        continue
      }

      # Name map, port and supply lists
      if {$section eq "name_map" && [string index $line 0] eq "*" && [string is digit [string index $line 1]]} {
        set line [string trim $line]
        set at [string first " " $line]
        set index [string range $line 1 $at-1]
        set name [string trim [string range $line $at end]]
        if {$at < 0 || ![string is digit $index] || $name eq "" || [string first " " $name] >= 0} {
          error "cannot read \"$line\" as a name"
        }
        dict set name_of $index [plain_name $name]
        continue
      }
      if {$section in {ports power_nets ground_nets} && [string index $line 0] ne "*"} {
        continue
      }

      if {![regexp {^\*([A-Z_]+)} $line -> keyword]} {
        error "cannot read \"$line\" in the [string map {_ " "} $section] section"
      }
      switch -- $keyword {
        SPEF - DESIGN - DATE - VENDOR - VERSION - DESIGN_FLOW - DIVIDER - BUS_DELIMITER - T_UNIT - L_UNIT {
          if {$section ne "header"} {
            error "*$keyword after the header"
          }
        }
        PROGRAM {
          if {[lindex $line 1] ne "OpenROAD"} {
            error "written by [lindex $line 1], not by OpenRCX"
          }
          set program [lindex $line 1]
        }
        DELIMITER {
          if {[lindex $line 1] ne ":"} {
            error "pin delimiter [lindex $line 1], where : is read"
          }
        }
        C_UNIT - R_UNIT {
          lassign $line - amount unit
          set unit [string toupper $unit]
          if {![dict exists $unit_factors $keyword,$unit] || ![string is double -strict $amount] || $amount <= 0} {
            error "*$keyword [lrange $line 1 end] is not a unit that is read"
          }
          dict set scale $keyword [expr {$amount * [dict get $unit_factors $keyword,$unit]}]
        }
        NAME_MAP - PORTS - POWER_NETS - GROUND_NETS {
          if {$section ni {header name_map ports power_nets ground_nets}} {
            error "*$keyword after the first net"
          }
          set section [string tolower $keyword]
        }
        D_NET {
          if {$section ni {header name_map ports power_nets ground_nets between}} {
            error "*D_NET inside another net"
          }
          if {![dict exists $scale C_UNIT] || ![dict exists $scale R_UNIT] || $program eq ""} {
            error "*PROGRAM, *C_UNIT or *R_UNIT missing before the first net"
          }
          set c_scale [dict get $scale C_UNIT]
          set r_scale [dict get $scale R_UNIT]
          if {[llength $line] != 3} {
            error "*D_NET line of [llength $line] fields"
          }
          lassign $line - token stated
          if {[regexp {^\*(\d+)$} $token -> index]} {
            if {![dict exists $name_of $index]} {
              error "*$index is not in the name map"
            }
            set net_name [dict get $name_of $index]
          } else {
            set net_name [plain_name $token]
          }
          if {[dict exists $networks $net_name]} {
            error "$net_name a second time"
          }
          if {![dict exists $wanted $net_name]} {
            set section skip
            continue
          }
          if {![string is double -strict $stated]} {
            error "total capacitance $stated is not a number"
          }
          lassign [dict get $wanted $net_name] pin_names keep
          set prefix $token:
          set conn {}
          set edges {}
          set capacitance {}
          set ground 0.0
          set coupled 0.0
          set resistance 0.0
          set section net
        }
        CONN - CAP - RES {
          set order [dict get {CONN {net} CAP {conn} RES {cap}} $keyword]
          if {$section ni $order} {
            error "*$keyword out of order"
          }
          set section [string tolower $keyword]
          if {$keyword eq "CAP" && [llength [lsort -unique [dict values $conn]]] != [dict size $pin_names]} {
            error "*CONN of $net_name lists [dict size $conn] of its [dict size $pin_names] pins"
          }
        }
        END {
          if {$section ni {cap res}} {
            error "*END of $net_name before its capacitors"
          }
          set total [expr {$ground + $coupled}]
          set stated [expr {$stated * $c_scale}]
          if {abs($total - $stated) > 1e-3 * $stated + 1e-6} {
            error "$net_name: capacitors add up to [format %.6g $total] fF, the net states [format %.6g $stated] fF"
          }
          set network [dict create resistance $resistance total $total coupled $coupled]
          if {$keep} {
            dict set network edges $edges
            dict set network capacitance $capacitance
          }
          dict set networks $net_name $network
          set section between
        }
        default {
          error "*$keyword is not read by the check"
        }
      }
    }
    if {$section ni {between skip}} {
      error "the file ends inside the [string map {_ " "} $section] section"
    }
  } message]
  close $spef
  if {$status} {
    error "[file tail $path], line $number: $message"
  }
  return $networks
}

# Extracted network of a net with the Liberty capacitance of its pins added, as the check times it
proc extracted_network {network pins} {
  set capacitance [dict get $network capacitance]
  dict for {key value} [dict get $pins capacitance] {
    dict set capacitance $key [expr {([dict exists $capacitance $key] ? [dict get $capacitance $key] : 0.0) + $value}]
  }
  dict set network capacitance $capacitance
  return $network
}

proc extracted_delay {network pins} {
  set adjacency [adjacency_of [dict get $network edges]]
  set root [dict get $pins driver]
  if {![dict exists $adjacency $root]} {
    return {0.0 0}
  }
  lassign [tree_order $adjacency $root] order parent
  set resistance {}
  set capacitance {}
  foreach node $order {
    set value 0.0
    if {[dict exists $network capacitance $node]} {
      set value [dict get $network capacitance $node]
    }
    dict set capacitance $node $value
  }
  foreach node [lrange $order 1 end] {
    dict set resistance $node [lindex [dict get $parent $node] 2]
  }
  return [elmore $order $parent $resistance $capacitance [dict get $pins sinks]]
}

# Least squares by the normal equations, solved by elimination with partial pivoting
proc least_squares {rows targets} {
  set size [llength [lindex $rows 0]]
  set normal [lrepeat $size [lrepeat [expr {$size + 1}] 0.0]]
  foreach row $rows target $targets {
    for {set i 0} {$i < $size} {incr i} {
      set xi [lindex $row $i]
      if {$xi == 0} {
        continue
      }
      for {set j 0} {$j < $size} {incr j} {
        lset normal $i $j [expr {[lindex $normal $i $j] + $xi * [lindex $row $j]}]
      }
      lset normal $i $size [expr {[lindex $normal $i $size] + $xi * $target}]
    }
  }
  for {set column 0} {$column < $size} {incr column} {
    set pivot $column
    for {set i $column} {$i < $size} {incr i} {
      if {abs([lindex $normal $i $column]) > abs([lindex $normal $pivot $column])} {
        set pivot $i
      }
    }
    if {abs([lindex $normal $pivot $column]) < 1e-12} {
      error "least squares: column $column has no data"
    }
    set swap [lindex $normal $pivot]
    lset normal $pivot [lindex $normal $column]
    lset normal $column $swap
    set lead [lindex $normal $column $column]
    lset normal $column [lmap value [lindex $normal $column] {expr {$value / $lead}}]
    for {set i 0} {$i < $size} {incr i} {
      set factor [lindex $normal $i $column]
      if {$i == $column || $factor == 0} {
        continue
      }
      lset normal $i [lmap value [lindex $normal $i] pivot_value [lindex $normal $column] {
        expr {$value - $factor * $pivot_value}
      }]
    }
  }
  return [lmap row $normal {lindex $row $size}]
}

# Values with the least sum of relative delay errors (layer capacitances or crowding factors), by reweighted
# least squares from a start. Each pass takes the sink that is worst with the values of the pass before, as the
# check does.
proc median_fit {terms extracted start} {
  set values $start
  for {set pass 1} {$pass <= 200} {incr pass} {
    set rows {}
    set targets {}
    foreach net_terms $terms delay $extracted {
      set worst -1.0
      foreach sink_terms $net_terms {
        set estimate [lindex $sink_terms 0]
        foreach term [lrange $sink_terms 1 end] value $values {
          set estimate [expr {$estimate + $term * $value}]
        }
        if {$estimate > $worst} {
          set worst $estimate
          set chosen $sink_terms
        }
      }

      # Weight 1/|error| turns squares into absolute errors; the floor keeps a net fitted exactly finite
      set weight [expr {1.0 / sqrt(max(abs($worst / $delay - 1.0), 1e-3)) / $delay}]
      lappend rows [lmap term [lrange $chosen 1 end] {expr {$term * $weight}}]
      lappend targets [expr {($delay - [lindex $chosen 0]) * $weight}]
    }
    set fitted [least_squares $rows $targets]
    set change [tcl::mathfunc::max {*}[lmap new $fitted old $values {expr {abs($new / $old - 1.0)}}]]
    set values $fitted
    if {$change < 1e-6} {
      return [list $values $pass]
    }
  }
  error "the delay fit still moves by [format %.2g $change] after 200 passes"
}

proc share_of {count total} {
  return [expr {$total > 0 ? double($count) / $total : 0.0}]
}

# Mean error and share within the net limit of a list of relative errors
proc error_figures {errors} {
  global net_error_limit
  set sum 0.0
  set absolute 0.0
  set within 0
  foreach error $errors {
    set sum [expr {$sum + $error}]
    set absolute [expr {$absolute + abs($error)}]
    if {abs($error) <= $net_error_limit} {
      incr within
    }
  }
  set count [llength $errors]
  return [list count $count mean [share_of $sum $count] absolute [share_of $absolute $count] \
    within [share_of $within $count]]
}

proc percent {value} {
  return [format %+.2f%% [expr {100.0 * $value}]]
}

# A file as the header of a fitted file names it
proc file_note {path} {
  return "[file tail $path], SHA-256 [string range [lindex [exec sha256sum $path] 0] 0 15]"
}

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

# Main
set status [catch {
  if {![info exists ::env(RC_SPEF)] || ![file isfile $::env(RC_SPEF)]} {
    error "RC_SPEF must name the OpenRCX SPEF of the routed database"
  }
  set spef_path $::env(RC_SPEF)
  source $::env(SETUP_DIR)/layers.tcl
  source $::env(SETUP_DIR)/libraries.tcl
  foreach liberty [concat $liberty_slow $macro_liberty] {
    read_liberty $liberty
  }
  read_db $::env(RC_DATABASE)
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set dbu [$block getDbUnitsPerMicron]

  # Wire layers and the cut layer above each
  set bottom_level [[$tech findLayer $signal_bottom_layer] getRoutingLevel]
  set top_level [[$tech findLayer $signal_top_layer] getRoutingLevel]
  set wire_layers {}
  set via_layers {}
  for {set level 1} {$level <= $top_level} {incr level} {
    set layer [$tech findRoutingLayer $level]
    set layer_name($level) [$layer getName]
    set via_name($level) [[$layer getUpperLayer] getName]
    if {$level >= $bottom_level} {
      lappend wire_layers $layer_name($level)
    }
    if {$level < $top_level} {
      lappend via_layers $via_name($level)
    }
  }

  set tables {}
  set fitting [info exists ::env(RC_FIT)]
  set checked_path [expr {$fitting ? $::env(RC_FIT) : $::env(RC_TABLE)}]
  set checked_name [file rootname [file tail $checked_path]]
  if {!$fitting} {
    lappend tables $checked_name [table_values $checked_name [read_table $checked_path]]
  }
  foreach path [split [expr {[info exists ::env(RC_COMPARE)] ? $::env(RC_COMPARE) : ""}]] {
    if {$path ne ""} {
      set name [file rootname [file tail $path]]
      lappend tables $name [table_values $name [read_table $path]]
    }
  }

  # Crowding of every net in the global-route estimate, with the procs that the make include names
  set crowding_fit [expr {[info exists ::env(RC_CROWDING_FIT)] ? $::env(RC_CROWDING_FIT) : ""}]
  set crowding_path [expr {[info exists ::env(RC_CROWDING)] ? $::env(RC_CROWDING) : ""}]
  set crowding [expr {$crowding_fit ne "" || $crowding_path ne ""}]
  if {$crowding} {
    if {$fitting} {
      error "the layer table and the crowding factors are fitted one at a time"
    }
    source $::env(RC_CROWDING_PROCS)
    if {$crowding_fit eq ""} {
      set checked_factors [read_crowding $crowding_path]
    }
    set routing_layers {}
    foreach layer [$tech getLayers] {
      if {[$layer getType] eq "ROUTING"} {
        lappend routing_layers [$layer getName]
      }
    }
    set default_totals [default_crowding $routing_layers]
    set estimated [estimated_crowding $routing_layers $wire_layers]
  }

  # Routed nets with one driver and a sink, and the plain names that the SPEF is read for
  set skipped {}
  set routed 0
  set routed_nets {}
  set wanted {}
  foreach net [$block getNets] {
    set type [string tolower [$net getSigType]]
    if {$type ni {signal clock} || [$net getWire] eq "NULL"} {
      continue
    }
    incr routed
    set pins [net_pins $net]
    if {$pins eq ""} {
      dict incr skipped "not one driver and a sink"
      continue
    }
    set edges [routed_graph $net $pins]
    set amount [graph_amounts $edges]
    set length 0.0
    foreach layer $wire_layers {
      if {[dict exists $amount $layer]} {
        set length [expr {$length + [dict get $amount $layer]}]
      }
    }
    set plain [plain_name [$net getName]]
    if {[dict exists $wanted $plain]} {
      error "two nets of the database read as $plain"
    }
    set long [expr {$length > $least_length}]
    dict set wanted $plain [list [dict get $pins names] $long]
    set record [dict create name [$net getName] plain $plain type $type length $length]
    if {$long} {
      lassign [tree_order [adjacency_of $edges] [dict get $pins driver]] order parent
      dict set record amount $amount
      dict set record order $order
      dict set record parent $parent
      dict set record pins [dict remove $pins shapes names]
    }
    lappend routed_nets $record
  }

  # Extracted networks from the SPEF; every routed net of the database must be in it
  set networks [read_spef $spef_path $wanted]
  set missing {}
  foreach plain [dict keys $wanted] {
    if {![dict exists $networks $plain]} {
      lappend missing $plain
    }
  }
  if {[llength $missing] > 0} {
    error "[file tail $spef_path] lacks [llength $missing] routed nets of the database, [lindex $missing 0] first"
  }
  unset wanted

  # Totals of every routed net, and both networks of the long ones
  set long_nets {}
  set totals {}
  foreach record $routed_nets {
    set type [dict get $record type]
    set network [dict get $networks [dict get $record plain]]
    dict lappend totals $type \
      [list [dict get $record length] [dict get $network resistance] [dict get $network total]]
    if {![dict exists $record order]} {
      continue
    }
    set pins [dict get $record pins]
    set network [extracted_network $network $pins]
    set sinks [dict get $pins sinks]
    set parent [dict get $record parent]
    lassign [extracted_delay $network $pins] extracted reached
    set routed_reach 0
    foreach sink $sinks {
      incr routed_reach [dict exists $parent $sink]
    }
    if {$reached < [llength $sinks] || $routed_reach < [llength $sinks]} {
      dict incr skipped "a sink apart from its driver"
      continue
    }
    if {$extracted <= 0} {
      dict incr skipped "no extracted delay"
      continue
    }
    lappend long_nets [dict create name [dict get $record name] type $type length [dict get $record length] \
      amount [dict get $record amount] resistance [dict get $network resistance] \
      capacitance [dict get $network total] coupled [dict get $network coupled] extracted $extracted \
      order [dict get $record order] parent $parent pin_capacitance [dict get $pins capacitance] sinks $sinks]
  }
  unset networks routed_nets
  puts "routed nets $routed, over [format %g $least_length] um and judged [llength $long_nets]"
  dict for {reason count} $skipped {
    puts "not judged: $count nets, $reason"
  }
  set apart 0
  if {[dict exists $skipped "a sink apart from its driver"]} {
    set apart [dict get $skipped "a sink apart from its driver"]
  }
  if {[share_of $apart [llength $long_nets]] > 0.01} {
    error "over 1% of the long nets have a sink that neither network joins to its driver"
  }

  # Share of crowded wire of every long net by layer. A layer that the routed net uses and its estimate does not
  # takes the net's share over all layers, and a net without an estimate the share over all nets.
  if {$crowding} {
    set lone_sum 0.0
    set crowded_sum 0.0
    set net_shares {}
    foreach record $long_nets {
      set name [dict get $record name]
      set lone 0.0
      set crowded 0.0
      if {[dict exists $estimated $name]} {
        dict for {layer kinds} [dict get $estimated $name] {
          foreach kind {lone crowded} {
            if {[dict exists $kinds $kind]} {
              set $kind [expr {[set $kind] + [dict get $kinds $kind]}]
            }
          }
        }
      }
      set lone_sum [expr {$lone_sum + $lone}]
      set crowded_sum [expr {$crowded_sum + $crowded}]
      dict set net_shares $name [list $lone $crowded]
    }
    set overall_share [expr {$crowded_sum / ($lone_sum + $crowded_sum)}]
    set unestimated 0
    set layer_fallbacks 0
    set default_rows {}
    set default_targets {}
    set updated {}
    foreach record $long_nets {
      set name [dict get $record name]
      lassign [dict get $net_shares $name] lone crowded
      if {$lone + $crowded > 0} {
        set net_share [expr {$crowded / ($lone + $crowded)}]
        if {[dict exists $default_totals $name]} {
          lappend default_rows [list $lone $crowded]
          lappend default_targets [dict get $default_totals $name]
        }
      } else {
        set net_share $overall_share
        incr unestimated
      }
      set shares {}
      foreach layer $wire_layers {
        set share $net_share
        if {[dict exists $estimated $name $layer]} {
          set kinds [dict get $estimated $name $layer]
          set lone [expr {[dict exists $kinds lone] ? [dict get $kinds lone] : 0.0}]
          set crowded [expr {[dict exists $kinds crowded] ? [dict get $kinds crowded] : 0.0}]
          set share [expr {$crowded / ($lone + $crowded)}]
        } elseif {[dict exists $record amount $layer]} {
          incr layer_fallbacks
        }
        dict set shares $layer $share
      }
      dict set record shares $shares
      dict set record share $net_share
      lappend updated $record
    }
    set long_nets $updated
    unset updated estimated
    lassign [least_squares $default_rows $default_targets] default_lone default_crowded
    puts "crowded wire in the estimate: [format %.1f%% [expr {100.0 * $overall_share}]] of the long nets' length,\
      $unestimated nets without an estimate, $layer_fallbacks routed layers of a net without one"
    puts "crowding that the router takes unless told: lone [format %.4f $default_lone],\
      crowded [format %.4f $default_crowded] (fitted to [llength $default_rows] nets)"
    set default_factors {}
    foreach layer $wire_layers {
      dict set default_factors $layer [list $default_lone $default_crowded]
    }
  }

  # Crowding fit: the layer table stays, and the lone and crowded factors are fitted to the wire delay of the
  # signal nets as rc-fit does the layer capacitances, from a least-squares fit of the extracted totals
  if {$crowding_fit ne ""} {
    set pairs [expr {[info exists ::env(RC_CROWDING_PAIRS)] ? $::env(RC_CROWDING_PAIRS) : "layers"}]
    if {$pairs ni {layers one}} {
      error "RC_CROWDING_PAIRS is layers or one, not $pairs"
    }
    set values [dict get $tables $checked_name]
    set total_rows {}
    set total_targets {}
    set terms {}
    set extracted_delays {}
    set signal_count 0
    foreach record $long_nets {
      if {[dict get $record type] ne "signal"} {
        continue
      }
      incr signal_count
      set shares [dict get $record shares]
      set amount [dict get $record amount]
      set row {}
      set lone_sum 0.0
      set crowded_sum 0.0
      foreach layer $wire_layers {
        set length [expr {[dict exists $amount $layer] ? [dict get $amount $layer] : 0.0}]
        set lone [expr {$length * [dict get $values c,$layer] * (1.0 - [dict get $shares $layer])}]
        set crowded [expr {$length * [dict get $values c,$layer] * [dict get $shares $layer]}]
        lappend row $lone $crowded
        set lone_sum [expr {$lone_sum + $lone}]
        set crowded_sum [expr {$crowded_sum + $crowded}]
      }
      lappend total_rows [expr {$pairs eq "layers" ? $row : [list $lone_sum $crowded_sum]}]
      lappend total_targets [dict get $record capacitance]
      set net_terms [delay_terms [dict get $record order] [dict get $record parent] \
        [dict get $record pin_capacitance] [dict get $record sinks] $values]
      lappend terms [crowding_terms $net_terms $values $shares $pairs]
      lappend extracted_delays [dict get $record extracted]
    }
    set total_fit [least_squares $total_rows $total_targets]
    lassign [median_fit $terms $extracted_delays $total_fit] factor_fit passes
    foreach value [concat $total_fit $factor_fit] {
      if {$value <= 0} {
        error "the crowding fit gives a factor of $value, not a positive one"
      }
    }
    set fitted_factors {}
    foreach layer $wire_layers index [lsearch -all $wire_layers *] {
      set at [expr {$pairs eq "layers" ? 2 * $index : 0}]
      dict set fitted_factors $layer [lrange $factor_fit $at [expr {$at + 1}]]
    }

    set residuals {}
    foreach row $total_rows target $total_targets {
      set estimate 0.0
      foreach x $row value $factor_fit {
        set estimate [expr {$estimate + $x * $value}]
      }
      lappend residuals [expr {$estimate / $target - 1.0}]
    }
    set figures [error_figures $residuals]
    puts "net totals of capacitance with the crowding fit: mean [percent [dict get $figures mean]],\
      mean of abs [format %.2f%% [expr {100.0 * [dict get $figures absolute]}]],\
      within 15% [format %.1f%% [expr {100.0 * [dict get $figures within]}]]"
    puts "crowding fit, $pairs, $passes passes: [join [lmap {layer pair} $fitted_factors {
      format "%s %.4f/%.4f" $layer {*}$pair}] {, }]"

    write_crowding $crowding_fit [list \
      "Generated by scripts/rc_correlate.tcl in run $::env(RC_RUN) from [file_note $::env(RC_DATABASE)];\
      do not edit" \
      "Lone and crowded factors on the capacitance of [file tail $checked_path], fitted to the wire delay of\
      $signal_count signal nets" \
      "over [format %g $least_length] um in OpenRCX ([file_note $spef_path]), with the share of crowded wire\
      that the" \
      "global-route estimate gives each net on each layer"] $fitted_factors
    puts "wrote $crowding_fit"
    set crowding_path $crowding_fit
  }

  # Tables that are judged under crowding: the checked one with its factors, and with the router's own
  if {$crowding} {
    if {$crowding_fit ne ""} {
      set checked_factors [read_crowding $crowding_path]
    }
    foreach layer $wire_layers {
      if {![dict exists $checked_factors $layer]} {
        error "[file tail $crowding_path] gives no crowding for $layer"
      }
    }
    set crowding_of [dict create $checked_name $checked_factors "$checked_name, unset" $default_factors]
    set tables [concat [list $checked_name [dict get $tables $checked_name] \
      "$checked_name, unset" [dict get $tables $checked_name] \
      "$checked_name, none" [dict get $tables $checked_name]] [dict remove $tables $checked_name]]
  } else {
    set crowding_of {}
  }

  # Fit. Resistance goes by layer and length alone, so least squares on the extracted totals of all long nets
  # gives it. Clock nets carry little coupling, so only signal nets set the capacitance. Their totals give a
  # start, and the fit then takes the least sum of relative errors of the wire delay, which weights each layer
  # by where it lies on the path and is not pulled by the nets that neighbours load far beyond any layer value.
  if {$fitting} {
    set resistance_rows {}
    set resistance_targets {}
    set capacitance_rows {}
    set capacitance_targets {}
    set signal_nets {}
    foreach record $long_nets {
      set amount [dict get $record amount]
      set lengths [lmap layer $wire_layers {expr {[dict exists $amount $layer] ? [dict get $amount $layer] : 0.0}}]
      set cuts [lmap layer $via_layers {expr {[dict exists $amount $layer] ? [dict get $amount $layer] : 0}}]
      lappend resistance_rows [concat $lengths $cuts]
      lappend resistance_targets [dict get $record resistance]
      if {[dict get $record type] eq "signal"} {
        lappend capacitance_rows $lengths
        lappend capacitance_targets [dict get $record capacitance]
        lappend signal_nets $record
      }
    }
    set resistance_fit [least_squares $resistance_rows $resistance_targets]
    set total_fit [least_squares $capacitance_rows $capacitance_targets]

    # Delay terms of the signal nets with the fitted resistance
    set fitted_values {}
    foreach layer [concat $wire_layers $via_layers] r $resistance_fit {
      dict set fitted_values r,$layer $r
    }
    set terms {}
    set extracted_delays {}
    foreach record $signal_nets {
      lappend terms [delay_terms [dict get $record order] [dict get $record parent] \
        [dict get $record pin_capacitance] [dict get $record sinks] $fitted_values]
      lappend extracted_delays [dict get $record extracted]
    }
    lassign [median_fit $terms $extracted_delays $total_fit] capacitance_fit passes
    foreach value [concat $resistance_fit $total_fit $capacitance_fit] {
      if {$value <= 0} {
        error "the fit gives a value of $value, not a positive one"
      }
    }

    # Residuals of the net totals, and of the wire delay of the signal nets
    foreach quantity {resistance capacitance} fit [list $resistance_fit $capacitance_fit] {
      set residuals {}
      foreach row [set ${quantity}_rows] target [set ${quantity}_targets] {
        set estimate 0.0
        foreach x $row value $fit {
          set estimate [expr {$estimate + $x * $value}]
        }
        lappend residuals [expr {$estimate / $target - 1.0}]
      }
      set figures [error_figures $residuals]
      puts "net totals of $quantity with the fit: mean [percent [dict get $figures mean]],\
        mean of abs [format %.2f%% [expr {100.0 * [dict get $figures absolute]}]],\
        within 15% [format %.1f%% [expr {100.0 * [dict get $figures within]}]]"
    }
    set residuals {}
    foreach net_terms $terms delay $extracted_delays {
      set worst 0.0
      foreach sink_terms $net_terms {
        set estimate [lindex $sink_terms 0]
        foreach term [lrange $sink_terms 1 end] value $capacitance_fit {
          set estimate [expr {$estimate + $term * $value}]
        }
        set worst [expr {max($worst, $estimate)}]
      }
      lappend residuals [expr {$worst / $delay - 1.0}]
    }
    set figures [error_figures $residuals]
    puts "wire delay of [llength $signal_nets] signal nets with the fit, $passes passes:\
      mean [percent [dict get $figures mean]],\
      mean of abs [format %.2f%% [expr {100.0 * [dict get $figures absolute]}]],\
      within 15% [format %.1f%% [expr {100.0 * [dict get $figures within]}]]"

    set table_file [open $checked_path w]
    puts $table_file "# Generated by scripts/rc_correlate.tcl in run $::env(RC_RUN)\
      from [file_note $::env(RC_DATABASE)]; do not edit"
    puts $table_file "# Fitted to OpenRCX ([file_note $spef_path]) on the nets over [format %g $least_length] um:\
      resistance to the totals of"
    puts $table_file "# [llength $long_nets] nets, capacitance to the wire delay of [llength $signal_nets] signal\
      nets; kilohm and fF per um, kilohm per cut"
    puts $table_file ""
    puts $table_file "# Signal layers"
    foreach layer $wire_layers r [lrange $resistance_fit 0 [llength $wire_layers]-1] c $capacitance_fit {
      puts $table_file [format "set_layer_rc -layer %s -resistance %.4e -capacitance %.4e" $layer $r $c]
    }
    puts $table_file ""
    puts $table_file "# Vias"
    foreach layer $via_layers r [lrange $resistance_fit [llength $wire_layers] end] {
      puts $table_file [format "set_layer_rc -via %s -resistance %.4e" $layer $r]
    }
    puts $table_file ""
    puts $table_file "# Placement estimates and the clock nets' capacitance: extracted totals over routed length,\
      vias included"
    foreach type {signal clock} {
      set length 0.0
      set resistance 0.0
      set capacitance 0.0
      foreach total [dict get $totals $type] {
        lassign $total net_length net_resistance net_capacitance
        set length [expr {$length + $net_length}]
        set resistance [expr {$resistance + $net_resistance}]
        set capacitance [expr {$capacitance + $net_capacitance}]
      }
      puts $table_file [format "set_wire_rc -%s -resistance %.4e -capacitance %.4e" $type \
        [expr {$resistance / $length}] [expr {$capacitance / $length}]]
    }
    close $table_file
    puts "wrote $checked_path"
    set tables [concat [list $checked_name [table_values $checked_name [read_table $checked_path]]] $tables]
  }

  # Wire delay of every long net with each table
  set nets_path [expr {[info exists ::env(RC_NETS)] ? $::env(RC_NETS) : ""}]
  if {$nets_path ne ""} {
    set nets_file [open $nets_path w]
    puts $nets_file [join [concat {net type length_um sinks resistance_kohm capacitance_ff coupled_ff extracted_ps} \
      [lmap name [dict keys $tables] {string cat [string map {", " _} $name] _ps}] $wire_layers $via_layers \
      crowded_share] \t]
  }
  set errors {}
  foreach record $long_nets {
    set line [list [dict get $record name] [dict get $record type] [format %.3f [dict get $record length]] \
      [llength [dict get $record sinks]] [format %.5f [dict get $record resistance]] \
      [format %.4f [dict get $record capacitance]] [format %.4f [dict get $record coupled]] \
      [format %.4f [dict get $record extracted]]]
    set type [dict get $record type]
    dict for {name values} $tables {
      if {$type eq "clock"} {
        set values [clock_values $values]
      } elseif {[dict exists $crowding_of $name]} {
        set values [crowded_values $values [dict get $crowding_of $name] [dict get $record shares]]
      }
      set estimate [lindex [table_delay [dict get $record order] [dict get $record parent] \
        [dict get $record pin_capacitance] [dict get $record sinks] $values] 0]
      set error [expr {$estimate / [dict get $record extracted] - 1.0}]
      dict lappend errors $name,all $error
      dict lappend errors $name,$type $error
      lappend line [format %.4f $estimate]
      if {$name eq $checked_name} {
        set checked_error $error
      }
    }

    # The checked table with the clock nets on the layer values as well, and on its crowding as the router
    # prices them
    set layers_error $checked_error
    if {$type eq "clock"} {
      set values [dict get $tables $checked_name]
      if {[dict exists $crowding_of $checked_name]} {
        set values [crowded_values $values [dict get $crowding_of $checked_name] [dict get $record shares]]
      }
      set estimate [lindex [table_delay [dict get $record order] [dict get $record parent] \
        [dict get $record pin_capacitance] [dict get $record sinks] $values] 0]
      set layers_error [expr {$estimate / [dict get $record extracted] - 1.0}]
    }
    dict lappend errors "layers only,all" $layers_error
    dict lappend errors "layers only,$type" $layers_error

    # The checked table with the net's wire capacitance scaled to its extracted total, which leaves only the error
    # of resistance and of where the capacitance sits
    set values [dict get $tables $checked_name]
    if {$type eq "clock"} {
      set values [clock_values $values]
    } elseif {[dict exists $crowding_of $checked_name]} {
      set values [crowded_values $values [dict get $crowding_of $checked_name] [dict get $record shares]]
    }
    set amount [dict get $record amount]
    set table_capacitance 0.0
    foreach layer $wire_layers {
      if {[dict exists $amount $layer]} {
        set table_capacitance [expr {$table_capacitance + [dict get $values c,$layer] * [dict get $amount $layer]}]
      }
    }
    set scale [expr {[dict get $record capacitance] / $table_capacitance}]
    foreach layer $wire_layers {
      dict set values c,$layer [expr {$scale * [dict get $values c,$layer]}]
    }
    set estimate [lindex [table_delay [dict get $record order] [dict get $record parent] \
      [dict get $record pin_capacitance] [dict get $record sinks] $values] 0]
    set error [expr {$estimate / [dict get $record extracted] - 1.0}]
    dict lappend errors "per-net C,all" $error
    dict lappend errors "per-net C,$type" $error

    if {$nets_path ne ""} {
      set amount [dict get $record amount]
      foreach layer [concat $wire_layers $via_layers] {
        lappend line [expr {[dict exists $amount $layer] ? [dict get $amount $layer] : 0}]
      }
      lappend line [expr {[dict exists $record share] ? [format %.4f [dict get $record share]] : ""}]
      puts $nets_file [join $line \t]
    }
  }
  if {$nets_path ne ""} {
    close $nets_file
  }

  # Figures of every table, then the bars on the checked one
  puts [format "%-20s %-7s %6s %10s %10s %10s" table nets count "mean" "mean abs" "within"]
  foreach name [concat [dict keys $tables] {{layers only} {per-net C}}] {
    foreach group {all signal clock} {
      if {[dict exists $errors $name,$group]} {
        set figures [error_figures [dict get $errors $name,$group]]
        puts [format "%-20s %-7s %6d %10s %10s %9.1f%%" $name $group [dict get $figures count] \
          [percent [dict get $figures mean]] [format %.2f%% [expr {100.0 * [dict get $figures absolute]}]] \
          [expr {100.0 * [dict get $figures within]}]]
      }
    }
  }
  puts "clock nets take the layer resistance and the clock capacitance of set_wire_rc -clock on every layer"
  puts "layers only is $checked_name with the clock nets on the layer capacitance too"
  puts "per-net C is $checked_name with the wire capacitance of each net scaled to its extracted total"
  if {$crowding} {
    puts "signal nets of $checked_name take the crowding of [file tail $crowding_path], those of\
      \"$checked_name, unset\" the router's own, and of \"$checked_name, none\" none"
  }
  set checked_label [file tail $checked_path]
  if {$crowding} {
    append checked_label " with " [file tail $crowding_path]
  }
  set figures [error_figures [dict get $errors $checked_name,all]]
  set mean [dict get $figures mean]
  set within [dict get $figures within]
  judge [expr {abs($mean) < $mean_error_limit}] "mean error" \
    "[percent $mean] over [dict get $figures count] nets, $checked_label (under\
    [format %g [expr {100 * $mean_error_limit}]]% either way)"
  judge [expr {$within >= $share_within_limit}] "share within [format %g [expr {100 * $net_error_limit}]]%" \
    "[format %.1f%% [expr {100.0 * $within}]] of the nets, $checked_label (at least\
    [format %g [expr {100 * $share_within_limit}]]%)"
} message]

if {$status != 0} {
  puts "ERROR rc_correlate: $message"
  exit 2
}
if {$misses > 0} {
  puts "rc_correlate: $misses of 2 bars missed"
  exit 1
}
puts "rc_correlate: both bars met"
