# Margin of one stage from the stage margin table, in ps, or 0 before the table exists
proc stage_margin {stage} {
  set path [file join $::flow_dir settings stage_margins.tsv]
  if {![file exists $path]} {
    return 0.0
  }
  set channel [open $path]
  set lines [split [read $channel] "\n"]
  close $channel

  set header_seen 0
  foreach line $lines {
    if {$line eq "" || [string match "#*" $line]} {
      continue
    }
    set fields [split $line "\t"]
    if {!$header_seen} {
      if {[lrange $fields 0 1] ne {stage margin_ps}} {
        error "$path: no header line before '$line'"
      }
      set header_seen 1
      continue
    }
    if {[lindex $fields 0] eq $stage} {
      set margin [lindex $fields 1]
      if {![string is double -strict $margin]} {
        error "$path: margin '$margin' of stage $stage is not a number"
      }
      return [expr {double($margin)}]
    }
  }
  error "$path: no row for stage $stage"
}
