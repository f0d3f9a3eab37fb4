# Technology, cell and macro views of the set-up
source $::env(SETUP_DIR)/libraries.tcl
read_lef $technology_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
