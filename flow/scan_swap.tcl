# Every flop becomes its scan twin from the set-up's list. The scan enable port drives SE; SI waits
# for stitching after global placement.
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/libraries.tcl
read_db $::env(LAYOUT_DIR)/1_floorplan.odb

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

set twins [dict create]
set twin_file [open $::env(SETUP_DIR)/scan_twins.txt]
foreach line [split [read $twin_file] "\n"] {
  if {[llength $line] == 2 && ![string match "#*" $line]} {
    dict set twins {*}$line
  }
}
close $twin_file

set swapped 0
set inverted 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential] || [$master findMTerm SI] ne "NULL"
      || [get_property [get_lib_cells */[$master getName]] is_clock_gate]} {
    continue
  }
  if {![dict exists $twins [$master getName]]} {
    error "[$inst getName] ([$master getName]) has no scan twin in the set-up"
  }
  set twin [$db findMaster [dict get $twins [$master getName]]]

  set name [$inst getName]
  set location [$inst getLocation]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  $scan_flop setLocation {*}$location
  foreach {pin net} $connections {
    if {[$scan_flop findITerm $pin] ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable

  # Scan flops drive QN only. A flop that drove Q keeps its stored value, and an inverter on QN
  # drives the old Q net.
  if {[dict exists $connections Q] && [$twin findMTerm Q] eq "NULL"} {
    set qn_net [odb::dbNet_create $block ${name}_qn]
    [$scan_flop findITerm QN] connect $qn_net
    set inverter_master [$db findMaster [regsub {^[^_]*} [$twin getName] INVx2]]
    set inverter [odb::dbInst_create $block $inverter_master ${name}_q_inverter]
    [$inverter findITerm A] connect $qn_net
    [$inverter findITerm Y] connect [dict get $connections Q]
    incr inverted
  }
  incr swapped
}
puts "scan: $swapped flops swapped for their scan twins, $inverted of them with an inverter on QN"

write_db $::env(LAYOUT_DIR)/2_scan.odb
write_def $::env(LAYOUT_DIR)/2_scan.def
