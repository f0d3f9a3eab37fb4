# ASAP7 set-up: libraries in Vt order, cell lists for synthesis, repair and the clock tree, routing layers
#
#   tclsh setup/technology.tcl OUT_DIR [-vt {LVT RVT SLVT}] [-macros {fakeram_256x64 ...}]
#
# Reads the installed kit in place and only removes or narrows what it offers.

set kit [file join $::env(FLOW_HOME) platforms asap7]
set kit_name {$FLOW_HOME/platforms/asap7}
set generator setup/technology.tcl

set out [lindex $argv 0]
set options [dict merge {-vt {LVT RVT SLVT} -macros {fakeram_256x64 fakeregfile_128x64}} [lrange $argv 1 end]]
set vt_order [dict get $options -vt]
set macros [dict get $options -macros]
if {$out eq "" || [llength $vt_order] == 0} {
    puts stderr "usage: tclsh $generator OUT_DIR \[-vt {LVT RVT SLVT}\] \[-macros {NAME ...}\]"
    exit 2
}

# cell name suffix of each flavour
set vt_tag [dict create RVT R LVT L SLVT SL]
foreach vt $vt_order {
    if {![dict exists $vt_tag $vt]} {
        puts stderr "$generator: unknown Vt $vt, the kit has [dict keys $vt_tag]"
        exit 2
    }
}
set first_vt [lindex $vt_order 0]
if {$first_vt eq "SLVT"} {
    puts stderr "$generator: the first Vt gives the flops and must be LVT or RVT"
    exit 2
}

proc read_text {path} {
    set channel [open $path rb]
    if {[string match *.gz $path]} { zlib push gunzip $channel }
    fconfigure $channel -translation auto -encoding utf-8
    set text [read $channel]
    close $channel
    return $text
}

proc fail {message} {
    puts stderr "$::generator: $message"
    exit 1
}

# Liberty by group, Vt and corner
#
# The kit ships a later table for SIMPLE RVT at FF only. We take the release that the slow corner of the same group and
# Vt has, so that the three corners describe one set of cells.
set groups {AO INVBUF OA SIMPLE SEQ}
set corner_names {slow SS typical TT fast FF}
set liberty [dict create]
foreach {role corner} $corner_names {
    set files {}
    foreach vt $vt_order {
        foreach group $groups {
            set found [lsort [glob -nocomplain [file join $kit lib NLDM asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]]]
            if {![llength $found]} { fail "no $group $vt $corner Liberty in $kit/lib/NLDM" }
            if {$corner ne "SS" && [llength $found] > 1} {
                set slow [lindex [glob [file join $kit lib NLDM asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]] 0]
                regexp {_nldm_(\d+)\.} [file tail $slow] -> release
                set found [lsearch -all -inline $found *_nldm_${release}.lib*]
            }
            if {[llength $found] != 1} { fail "no single $group $vt $corner Liberty: $found" }
            lappend files [lindex $found 0]
        }
    }
    dict set liberty $role $files
}

set macro_liberty {}
set macro_lefs {}
foreach macro $macros {
    foreach {kind path} [list liberty [file join $kit lib NLDM $macro.lib] lef [file join $kit lef $macro.lef]] {
        if {![file exists $path]} { fail "no $kind view of $macro: $path" }
    }
    lappend macro_liberty [file join $kit lib NLDM $macro.lib]
    lappend macro_lefs [file join $kit lef $macro.lef]
}

set technology_lef [file join $kit lef asap7_tech_1x_201209.lef]
set cell_lefs {}
foreach vt $vt_order {
    set path [file join $kit lef asap7sc7p5t_28_[dict get $vt_tag $vt]_1x_220121a.lef]
    if {![file exists $path]} { fail "no cell LEF for $vt: $path" }
    lappend cell_lefs $path
}

