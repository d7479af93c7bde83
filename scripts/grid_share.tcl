# routing tracks that the supply nets block, in the core and over the memories
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram7_256x32 fakeregfile_64x64 fakeram_256x64 fakeram7_64x28} {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(SHARE_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set core [$block getCoreArea]

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

# supply shapes by layer, via pads included
array set shapes {}
foreach net [$block getNets] {
    if {![$net isSpecial] || [$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia]} {
                lappend shapes([[$sbox getTechLayer] getName]) [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
                continue
            }
            set via [$sbox getTechVia]
            if {$via eq "NULL"} { set via [$sbox getBlockVia] }
            lassign [$sbox getViaXY] x y
            foreach box [$via getBoxes] {
                set layer [$box getTechLayer]
                if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
                lappend shapes([$layer getName]) [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                    [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
            }
        }
    }
}

proc merge {intervals} {
    set merged {}
    foreach interval [lsort -integer -index 0 $intervals] {
        lassign $interval low high
        if {[llength $merged] && $low <= [lindex $merged end 1]} {
            lset merged end 1 [expr {max([lindex $merged end 1], $high)}]
        } else {
            lappend merged [list $low $high]
        }
    }
    return $merged
}

proc overlap {intervals others} {
    set length 0
    foreach interval $intervals {
        foreach other $others {
            set low [expr {max([lindex $interval 0], [lindex $other 0])}]
            set high [expr {min([lindex $interval 1], [lindex $other 1])}]
            if {$high > $low} { incr length [expr {$high - $low}] }
        }
    }
    return $length
}

# blocked track length
# A track is blocked where a supply shape lies closer to it than the wide-metal spacing
# plus half a minimum wire.
set report [open $::env(SHARE_OUT) w]
puts $report "layer tracks core_pct memories_pct"
foreach name {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
    set layer [$tech findLayer $name]
    set grid [$block findTrackGrid $layer]
    if {$grid eq "NULL"} continue
    set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
    if {$horizontal} {
        set positions [$grid getGridY]
        lassign [list [$core yMin] [$core yMax] [$core xMin] [$core xMax]] low high start end
    } else {
        set positions [$grid getGridX]
        lassign [list [$core xMin] [$core xMax] [$core yMin] [$core yMax]] low high start end
    }
    set tracks [lsort -integer -unique [lmap track $positions { expr {$track >= $low && $track <= $high ? $track : [continue]} }]]
    set count [llength $tracks]
    set width [$layer getWidth]
    set reach [expr {[$layer getSpacing [expr {4 * $width}] 0] + $width / 2}]
    array unset blocked
    foreach box [expr {[info exists shapes($name)] ? $shapes($name) : {}}] {
        lassign $box x1 y1 x2 y2
        if {$horizontal} { lassign [list $y1 $y2 $x1 $x2] across_low across_high along_low along_high } \
        else { lassign [list $x1 $x2 $y1 $y2] across_low across_high along_low along_high }
        set along_low [expr {max($along_low, $start)}]
        set along_high [expr {min($along_high, $end)}]
        if {$along_high <= $along_low} continue
        set first 0
        set last $count
        while {$first < $last} {
            set middle [expr {($first + $last) / 2}]
            if {[lindex $tracks $middle] <= $across_low - $reach} { set first [expr {$middle + 1}] } else { set last $middle }
        }
        for {set k $first} {$k < $count && [lindex $tracks $k] < $across_high + $reach} {incr k} {
            lappend blocked($k) [list $along_low $along_high]
        }
    }
    set core_blocked 0
    set memory_blocked 0
    set memory_length 0
    for {set k 0} {$k < $count} {incr k} {
        set track [lindex $tracks $k]
        set spans {}
        foreach macro $macros {
            lassign $macro x1 y1 x2 y2
            if {$horizontal && $track >= $y1 && $track <= $y2} { lappend spans [list $x1 $x2] }
            if {!$horizontal && $track >= $x1 && $track <= $x2} { lappend spans [list $y1 $y2] }
        }
        set spans [merge $spans]
        foreach span $spans { incr memory_length [expr {[lindex $span 1] - [lindex $span 0]}] }
        if {![info exists blocked($k)]} continue
        set merged [merge $blocked($k)]
        foreach interval $merged { incr core_blocked [expr {[lindex $interval 1] - [lindex $interval 0]}] }
        incr memory_blocked [overlap $merged $spans]
    }
    set core_length [expr {double($count) * ($end - $start)}]
    puts $report [format "%s %d %.1f %.1f" $name $count [expr {100.0 * $core_blocked / $core_length}] \
        [expr {$memory_length ? 100.0 * $memory_blocked / $memory_length : 0.0}]]
}
close $report
