# Share of SLVT among the placed standard cells; fills, taps and macros aside
proc slvt_share {block} {
  set cells 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} {
      continue
    }
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
  return [list $slvt $cells]
}

proc check_slvt_share {block limit} {
  lassign [slvt_share $block] slvt cells
  set share [expr {double($slvt) / $cells}]
  puts [format "slvt: %d of %d cells, %.1f%% (limit %.0f%%)" $slvt $cells [expr {100 * $share}] [expr {100 * $limit}]]
  if {$share > $limit} {
    error "SLVT share [format %.3f $share] is over the limit of $limit"
  }
}
