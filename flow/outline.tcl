source [file join [file dirname [info script]] settings.tcl]

# cell and macro area of the netlist
set cell_area 0.0
set macro_area 0.0
set scan_growth 0.0
set db [ord::get_db]
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^DFFHQNx(\d)_(ASAP7_75t_\w+)$} [$master getName] -> size suffix]} {
        set twin [$db findMaster SDFHx${size}_$suffix]
        set twin_area [expr {[microns [$twin getWidth]] * [microns [$twin getHeight]]}]
        set scan_growth [expr {$scan_growth + $twin_area - $area}]
    }
}

# core size
# Cells grow by their scan twins and by the allowance for hold, port and tree buffers.
set expected [expr {($cell_area + $scan_growth) * (1 + [setting buffer_allowance])}]
foreach lib [$db getLibs] {
    set found [$lib findSite $::env(PLACE_SITE)]
    if {$found ne "NULL"} { set site $found }
}
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]
if {$::env(FROZEN_CORE) ne ""} {
    lassign $::env(FROZEN_CORE) width height
} else {
    set core_area [expr {($expected + $macro_area) / [setting utilization]}]
    set width [expr {sqrt($core_area / [setting aspect])}]
    set height [expr {$width * [setting aspect]}]
}
set width [expr {round($width / $site_width) * $site_width}]
set height [expr {round($height / $row_height) * $row_height}]
set margin [setting core_margin]
set ::env(CORE_AREA) [list $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]
set ::env(DIE_AREA) [list 0 0 [expr {2 * $margin + $width}] [expr {2 * $margin + $height}]]

set report [open $::env(REPORTS_DIR)/outline.txt w]
puts $report "cell_area $cell_area"
puts $report "scan_growth $scan_growth"
puts $report "expected_cell_area $expected"
puts $report "macro_area $macro_area"
puts $report "core_width $width"
puts $report "core_height $height"
puts $report "planned_utilization [expr {($expected + $macro_area) / ($width * $height)}]"
close $report
puts "outline: core $width x $height um, [format %.1f $cell_area] um2 of cells, [format %.1f $scan_growth] of scan growth"
