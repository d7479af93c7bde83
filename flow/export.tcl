# stage figures, DEF and netlists of one saved stage
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(EXPORT_STAGE).odb $::env(EXPORT_STAGE).sdc
set out $::env(EXPORT_DIR)
file mkdir $out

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
    } else {
        set cell_area [expr {$cell_area + $area}]
        if {![string match TAPCELL* [$master getName]]} { incr cells }
    }
}

if {$::env(EXPORT_STAGE) ne "2_floorplan"} { estimate_parasitics -placement }

# slack of one clock, or of all
proc slack {side corner {clock ""}} {
    set options [list -path_delay $side -corner $corner -endpoint_path_count 1]
    if {$clock ne ""} { lappend options -path_group $clock }
    set worst ""
    foreach path [find_timing_paths {*}$options -group_path_count 1] {
        set value [get_property $path slack]
        if {$worst eq "" || $value < $worst} { set worst $value }
    }
    set total 0.0
    foreach path [find_timing_paths {*}$options -group_path_count 1000000 -slack_max 0] {
        set total [expr {$total + [get_property $path slack]}]
    }
    return [list [expr {$worst eq "" ? "none" : [format %.1f $worst]}] [format %.1f $total]]
}

set figures [open $out/figures.txt w]
puts $figures "stage $::env(EXPORT_STAGE)"
puts $figures "cells $cells"
puts $figures "cell_area [format %.1f $cell_area]"
puts $figures "macro_area [format %.1f $macro_area]"
puts $figures "core_area [format %.1f $core_area]"
puts $figures "utilization [format %.4f [expr {($cell_area + $macro_area) / $core_area}]]"
foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
    lassign [slack max slow $clock] worst total
    puts $figures "setup_wns_$clock $worst"
    puts $figures "setup_tns_$clock $total"
}
foreach corner {slow fast} {
    lassign [slack min $corner] worst total
    puts $figures "hold_wns_$corner $worst"
    puts $figures "hold_tns_$corner $total"
}
close $figures
if {$::env(EXPORT_STAGE) ne "2_floorplan"} {
    report_checks -path_delay max -corner slow -group_path_count 3 -endpoint_path_count 1 -format end > $out/paths.txt
    report_checks -path_delay max -corner slow -group_path_count 1 >> $out/paths.txt
}

# gate checks
# Unconstrained endpoints, macros off the core or loose, an illegal placement and supply
# pins without a net stop the flow.
set failures {}
set unconstrained ""
# Before the chains are stitched the scan inputs are open, so endpoints are checked from placement on.
if {$::env(EXPORT_STAGE) ne "2_floorplan"} {
    with_output_to_variable unconstrained { check_setup -unconstrained_endpoints -verbose }
}
# An endpoint that only a set_max_delay from an asynchronous port bounds counts as constrained.
set open {}
foreach line [split $unconstrained "\n"] {
    if {![regexp {^\s+(\S+)$} $line -> endpoint]} continue
    set paths [find_timing_paths -to [get_pins $endpoint] -path_delay max]
    if {![llength $paths] || [get_property [lindex $paths 0] slack] eq "INF"} { lappend open $endpoint }
}
if {[llength $open]} { lappend failures "[llength $open] unconstrained endpoints: [lrange $open 0 5]" }
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set bbox [$inst getBBox]
        if {[$bbox xMin] < [$core xMin] || [$bbox yMin] < [$core yMin] || [$bbox xMax] > [$core xMax] || [$bbox yMax] > [$core yMax]} {
            lappend failures "macro [$inst getName] lies outside the core"
        }
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend failures "macro [$inst getName] is not fixed"
        }
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
        }
    }
}
# Before placement the cells stand where the tie repair left them, off the rails.
if {$::env(EXPORT_STAGE) ne "2_floorplan"} {
    if {[catch { check_placement -verbose } message]} { lappend failures "placement: $message" }
    source [file join [file dirname [info script]] layer_rc.tcl]
    foreach net {VDD VSS} {
        if {[catch { check_power_grid -net $net } message]} { lappend failures "grid $net: $message" }
    }
}
set handle [open $out/checks.txt w]
foreach failure $failures { puts $handle $failure }
close $handle
if {[llength $failures]} { error "[llength $failures] gate checks failed; see $out/checks.txt" }

write_def $out/$::env(DESIGN_NAME).def
write_verilog -remove_cells {TAPCELL*} $out/$::env(DESIGN_NAME).v

# netlist for the equivalence check, without the scan outputs
foreach bterm [$block getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
        $bterm disconnect
        odb::dbBTerm_destroy $bterm
    }
}
write_verilog -remove_cells {TAPCELL*} $out/$::env(DESIGN_NAME)_functional.v
