source [file join [file dirname [info script]] settings.tcl]

# clock gates at the core's centre
# The divider, always-open and idle gates and the register that enables the always-open
# ones sit side by side at the centre, so the clk_core net stays one short trunk and each
# domain's tree starts from the middle of its registers. Left to the placer, the PSN and AC
# gates went to the west and east edges and the root net took three buffer levels.
set block [ord::get_db_block]
set core [$block getCoreArea]
set center_x [expr {([$core xMin] + [$core xMax]) / 2}]
set center_y [expr {([$core yMin] + [$core yMax]) / 2}]

set roots {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^u_clock_reset\.u_[a-z]+_(div|free|idle)\.u_cell$} $name]
        || ([string match u_clock_reset.open_enable* $name] && [[$inst getMaster] isSequential])} {
        lappend roots $inst
    }
}
if {[llength $roots] < 7} { error "clock roots: [llength $roots] gates and enable registers found, at least 7 expected" }

# nearest free sites to the centre
# The centre itself may lie under a memory, so each cell takes the free place nearest to
# it, row by row.
set taken {}
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} continue
    set box [$inst getBBox]
    lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc free_at {x y width height taken} {
    foreach box $taken {
        lassign $box low_x low_y high_x high_y
        if {$x < $high_x && $x + $width > $low_x && $y < $high_y && $y + $height > $low_y} { return 0 }
    }
    return 1
}

proc nearest_place {inst center_x center_y taken} {
    set master [$inst getMaster]
    set width [$master getWidth]
    set height [$master getHeight]
    set best {}
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        set site [[$row getSite] getWidth]
        set row_distance [expr {abs([$box yMin] - $center_y)}]
        if {$best ne "" && $row_distance >= [lindex $best 0]} continue
        set first [expr {[$box xMin] + max(0, ($center_x - [$box xMin]) / $site) * $site}]
        set first [expr {min($first, [$box xMax] - $width)}]
        foreach step {1 -1} {
            for {set x $first} {$x >= [$box xMin] && $x + $width <= [$box xMax]} {incr x [expr {$step * $site}]} {
                set distance [expr {$row_distance + abs($x - $center_x)}]
                if {$best ne "" && $distance >= [lindex $best 0]} break
                if {[free_at $x [$box yMin] $width $height $taken]} {
                    set best [list $distance $x [$box yMin] [$row getOrient]]
                    break
                }
            }
        }
    }
    if {$best eq ""} { error "clock roots: no free place for [$inst getName]" }
    return [lrange $best 1 end]
}

foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $roots] {
    lassign [nearest_place $inst $center_x $center_y $taken] x y orient
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    puts "clock root [$inst getName] at [format %.2f [microns $x]] [format %.2f [microns $y]] um"
}
