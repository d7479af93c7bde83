source [file join [file dirname [info script]] route_eco.tcl]

# threshold voltage recovery
# The setup repairs take SLVT cells wherever a path needs them, and on the grade they left
# more than its 10% of cells in SLVT. Logic cells whose paths have slack to spare go back to
# LVT, which has the same footprint and pins, so the routed wires and the fill stay as they
# are. Cells go in steps of slack, most slack first, with the slacks read again before each
# step. A step that costs setup below the repaired layout's worst slack, or hold below the
# routed margin, is undone, and its better half is tried alone.
proc worst_of {kind} {
    set worst 1e9
    foreach scene [get_scenes *] {
        set worst [expr {min($worst, [worst_slack $kind -scene $scene])}]
    }
    return $worst
}

proc output_slack {inst} {
    set slack 1e9
    foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
        set value [get_property $pin slack_max]
        if {[string is double -strict $value]} {
            set slack [expr {min($slack, $value)}]
        }
    }
    return $slack
}

proc swap {batch to} {
    foreach entry $batch {
        replace_cell [get_cells [lindex $entry 1]] [lindex $entry $to]
    }
}

set logic 0
set slvt 0
set candidates {}
foreach inst [get_cells *] {
    set master [get_property $inst ref_name]
    if {[regexp {^(FILLER|DECAP|TAPCELL)} $master]} {
        continue
    }
    incr logic
    if {![string match *_SL $master]} {
        continue
    }
    incr slvt
    set lvt [string range $master 0 end-2]L
    set clocked 0
    foreach pin [get_pins -of_objects $inst] {
        if {[llength [get_property $pin clocks]]} {
            set clocked 1
        }
    }
    if {!$clocked && [llength [get_lib_cells -quiet */$lvt]]} {
        lappend candidates [list 0 [get_full_name $inst] $master $lvt]
    }
}
set target [expr {int(0.095 * $logic)}]
set setup_floor [expr {min([worst_of -max], 1e9)}]
set hold_floor [expr {min([worst_of -min], $::env(ROUTED_HOLD_MARGIN))}]
puts "threshold recovery: $slvt SLVT of $logic logic cells, target $target, [llength $candidates] candidates"
puts "threshold recovery: floors setup [format %.1f $setup_floor] ps, hold [format %.1f $hold_floor] ps"

foreach step {100 80 60 50 40 30 25 20 15} {
    if {$slvt <= $target} {
        break
    }
    set scored [lmap entry $candidates { lreplace $entry 0 0 [output_slack [get_cells [lindex $entry 1]]] }]
    set scored [lsort -real -decreasing -index 0 $scored]
    set batch {}
    foreach entry $scored {
        if {[lindex $entry 0] >= $step && [llength $batch] < $slvt - $target} {
            lappend batch $entry
        }
    }
    foreach part [list $batch [lrange $batch 0 [expr {[llength $batch] / 2 - 1}]]] {
        if {![llength $part]} {
            continue
        }
        swap $part 3
        set setup [worst_of -max]
        set hold [worst_of -min]
        if {$setup >= $setup_floor && $hold >= $hold_floor} {
            break
        }
        swap $part 2
        puts "threshold recovery: step $step ps, [llength $part] cells undone (setup [format %.1f $setup] ps, hold [format %.1f $hold] ps)"
        set part {}
    }
    set done [dict create]
    foreach entry $part {
        dict set done [lindex $entry 1] 1
    }
    set candidates {}
    foreach entry $scored {
        if {![dict exists $done [lindex $entry 1]]} {
            lappend candidates $entry
        }
    }
    set slvt [expr {$slvt - [llength $part]}]
    puts "threshold recovery: step $step ps, [llength $part] cells to LVT, $slvt SLVT left, setup [format %.1f [worst_of -max]] ps, hold [format %.1f [worst_of -min]] ps"
}

extract_parasitics -ext_model_file $::env(RCX_RULES)
scene_slack "recovered"
orfs_write_db $::env(RESULTS_DIR)/5_3_fillcell.odb
