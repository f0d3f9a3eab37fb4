# Slow-corner timing views and the cells barred by the set-up
source $::env(SETUP_DIR)/libraries.tcl
foreach liberty [concat $liberty_slow $macro_liberty] {
  read_liberty $liberty
}

set dont_use_cells {}
set list_file [open $::env(SETUP_DIR)/dont_use.txt]
foreach line [split [read $list_file] "\n"] {
  set line [string trim $line]
  if {$line ne "" && ![string match "#*" $line]} {
    lappend dont_use_cells $line
  }
}
close $list_file
set_dont_use $dont_use_cells
