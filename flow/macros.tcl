source [file join [file dirname [info script]] settings.tcl]

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x [microns [$core xMin]]
set core_y [microns [$core yMin]]
set core_width [expr {[microns [$core xMax]] - $core_x}]
set core_height [expr {[microns [$core yMax]] - $core_y}]
set halo [setting halo]
set channel [setting channel]
set gap [expr {2 * $halo}]

proc memories {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} { lappend found [list [$inst getName] $inst] }
    }
    return [lmap entry [lsort -dictionary -index 0 $found] { lindex $entry 1 }]
}

proc size_of {inst} {
    set master [$inst getMaster]
    return [list [microns [$master getWidth]] [microns [$master getHeight]]]
}

# nearest source port
# Walks the fan-in of the memory's data inputs, cell by cell, and gives the depth at which
# each port prefix is first met. Clock pins are left out: through the idle gates' enables
# every clock reaches the rx valid ports.
proc data_input {iterm} {
    return [expr {[$iterm isInputSignal] && ![string match -nocase *clk [[$iterm getMTerm] getName]]}]
}

proc source_depths {inst prefixes limit} {
    set depths {}
    set frontier [lmap iterm [$inst getITerms] { expr {[data_input $iterm] ? $iterm : [continue]} }]
    set seen([$inst getName]) 1
    for {set depth 1} {$depth <= $limit && [llength $frontier]} {incr depth} {
        set next {}
        foreach iterm $frontier {
            set net [$iterm getNet]
            if {$net eq "NULL" || [info exists visited([$net getName])]} continue
            set visited([$net getName]) 1
            foreach bterm [$net getBTerms] {
                foreach prefix $prefixes {
                    if {[string match $prefix* [$bterm getName]] && ![dict exists $depths $prefix]} {
                        dict set depths $prefix $depth
                    }
                }
            }
            foreach driver [$net getITerms] {
                if {![$driver isOutputSignal]} continue
                set cell [$driver getInst]
                if {[info exists seen([$cell getName])]} continue
                set seen([$cell getName]) 1
                foreach input [$cell getITerms] {
                    if {[data_input $input]} { lappend next $input }
                }
            }
        }
        if {[dict size $depths] == [llength $prefixes]} break
        set frontier $next
    }
    return $depths
}

proc place {inst x y orientation} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set site [[lindex [$block getRows] 0] getSite]
    set site_width [microns [$site getWidth]]
    set row_height [microns [$site getHeight]]
    set x [expr {[microns [$core xMin]] + round($x / $site_width) * $site_width}]
    set y [expr {[microns [$core yMin]] + round($y / $row_height) * $row_height}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
    puts "macro: [$inst getName] ([[$inst getMaster] getName]) at $x $y $orientation"
}

# roles
set payload [memories fakeram_256x128]
set pointers [memories fakeram7_256x32]
set contexts [memories fakeregfile_64x64]
set completion [memories fakeram7_64x28]
set tx_tables {}
set rx_tables {}
foreach table [memories fakeram_256x64] {
    set depths [source_depths $table {psn_rx ac_rx} 40]
    set psn [expr {[dict exists $depths psn_rx] ? [dict get $depths psn_rx] : 1000}]
    set ac [expr {[dict exists $depths ac_rx] ? [dict get $depths ac_rx] : 1000}]
    puts "macro: [$table getName] is [expr {$psn == 1000 ? "not" : "$psn cells"}] from psn_rx and [expr {$ac == 1000 ? "not" : "$ac cells"}] from ac_rx"
    if {$ac < $psn} { lappend tx_tables $table } else { lappend rx_tables $table }
}
foreach {role count} [list payload 8 pointers 2 contexts 4 completion 1 tx_tables 2 rx_tables 2] {
    if {[llength [set $role]] != $count} { error "macros: [llength [set $role]] $role found, $count expected" }
}

# west group: rx tables flush with the south edge, contexts above them
set x [setting west_margin]
set y 0.0
set column_width 0.0
foreach memory [concat $rx_tables $contexts] {
    lassign [size_of $memory] width height
    if {$y + $height > $core_height} {
        set x [expr {$x + $column_width + [setting group_gap]}]
        set y 0.0
    }
    place $memory $x $y R0
    set column_width [expr {max($column_width, $width)}]
    set y [expr {$y + $height + $gap}]
}
set x [expr {$x + $column_width + [setting group_gap]}]

# payload array
# Each pair stands two by two around a vertical channel, flush with the south edge: the
# left column mirrored, so that the pins of all four face the channel, and the pair's
# pointer memory at the channel's top.
lassign [size_of [lindex $payload 0]] bank_width bank_height
set column_top [expr {2 * $bank_height + $gap}]
foreach pair {0 1} {
    set banks [lrange $payload [expr {4 * $pair}] [expr {4 * $pair + 3}]]
    set right [expr {$x + $bank_width + $channel}]
    place [lindex $banks 0] $x 0.0 MY
    place [lindex $banks 1] $x [expr {$bank_height + $gap}] MY
    place [lindex $banks 2] $right 0.0 R0
    place [lindex $banks 3] $right [expr {$bank_height + $gap}] R0
    set pointer [lindex $pointers $pair]
    lassign [size_of $pointer] pointer_width pointer_height
    set pointer_x [expr {$x + $bank_width + ($channel - $pointer_width) / 2}]
    place $pointer $pointer_x [expr {$column_top + $gap}] R0
    set pointer_right($pair) [expr {$pointer_x + $pointer_width}]
    set right_column($pair) $right
    set x [expr {$right + $bank_width + [setting pair_gap]}]
}

# completion queue beside the first pointer memory
place [lindex $completion 0] [expr {max($right_column(0), $pointer_right(0) + $gap)}] [expr {$column_top + $gap}] R0

# tx tables in the fragmenter band, north-east, flush with the north edge
set x [expr {$pointer_right(1) + $gap}]
foreach table $tx_tables {
    lassign [size_of $table] width height
    place $table $x [expr {$core_height - $height}] R0
    set x [expr {$x + $width + $gap}]
}
set east_clearance [expr {$core_width - ($x - $gap)}]
if {$east_clearance < [setting edge_clearance]} {
    error "macros: the tx tables end [format %.1f $east_clearance] um from the east edge"
}
