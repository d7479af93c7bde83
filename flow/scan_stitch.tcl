source [file join [file dirname [info script]] settings.tcl]

# first global placement
# The pins are fixed, so the flow places no cells before this step.
global_placement -density [place_density_with_lb_addon] \
    -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)

set block [ord::get_db_block]
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lassign [$inst getLocation] x y
        lappend flops [list $inst $x $y]
    }
}

# chains by location
# The flops are cut into equal vertical strips, one a chain; each chain runs down the
# strip's west half and back up its east half, so both ends lie near the north pins.
set chains [setting scan_chains]
set flops [lsort -integer -index 1 $flops]
set total [llength $flops]
set handle [open $::env(REPORTS_DIR)/scan_chains.txt w]
for {set chain 0} {$chain < $chains} {incr chain} {
    set strip [lrange $flops [expr {$chain * $total / $chains}] [expr {($chain + 1) * $total / $chains - 1}]]
    set half [expr {[llength $strip] / 2}]
    set order [concat \
        [lsort -integer -decreasing -index 2 [lrange $strip 0 [expr {$half - 1}]]] \
        [lsort -integer -index 2 [lrange $strip $half end]]]
    set order [lmap entry $order { lindex $entry 0 }]

    # no chain ends on a synchronizer's first stage
    if {[string match *sync_meta* [[lindex $order end] getName]]} {
        set order [concat [lrange $order 0 end-2] [lindex $order end] [lindex $order end-1]]
    }

    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $net
    }
    foreach flop $order {
        [$flop findITerm SI] connect $net
        set output [$flop findITerm QN]
        set net [$output getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "[$flop getName]_scan"]
            $output connect $net
        }
    }

    # the scan output leaves its tie cell for the chain's last flop
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set old [$scan_out getNet]
    if {$old ne "NULL"} {
        $scan_out disconnect
        foreach iterm [$old getITerms] {
            set cell [$iterm getInst]
            if {[string match TIELO* [[$cell getMaster] getName]]} { odb::dbInst_destroy $cell }
        }
        if {![llength [$old getITerms]] && ![llength [$old getBTerms]]} { odb::dbNet_destroy $old }
    }
    $scan_out connect $net
    puts $handle "chain $chain [llength $order] [[lindex $order 0] getName] [[lindex $order end] getName]"
}
close $handle
puts "scan: $total flops in $chains chains"
