# Procedures shared by the stages of the functional ECO

# Names as the database keeps them, with the brackets of a flattened hierarchy escaped
proc database_name {name} {
  if {[string first "\\" $name] >= 0} {
    return $name
  }
  return [string map {[ \\[ ] \\]} $name]
}

proc plain_name {name} {
  return [string map {\\[ [ \\] ]} $name]
}

# Register name without the suffix that synthesis gives its kind of flop
proc register_base {name} {
  regsub {\$_[A-Z0-9_]+_$} [plain_name $name] {} base
  return $base
}

proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && [$master isSequential] && [$master findMTerm GCLK] eq "NULL"}]
}

proc is_clock_gate {inst} {
  return [expr {[[$inst getMaster] findMTerm GCLK] ne "NULL"}]
}

proc output_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc load_count {net} {
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
}

# The Vt flavours of a cell share its layout, so a swap between them keeps the wires
proc footprint {master} {
  regsub {_ASAP7_75t_(L|R|SL)$} $master {} footprint
  return $footprint
}

# Each signal net with its pins and where their cells stand, one line a net, for the route stage to find the
# nets whose wires no longer fit
proc write_net_entries {block path} {
  set channel [open $path w]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [footprint [[$inst getMaster] getName]] \
        [$inst getLocation] [$inst getOrient]]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [list [$bterm getName]]
    }
    puts $channel [list [$net getName] [lsort $pins]]
  }
  close $channel
}

proc read_net_entries {path} {
  set entries [dict create]
  set channel [open $path]
  while {[gets $channel line] >= 0} {
    dict set entries [lindex $line 0] [lindex $line 1]
  }
  close $channel
  return $entries
}

# Every cell with its master, place, orientation and status, for the change report
proc write_cells {block path} {
  set channel [open $path w]
  foreach inst [$block getInsts] {
    puts $channel [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
      [$inst getPlacementStatus]]
  }
  close $channel
}

proc read_cells {path} {
  set cells [dict create]
  set channel [open $path]
  while {[gets $channel line] >= 0} {
    dict set cells [lindex $line 0] [lrange $line 1 end]
  }
  close $channel
  return $cells
}

# Nets whose pins changed or moved against a dump of write_net_entries
proc changed_nets {block before} {
  set changed {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [footprint [[$inst getMaster] getName]] \
        [$inst getLocation] [$inst getOrient]]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [list [$bterm getName]]
    }
    set name [$net getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [lsort $pins]} {
      lappend changed $net
    }
  }
  return $changed
}

# Wires of the nets whose pins changed or moved go; returns their names
proc destroy_changed_wires {block before} {
  set names {}
  foreach net [changed_nets $block $before] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    lappend names [$net getName]
  }
  return $names
}

# Cells of the start by their present names: a renamed register counts as the start cell it was
proc read_start_cells {stem} {
  set cells [read_cells ${stem}_start_cells.txt]
  if {[file exists ${stem}_renamed.txt]} {
    set channel [open ${stem}_renamed.txt]
    while {[gets $channel line] >= 0} {
      lassign $line old new
      dict set cells $new [dict get $cells $old]
    }
    close $channel
  }
  return $cells
}
