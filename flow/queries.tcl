# Objects that several stages look up

# Hard placement blockage that holds the die's north-west corner
proc keepout_box {block} {
  set die [$block getDieArea]
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && [$blockage getMaxDensity] == 0
        && [$box xMin] == [$die xMin] && [$box yMax] == [$die yMax]} {
      return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  error "no keep-out blockage in the north-west corner of the die"
}

# Macros of one master, ordered by name
proc macros_of {block master_name} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  set result {}
  foreach pair [lsort -dictionary -index 0 $found] {
    lappend result [lindex $pair 1]
  }
  return $result
}

# The two register files of a verify port: those read at one address, or else those with the same port
# number. The port number is the last number in the instance name. Result: {port first second} for each
# port, in port order.
proc verify_port_pairs {block master_name} {
  set by_address [dict create]
  set by_number [dict create]
  foreach inst [macros_of $block $master_name] {
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[string match raddr* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
        lappend nets [[$iterm getNet] getName]
      }
    }
    dict lappend by_address [lsort $nets] $inst
    if {![regexp {([0-9]+)[^0-9]*$} [$inst getName] -> port]} {
      error "no port number in [$inst getName]"
    }
    dict lappend by_number $port $inst
  }
  set groups [dict values $by_address]
  if {[lsort -unique [lmap group $groups {llength $group}]] ne "2"} {
    set groups [dict values $by_number]
  }
  set pairs {}
  foreach members $groups {
    set ports [lmap inst $members {regexp -inline {[0-9]+(?=[^0-9]*$)} [$inst getName]}]
    if {[llength $members] != 2 || [lindex $ports 0] != [lindex $ports 1]} {
      error "register files [lmap inst $members {$inst getName}] form no pair of one verify port"
    }
    lappend pairs [list [lindex $ports 0] {*}$members]
  }
  return [lsort -integer -index 0 $pairs]
}
