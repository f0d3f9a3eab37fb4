# Bad input for the equivalence check: the placed design with the AND2 nearest to the D pin of
# u_registers.counter[5] turned into an OR2 of the same drive and Vt
set flow_dir [file normalize flow]
source $flow_dir/libraries.tcl
read_db $::env(LAYOUT_DIR)/6_place.odb

set db [ord::get_db]
set block [ord::get_db_block]
set register_name {u_registers.counter[5]}

# Synthesis adds a suffix such as $_SDFF_PP0_, and the database escapes the brackets
set register ""
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {($name eq $register_name || [string first "$register_name\$" $name] == 0) && [[$inst getMaster] isSequential]} {
    set register $inst
  }
}
if {$register eq ""} {
  error "no register named $register_name"
}

# Breadth first through the cells in front of D, stopping at registers, macros and ports
set gate ""
set seen [dict create]
set nets [list [[$register findITerm D] getNet]]
while {$gate eq "" && [llength $nets] > 0} {
  set next {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {![$iterm isOutputSignal] || [dict exists $seen $inst] || [$master isSequential] || [$master isBlock]} {
        continue
      }
      dict set seen $inst 1
      if {[regexp {^AND2(x[0-9]+_ASAP7_75t_.*)$} [$master getName] -> suffix]} {
        set gate $inst
        break
      }
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend next [$input getNet]
        }
      }
    }
    if {$gate ne ""} {
      break
    }
  }
  set nets $next
}
if {$gate eq ""} {
  error "no AND2 in front of [$register getName]"
}

set replacement [$db findMaster OR2$suffix]
if {$replacement eq "NULL"} {
  error "the library has no OR2$suffix"
}
puts "case: [$gate getName] in front of [$register getName], [[$gate getMaster] getName] becomes OR2$suffix"
$gate swapMaster $replacement

write_db $::env(CASE_DATABASE)
