# Setup slack that repair on the placement aims for, in ps. It is the placement margin of the stage margin table,
# so that the stage passes its gate, and 2 ps more, because the stage routes anew before its last timing and those
# routes time up to 1 ps apart.
source $flow_dir/stage_margin.tcl
set setup_margin [expr {max(0.0, [stage_margin place] + 2.0)}]

# Largest share of SLVT cells among the standard cells
set slvt_share_limit 0.35
