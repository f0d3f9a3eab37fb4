# Bad input for the floorplan check: the placed design (or CASE_INPUT) with vfy0_hit moved from the west edge to the
# east edge
source flow/technology.tcl
if {[info exists ::env(CASE_INPUT)]} {
  read_def $::env(CASE_INPUT)
} else {
  read_def $::env(LAYOUT_DIR)/6_place.def
}

set block [ord::get_db_block]
set die [$block getDieArea]
set bterm [$block findBTerm vfy0_hit]
set bpin [lindex [$bterm getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set width [expr {[$box xMax] - [$box xMin]}]
set y_low [$box yMin]
set y_high [$box yMax]
odb::dbBPin_destroy $bpin

set bpin [odb::dbBPin_create $bterm]
odb::dbBox_create $bpin $layer [expr {[$die xMax] - $width}] $y_low [$die xMax] $y_high
$bpin setPlacementStatus PLACED

write_def $::env(CASE_DEF)
