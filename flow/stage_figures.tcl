# stage figures: size, slack per clock and corner, clock latency and skew
set stage $::figures_stage
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $units / $units}]
set cells 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
        incr cells
    }
}

# corners and their scenes
# After the shift-mode repair the corners' own scenes time mode shift, and mode func has
# scenes of its own (cts_repair.tcl sets ::func_scenes).
if {[info exists ::func_scenes]} {
    set ::figure_scenes $::func_scenes
} else {
    set ::figure_scenes {slow slow fast fast}
}

proc stage_slack {side corner {clock ""}} {
    set options [list -path_delay $side -corner [dict get $::figure_scenes $corner]]
    if {$clock ne ""} { lappend options -path_group $clock }
    set worst ""
    foreach path [find_timing_paths {*}$options -group_path_count 1 -endpoint_path_count 1] {
        set value [get_property $path slack]
        if {$worst eq "" || $value < $worst} { set worst $value }
    }
    set total 0.0
    set failing 0
    foreach path [find_timing_paths {*}$options -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
        set total [expr {$total + [get_property $path slack]}]
        incr failing
    }
    return [list [expr {$worst eq "" ? "none" : [format %.1f $worst]}] [format %.1f $total] $failing]
}

set clocks [lsort [lmap clock [all_clocks] { get_name $clock }]]
set figures [open $::env(REPORTS_DIR)/${stage}_figures.txt w]
puts $figures "stage $stage"
puts $figures "cells $cells"
puts $figures "cell_area [format %.1f $cell_area]"
puts $figures "utilization [format %.4f [expr {($cell_area + $macro_area) / $core_area}]]"
foreach clock $clocks {
    lassign [stage_slack max slow $clock] worst total failing
    puts $figures "setup_wns_$clock $worst"
    puts $figures "setup_tns_$clock $total"
    puts $figures "setup_failing_$clock $failing"
}
foreach corner {slow fast} {
    lassign [stage_slack min $corner] worst total failing
    puts $figures "hold_wns_$corner $worst"
    puts $figures "hold_tns_$corner $total"
    puts $figures "hold_failing_$corner $failing"
}
if {[info exists ::func_scenes]} {
    foreach corner {slow fast} {
        set options [list -path_delay min -corner $corner -group_path_count 1 -endpoint_path_count 1]
        set worst [lmap path [find_timing_paths {*}$options] { get_property $path slack }]
        puts $figures "shift_hold_wns_$corner [format %.1f [tcl::mathfunc::min {*}$worst]]"
    }
}
close $figures

# clock reports, one corner at a time
set clock_report $::env(REPORTS_DIR)/${stage}_clocks.txt
set handle [open $clock_report w]
foreach corner {slow fast} {
    foreach clock $clocks {
        puts $handle "== $clock $corner"
        set scene [dict get $::figure_scenes $corner]
        with_output_to_variable latency { report_clock_latency -clock $clock -scenes $scene -digits 1 }
        with_output_to_variable setup_skew { report_clock_skew -clock $clock -scenes $scene -digits 1 }
        with_output_to_variable hold_skew { report_clock_skew -hold -clock $clock -scenes $scene -digits 1 }
        puts $handle $latency
        puts $handle $setup_skew
        puts $handle $hold_skew
    }
}
close $handle

# worst paths
set handle [open $::env(REPORTS_DIR)/${stage}_paths.txt w]
foreach {side corner} {max slow min fast min slow} {
    set scene [dict get $::figure_scenes $corner]
    with_output_to_variable ends { report_checks -path_delay $side -corner $scene -group_path_count 3 -endpoint_path_count 1 -format end }
    with_output_to_variable worst { report_checks -path_delay $side -corner $scene -group_path_count 1 }
    puts $handle $ends
    puts $handle $worst
}
close $handle
