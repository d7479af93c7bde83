# failing setup paths of one saved stage, grouped by start and end register
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(PATHS_STAGE).odb $::env(PATHS_STAGE).sdc
if {[string match 5_* $::env(PATHS_STAGE)]} {
    estimate_parasitics -global_routing
} elseif {$::env(PATHS_STAGE) ne "2_floorplan"} {
    estimate_parasitics -placement
}

# a register's class is its instance name without bit indices
proc register_class {pin} {
    set name [get_full_name [get_property $pin instance]]
    regsub -all {\[[0-9]+\]} $name {[]} name
    regsub -all {\$_[A-Z_0-9]+_$} $name {} name
    regsub {_[0-9]+$} $name {} name
    return $name
}

set paths [find_timing_paths -path_delay max -corner slow -group_path_count 200000 -endpoint_path_count 1 -slack_max 0]
foreach path $paths {
    set end [register_class [get_property $path endpoint]]
    set start [get_property $path startpoint]
    set start [expr {[get_property $start is_port] ? [get_full_name $start] : [register_class $start]}]
    set key "$start -> $end"
    set slack [get_property $path slack]
    if {![info exists count($key)]} {
        set count($key) 0
        set worst($key) $slack
    }
    incr count($key)
    set worst($key) [expr {min($worst($key), $slack)}]
}

set rows {}
foreach key [array names count] { lappend rows [list $worst($key) $count($key) $key] }
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [string match TAPCELL* $master]} continue
    incr cells
    if {[string match *_SL $master]} { incr slvt }
}

set out [open $::env(PATHS_OUT) w]
puts $out "cells $cells, SLVT $slvt ([format %.2f [expr {100.0 * $slvt / $cells}]]%)"
puts $out "failing endpoints [llength $paths]"
foreach row [lsort -real -index 0 $rows] {
    lassign $row slack endpoints key
    puts $out [format "%8.1f %6d  %s" $slack $endpoints $key]
}
close $out

# the worst paths in full
report_checks -path_delay max -corner slow -group_path_count 5 -fields {fanout cap slew} -digits 1 > $::env(PATHS_OUT).paths
