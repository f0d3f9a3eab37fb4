# Copy of a routed database as DEF without its signal wiring, for checks that read a placed design
read_db $::env(UNROUTED_INPUT)
set block [ord::get_db_block]

# Signal wires; the supply grid stays
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr routed
  }
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
    incr routed
  }
}

puts "unrouted: wiring of $routed signal nets removed, [llength [$block getInsts]] instances,\
[llength [$block getBTerms]] pins, [llength [$block getRows]] rows kept"
write_def $::env(UNROUTED_DEF)
