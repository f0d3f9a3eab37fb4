# Crowding of each net as laypnr's global-route estimate sees it, and the file of fitted crowding factors

# laypnr prices each piece of an estimated wire at the layer's capacitance times the factor for a lone or a
# crowded wire (set_layer_rc -crowding), and its help does not say how it tells the two apart. We therefore ask
# the estimate itself: with one layer at 1 fF/um, one kind of wire at factor 1 and all else at 0, the wire
# capacitance of a net in fF is its estimated length of that kind on that layer in um. The estimate reads the
# global-route guides of the database, so they must be there.
proc estimated_crowding {routing_layers wire_layers} {
  set corner [sta::cmd_corner]
  set names {}
  foreach net [get_nets *] {
    lappend names $net [[sta::sta_to_db_net $net] getName]
  }

  # Lengths by net, layer and kind of wire
  set lengths {}
  foreach layer $wire_layers {
    foreach kind {lone crowded} factors {{1 0} {0 1}} {
      foreach other $routing_layers {
        set_layer_rc -layer $other -capacitance 0 -crowding {0 0}
      }
      set_layer_rc -layer $layer -capacitance 1 -crowding $factors
      estimate_parasitics -global_routing
      foreach {net name} $names {
        set length [expr {[$net wire_capacitance $corner max] * 1e15}]
        if {$length > 0} {
          dict set lengths $name $layer $kind $length
        }
      }
    }
  }
  return $lengths
}

# The factors that laypnr takes when none are given, from the capacitance of every net with all layers at
# 1 fF/um against its lone and crowded lengths. Called before any factor is set, because factors once set
# stay until they are set again.
proc default_crowding {routing_layers} {
  set corner [sta::cmd_corner]
  foreach layer $routing_layers {
    set_layer_rc -layer $layer -capacitance 1
  }
  estimate_parasitics -global_routing
  set totals {}
  foreach net [get_nets *] {
    set total [expr {[$net wire_capacitance $corner max] * 1e15}]
    if {$total > 0} {
      dict set totals [[sta::sta_to_db_net $net] getName] $total
    }
  }
  return $totals
}

# Lone and crowded factors by layer from a file of set_layer_rc lines, read apart from the tool
proc read_crowding {path} {
  set reader [interp create -safe]
  $reader eval {
    array set factors {}
    proc set_layer_rc {args} {
      global factors
      if {[llength $args] != 4 || [lindex $args 0] ne "-layer" || [lindex $args 2] ne "-crowding"} {
        error "set_layer_rc: only -layer and -crowding are read here, not $args"
      }
      lassign [lindex $args 3] lone crowded
      if {![string is double -strict $lone] || ![string is double -strict $crowded]} {
        error "set_layer_rc: crowding of [lindex $args 1] is not two numbers"
      }
      set factors([lindex $args 1]) [list [expr {double($lone)}] [expr {double($crowded)}]]
    }
  }
  set crowding_file [open $path]
  set text [read $crowding_file]
  close $crowding_file
  $reader eval $text
  set factors [$reader eval {array get factors}]
  interp delete $reader
  return $factors
}

# Header comment lines, then one line of factors per layer
proc write_crowding {path header factors} {
  set crowding_file [open $path w]
  foreach line $header {
    puts $crowding_file "# $line"
  }
  puts $crowding_file ""
  foreach {layer pair} $factors {
    lassign $pair lone crowded
    puts $crowding_file [format "set_layer_rc -layer %s -crowding {%.4f %.4f}" $layer $lone $crowded]
  }
  close $crowding_file
}
