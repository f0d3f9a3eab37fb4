# Worst slack of each port interface of the routed block: setup at the slow corner, hold at the fast corner
set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/corners.tcl
read_db $::env(PORT_INPUT)
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
foreach corner {slow fast} {
  read_spef -corner $corner $::env(PORT_SPEF)
}

# Interface, direction and port patterns
set interfaces {
  ldret        in  {ldret*}
  hopdat       in  {hopdat_*}
  hopreq_ready in  {hopreq_ready}
  agu          in  {agu*}
  iss          in  {iss*}
  rtr          in  {rtr*}
  rp           in  {rp_req rp_we rp_addr* rp_wdata*}
  scan_in      in  {scan_in*}
  resets       in  {rst_n rp_rst_n}
  hopreq       out {hopreq_valid hopreq_addr* hopreq_size* hopreq_id*}
  vfy          out {vfy*}
  rpl          out {rpl_*}
  rp           out {rp_ack rp_rdata*}
  scan_out     out {scan_out*}
}

proc worst {direction ports corner delay} {
  set side [expr {$direction eq "in" ? "-from" : "-to"}]
  set paths [find_timing_paths $side $ports -path_delay $delay -scenes $corner -group_path_count 1]
  set worst {}
  foreach path $paths {
    set slack [get_property $path slack]
    if {$worst eq {} || $slack < [lindex $worst 0]} {
      set pin [expr {$direction eq "in" ? [get_property $path startpoint] : [get_property $path endpoint]}]
      set worst [list $slack [get_full_name $pin]]
    }
  }
  return $worst
}

puts "port_slack: $::env(PORT_INPUT) with $::env(LAYOUT_SDC)"
set missing 0
foreach {interface direction patterns} $interfaces {
  set ports [get_ports $patterns]
  if {[llength $ports] == 0} {
    error "port_slack: no port matches $patterns"
  }
  set setup [worst $direction $ports slow max]
  set hold [worst $direction $ports fast min]
  if {$setup eq {} && $hold eq {}} {
    incr missing
  }
  set cells {}
  foreach {kind result} [list setup $setup hold $hold] {
    lappend cells [expr {$result eq {} ? [format "%s %9s %-18s" $kind none ""]
                         : [format "%s %9.1f at %-15s" $kind [lindex $result 0] [lindex $result 1]]}]
  }
  puts [format "port  %-12s %-3s %4d ports, %s  %s" $interface $direction [llength $ports] {*}$cells]
}
puts "port_slack: $missing interfaces with no timed path"
if {$missing} {
  exit 1
}
