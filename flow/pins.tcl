source [file join [file dirname [info script]] settings.tcl]

# pin order
# Each side's file lists ports in order along the edge; a bus is placed bit 0 first.
proc ordered_ports {file} {
    set block [ord::get_db_block]
    set handle [open $file]
    set names {}
    foreach line [split [read $handle] "\n"] {
        set entry [string trim [regsub {#.*} $line ""]]
        if {$entry eq ""} continue
        set bits {}
        foreach bterm [$block getBTerms] {
            set name [$bterm getName]
            if {$name eq $entry} {
                lappend bits [list -1 $name]
            } elseif {[regexp "^${entry}\\\[(\\d+)\\\]$" $name -> index]} {
                lappend bits [list $index $name]
            }
        }
        if {![llength $bits]} { error "pin order: $entry of [file tail $file] names no port" }
        foreach bit [lsort -integer -index 0 $bits] { lappend names [lindex $bit 1] }
    }
    close $handle
    return $names
}

proc on_track {layer_name axis value} {
    set block [ord::get_db_block]
    set grid [$block findTrackGrid [[$block getTech] findLayer $layer_name]]
    lassign [expr {$axis eq "x" ? [$grid getGridPatternX 0] : [$grid getGridPatternY 0]}] origin count step
    set coordinate [dbu $value]
    return [microns [expr {$origin + round(double($coordinate - $origin) / $step) * $step}]]
}

set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set length [setting pin_length]
foreach side {west east north south} {
    set names [ordered_ports $::env(PIN_ORDER_DIR)/$side.txt]
    set count [llength $names]
    if {!$count} continue
    if {$side eq "south"} { error "pin order: the south edge takes no pins" }
    if {$side eq "north"} {
        set layers [setting edge_layers_vertical]
        set low [microns [$core xMin]]
        set high [microns [$core xMax]]
    } else {
        set layers [setting edge_layers_horizontal]
        set low [microns [$core yMin]]
        set high [microns [$core yMax]]
    }
    set step [expr {($high - $low) / $count}]
    for {set index 0} {$index < $count} {incr index} {
        set name [lindex $names $index]
        set layer [lindex $layers [expr {$index % [llength $layers]}]]
        set width [microns [[[$block getTech] findLayer $layer] getWidth]]
        set along [expr {$low + ($index + 0.5) * $step}]
        switch $side {
            west {
                set location [list [expr {[microns [$die xMin]] + $length / 2}] [on_track $layer y $along]]
                set size [list $length $width]
            }
            east {
                set location [list [expr {[microns [$die xMax]] - $length / 2}] [on_track $layer y $along]]
                set size [list $length $width]
            }
            north {
                set location [list [on_track $layer x $along] [expr {[microns [$die yMax]] - $length / 2}]]
                set size [list $width $length]
            }
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
        set placed($name) 1
    }
    puts "pins: $count on the $side edge, [format %.3f $step] um apart"
}

# every port on its edge
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {![info exists placed([$bterm getName])]} { error "pin order: [$bterm getName] is on no edge" }
}
