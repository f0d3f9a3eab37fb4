# Synthesis of lap at the slow corner, run by tools/synth.mk from the project root
#
# Takes SYNTH_TOP, SYNTH_FILES, SYNTH_INCLUDES, SYNTH_DEFINES, SYNTH_RESETS, SYNTH_SDC, SYNTH_SETUP, SYNTH_OUT,
# SYNTH_NETLIST and SYNTH_THREADS from the environment.

set setup $::env(SYNTH_SETUP)
set out $::env(SYNTH_OUT)
file mkdir $out

proc cell_list {path} {
    set channel [open $path]
    set names {}
    foreach line [split [read $channel] \n] {
        set line [string trim $line]
        if {$line ne "" && ![string match #* $line]} { lappend names $line }
    }
    close $channel
    return $names
}

# libraries, standard cells first since the first file sets the units
source [file join $setup libraries.tcl]
set_thread_count $::env(SYNTH_THREADS)
foreach path $liberty_slow { read_liberty $path }
foreach path $macro_liberty { read_liberty $path }
read_lef -tech $technology_lef
foreach path [concat $cell_lefs $macro_lefs] { read_lef -library $path }
set_dont_use [concat [cell_list [file join $setup dont_use.txt]] [cell_list [file join $setup synthesis_dont_use.txt]]]

# Wires as the kit's correlated figures give them. gatesyn takes one value for every signal wire, and the fitted
# table's mean (0.0439 kilohm/um) is set by short wires and vias rather than by the long nets that decide timing.
flow_source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# Registers keep their names, polarity and number, so that sign-off's RTL check and the equivalence checker pair
# them one to one. Clock gates are not inferred, because an inferred gate would have no test enable and would
# stop its registers in shift.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -no_loops
set_reset_inputs $::env(SYNTH_RESETS)

# design
set words {}
foreach path $::env(SYNTH_INCLUDES) { lappend words -include $path }
foreach name $::env(SYNTH_DEFINES) { lappend words -define $name }
read_rtl -top $::env(SYNTH_TOP) {*}$words {*}$::env(SYNTH_FILES)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Synthesis aims at 95% of the period. The netlist then needs less repair in layout, which at the full period
# swapped in low-threshold cells: the routed block had half the SLVT cells and 8% less leakage for 0.5% more cell
# area, and kept +64 ps of sign-off setup slack (run estimates-1).
set_layout_estimate -figures {aim 0.95}
synthesize -stages [file join $out stages]

# reports
report_results > [file join $out results.txt]
report_estimate -path_count 4 > [file join $out estimate.txt]
report_checks -path_count 20 -group_path_count 20 > [file join $out setup_paths.txt]
report_cell_usage > [file join $out cell_usage.txt]
write_netlist $::env(SYNTH_NETLIST)

# Figures: standard cells, their area with every flop counted as its scan twin, flops, macros, SLVT share
set twins [dict create]
foreach line [cell_list [file join $setup scan_twins.txt]] { dict set twins {*}$line }
set cells 0
set flops 0
set slvt 0
set macros 0
set cell_area 0.0
set scan_cell_area 0.0
set macro_area 0.0
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    set area [get_property $cell area]
    if {[get_property $cell is_macro]} {
        incr macros
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_ASAP7_75t_SL $master]} { incr slvt }
    if {[dict exists $twins $master]} {
        incr flops
        set area [get_property [get_lib_cells [dict get $twins $master]] area]
    } elseif {[string match DFF* $master] || [string match SDF* $master]} {
        error "flop $master of [get_full_name $cell] has no scan twin in scan_twins.txt"
    }
    set scan_cell_area [expr {$scan_cell_area + $area}]
}
set channel [open [file join $out figures.txt] w]
puts $channel "cells $cells"
puts $channel "flops $flops"
puts $channel "macros $macros"
puts $channel [format "cell_area_um2 %.1f" $cell_area]
puts $channel [format "scan_cell_area_um2 %.1f" $scan_cell_area]
puts $channel [format "macro_area_um2 %.1f" $macro_area]
puts $channel [format "slvt_share %.3f" [expr {double($slvt) / $cells}]]
puts $channel [format "setup_wns_ps %.1f" [worst_slack -max]]
puts $channel [format "setup_tns_ps %.1f" [total_negative_slack -max]]
close $channel