# cells of the slow corner, with what the lists need to know
#
# cell -> {vt group area function pins kind edge scan asynchronous}
set cells [dict create]
foreach path [dict get $liberty slow] {
    regexp {asap7sc7p5t_([A-Z]+)_([A-Z]+)_SS} [file tail $path] -> group vt
    set text [read_text $path]
    set starts [regexp -all -inline -indices -line {^\s*cell\s*\(\s*"?(\w+)"?\s*\)} $text]
    set count [expr {[llength $starts] / 2}]
    for {set i 0} {$i < $count} {incr i} {
        lassign [lindex $starts [expr {2 * $i + 1}]] name_from name_to
        set name [string range $text $name_from $name_to]
        set body_from [lindex $starts [expr {2 * $i}] 1]
        set body_to [expr {$i + 1 < $count ? [lindex $starts [expr {2 * $i + 2}] 0] : [string length $text]}]
        set body [string range $text $body_from $body_to]
        set area [expr {[regexp {area\s*:\s*([0-9.]+)} $body -> value] ? $value : 0}]
        set pins [lsort [lmap {whole pin} [regexp -all -inline {\n\s*pin\s*\(\s*"?(\w+)} $body] { set pin }]]
        set function ""
        regexp {function\s*:\s*"([^"]*)"} $body -> function
        set kind logic
        set edge ""
        if {$group eq "SEQ"} {
            if {[string first clock_gating_integrated_cell $body] >= 0} {
                set kind clock_gate
            } elseif {[regexp {\n\s*ff\s*\(} $body]} {
                set kind flop
            } elseif {[regexp {\n\s*latch\s*\(} $body]} {
                set kind latch
            }
            if {[regexp {clocked_on\s*:\s*"([^"]*)"} $body -> clocked_on]} {
                set edge [expr {[string index $clocked_on 0] eq "!" ? "falling" : "rising"}]
            }
        }
        set scan [expr {"SI" in $pins && "SE" in $pins}]
        set asynchronous [expr {$group eq "SEQ" && [regexp {\n\s*(clear|preset)\s*:} $body]}]
        dict set cells $name [dict create vt $vt group $group area $area function $function pins $pins \
            kind $kind edge $edge scan $scan asynchronous $asynchronous]
    }
}
if {![dict size $cells]} { fail "no cells read from the slow Liberty" }

# drive strength as written in the name (x1p5, xp33, x4f, x2p67DC)
proc drive {name} {
    if {![regexp {x(\d*p?\d+)[a-zA-Z]*_ASAP7_75t_} $name -> strength]} { return "" }
    return $strength
}
proc fractional {name} { string match *p* [drive $name] }

proc cells_where {script} {
    set found {}
    dict for {name cell} $::cells {
        dict with cell {}
        if $script { lappend found $name }
    }
    return $found
}

# Scan twins: same edge, same outputs and the same drive, with SI and SE added
set twins {}
set orphans {}
foreach name [lsort [cells_where {$kind eq "flop" && !$scan}]] {
    set cell [dict get $cells $name]
    set outputs [lsearch -all -inline -regexp [dict get $cell pins] {^Q}]
    set twin ""
    foreach candidate [lsort [cells_where {$kind eq "flop" && $scan}]] {
        set other [dict get $cells $candidate]
        if {[dict get $other vt] ne [dict get $cell vt] || [dict get $other edge] ne [dict get $cell edge]} continue
        if {[dict get $other asynchronous] || [dict get $cell asynchronous]} continue
        if {[lsearch -all -inline -regexp [dict get $other pins] {^Q}] ne $outputs} continue
        if {[drive $candidate] ne [drive $name]} continue
        set twin $candidate
    }
    if {$twin eq ""} { lappend orphans $name } else { lappend twins $name $twin }
}

# Lists
#
# Each is a set of groups, {reason cells ...}, written with the reason as a comment above its cells.
proc vt_rank {name} {
    set vt [dict get $::cells $name vt]
    return [lsearch $::vt_order $vt]
}
proc by_vt {names} { lsort -command {apply {{a b} {
    set order [expr {[vt_rank $a] - [vt_rank $b]}]
    expr {$order != 0 ? $order : [string compare $a $b]}
}}} $names }

set repair_groups [list \
    "fractional drive, kept for hold fixing (hold_cells.txt)" \
        [by_vt [cells_where {[fractional $name]}]] \
    "flops without a scan twin (a Q output, or set and clear), which the scan swap could not replace" \
        [by_vt [lsearch -all -inline -not -regexp $orphans {x\d*p\d}]] \
    "falling-edge flops, since every register of the design takes the rising edge" \
        [by_vt [cells_where {$kind eq "flop" && $edge eq "falling" && ![fractional $name] && $name ni $::orphans}]] \
    "flops of the other Vts, since the first Vt ($first_vt) gives every flop" \
        [by_vt [cells_where {$kind eq "flop" && $vt ne $::first_vt && $edge eq "rising" && $name ni $::orphans}]] \
    "SLVT clock gates, since the clock tree is RVT and LVT only" \
        [by_vt [cells_where {$kind eq "clock_gate" && $vt eq "SLVT" && ![fractional $name]}]] \
]

set synthesis_groups [list \
    "scan flops, which come only from the scan swap after the floorplan" \
        [by_vt [cells_where {$kind eq "flop" && $scan && $edge eq "rising" && $vt eq $::first_vt}]] \
    "latches, since the design has none (scan may still add DLLx1 lockups)" \
        [by_vt [cells_where {$kind eq "latch" && ![fractional $name]}]] \
]

# delay cells in RVT before LVT, since the slower flavour gives more delay per cell
set hold_cells {}
foreach vt {RVT LVT} {
    if {$vt ni $vt_order} continue
    foreach name [lsort -dictionary [dict keys $cells]] {
        set cell [dict get $cells $name]
        if {[dict get $cell vt] eq $vt && [fractional $name] && [dict get $cell function] eq "A"} { lappend hold_cells $name }
    }
}

# clock buffers and inverters: integer drive, RVT and LVT, first Vt first
set clock_cells {}
foreach vt $vt_order {
    if {$vt eq "SLVT"} continue
    foreach name [lsort -dictionary [dict keys $cells]] {
        set cell [dict get $cells $name]
        if {[dict get $cell vt] ne $vt || [dict get $cell group] ne "INVBUF" || [fractional $name]} continue
        if {[dict get $cell function] in {A !A}} { lappend clock_cells $name }
    }
}

foreach {name list} [list hold $hold_cells clock $clock_cells] {
    if {![llength $list]} { fail "the $name cell list came out empty" }
}

# Routing layers, checked against the technology LEF
set technology [read_text $technology_lef]
set routing {}
foreach {whole layer} [regexp -all -inline -line {^LAYER\s+(\S+)\s*$} $technology] {
    set from [string first "LAYER $layer" $technology]
    set to [string first "END $layer" $technology $from]
    set body [string range $technology $from $to]
    if {[regexp {TYPE\s+ROUTING} $body] && [regexp {DIRECTION\s+(\w+)} $body -> direction]} {
        dict set routing $layer [string tolower $direction]
    }
}
foreach layer {M1 M2 M7 M8 M9} {
    if {![dict exists $routing $layer]} { fail "$technology_lef has no routing layer $layer" }
}

# Outputs
file mkdir $out
set header "# Generated by $generator from $kit_name (Vt order $vt_order); do not edit."

proc write_file {path text} {
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
}

proc group_text {groups} {
    set text ""
    foreach {reason names} $groups {
        if {![llength $names]} continue
        append text "\n# $reason\n" [join $names \n] \n
    }
    return $text
}

write_file [file join $out dont_use.txt] "$header\n# Barred in synthesis and in every repair step.\n[group_text $repair_groups]"
write_file [file join $out synthesis_dont_use.txt] \
    "$header\n# Barred in synthesis only, on top of dont_use.txt.\n[group_text $synthesis_groups]"
write_file [file join $out hold_cells.txt] \
    "$header\n# Fractional-drive delay cells, the only cells that hold fixing inserts.\n\n[join $hold_cells \n]\n"
write_file [file join $out clock_cells.txt] \
    "$header\n# Clock buffers and inverters. The kit has no separate clock buffer, so the tree takes the plain\n# buffers and inverters and the CKINVDC clock inverters, in RVT and LVT only.\n\n[join $clock_cells \n]\n"

set text "$header\n# Each flop of the first Vt and the scan flop that replaces it.\n\n"
foreach {flop twin} $twins {
    if {[dict get $cells $flop vt] eq $first_vt && [dict get $cells $flop edge] eq "rising"} { append text "$flop $twin\n" }
}
write_file [file join $out scan_twins.txt] $text

set text "$header\n\n"
append text "# signal routing, M1 holds cell pins and rails only\n"
append text "set signal_bottom_layer M2\nset signal_top_layer M7\n\n"
append text "# supply mesh above the signals, joined to the M1 rails and the macros' M4 pins by via stacks\n"
append text "set supply_layers {M8 M9}\nset rail_layer M1\n\n"
append text "# preferred directions in the kit\n"
foreach layer [dict keys $routing] {
    if {[regexp {^M[1-9]$} $layer]} { append text "set layer_direction($layer) [dict get $routing $layer]\n" }
}
write_file [file join $out layers.tcl] $text

set text "$header\n\n"
append text "set vt_order {$vt_order}\n\n"
foreach role {slow typical fast} {
    append text "set liberty_$role {\n    [join [dict get $liberty $role] "\n    "]\n}\n"
}
append text "\n# typical views only (0.7 V, 25 C)\nset macro_liberty {\n    [join $macro_liberty "\n    "]\n}\n\n"
append text "set technology_lef $technology_lef\n"
append text "set cell_lefs {\n    [join $cell_lefs "\n    "]\n}\n"
append text "set macro_lefs {\n    [join $macro_lefs "\n    "]\n}\n"
write_file [file join $out libraries.tcl] $text

puts "$generator: [dict size $cells] cells of $vt_order, lists in $out"
