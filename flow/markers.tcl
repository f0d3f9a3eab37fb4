# Markers in a report of the detailed router; a missing report counts as a fault
proc count_markers {path} {
  if {![file exists $path]} {
    error "no router report $path"
  }
  set report [open $path]
  set count 0
  foreach line [split [read $report] "\n"] {
    if {[string match "violation type:*" [string trim $line]]} {
      incr count
    }
  }
  close $report
  return $count
}
