# Slow and fast timing views, the macros' typical view in both, and the cells barred by the set-up
source $::env(SETUP_DIR)/libraries.tcl
define_corners slow fast
foreach liberty [concat $liberty_slow $macro_liberty] {
  read_liberty -corner slow $liberty
}
foreach liberty [concat $liberty_fast $macro_liberty] {
  read_liberty -corner fast $liberty
}

# Cell names of a set-up list, one a line
proc read_cell_list {path} {
  set cells {}
  set list_file [open $path]
  foreach line [split [read $list_file] "\n"] {
    set line [string trim $line]
    if {$line ne "" && ![string match "#*" $line]} {
      lappend cells $line
    }
  }
  close $list_file
  return $cells
}

set dont_use_cells [read_cell_list $::env(SETUP_DIR)/dont_use.txt]
set hold_cells [read_cell_list $::env(SETUP_DIR)/hold_cells.txt]
set clock_cells [read_cell_list $::env(SETUP_DIR)/clock_cells.txt]
set_dont_use $dont_use_cells
