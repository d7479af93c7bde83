source $::env(SCRIPTS_DIR)/load.tcl
load_design 7_0_start.odb 7_0_start.sdc
source $::env(ECO_CONE)

set block [ord::get_db_block]
set db [ord::get_db]

# registers of the cones, found by their RTL names
set register_names {}
foreach leaf $eco_leaves {
    lappend register_names [lindex $leaf 1]
}
foreach root $eco_roots {
    lappend register_names [lindex $root 0]
}
set registers [dict create]
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    set cut [string first {$} $name]
    if {$cut > 0 && [lsearch -exact $register_names [string range $name 0 [expr {$cut - 1}]]] >= 0} {
        dict set registers [string range $name 0 [expr {$cut - 1}]] $inst
    }
}
foreach name [lsort -unique $register_names] {
    if {![dict exists $registers $name]} {
        error "ECO: register $name is not in the routed layout"
    }
}

# routes of the nets that the edit touches are updated at the end of the session
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# new cells and their nets
set nets [dict create]
set new_insts {}
foreach cell $eco_cells {
    lassign $cell name master_name
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "ECO: no master $master_name"
    }
    set inst [odb::dbInst_create $block $master eco1_$name]
    lappend new_insts $inst
    dict set insts $name $inst
}
foreach leaf $eco_leaves {
    lassign $leaf name register pin
    set iterm [[dict get $registers $register] findITerm $pin]
    dict set nets $name [$iterm getNet]
}
set touched {}
foreach connection $eco_connections {
    lassign $connection cell pin net
    if {![dict exists $nets $net]} {
        dict set nets $net [odb::dbNet_create $block eco1_$net]
    }
    [[dict get $insts $cell] findITerm $pin] connect [dict get $nets $net]
    lappend touched [[dict get $nets $net] getName]
}

# old cones
# Each register's D input moves to its new cone; the old cone's cells that drive
# nothing then go, back to the registers.
set removed {}
proc sweep {net} {
    global removed touched
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return
        }
    }
    if {[llength [$net getBTerms]] > 0} {
        return
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        odb::dbNet_destroy $net
        return
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isSequential] || [$master getType] ne "CORE"} {
        return
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend inputs [$iterm getNet]
        }
    }
    lappend removed "[$inst getName] [$master getName]"
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    foreach input [lsort -unique $inputs] {
        lappend touched [$input getName]
        sweep $input
    }
}
foreach root $eco_roots {
    lassign $root register net
    set d [[dict get $registers $register] findITerm D]
    set old [$d getNet]
    $d disconnect
    $d connect [dict get $nets $net]
    sweep $old
}
set touched [lsort -unique $touched]
puts "ECO edit: [llength $new_insts] cells added, [llength $removed] removed, [llength $touched] nets touched"
foreach line $removed {
    puts "ECO removed: $line"
}
orfs_write_db $::env(RESULTS_DIR)/7_1_edit.odb

# placement
# The new cells start at the first root register. Fillers at least as wide as the widest
# new cell give way, nearest first, until twice the new cells' width is free, and only the
# new cells move in legalization.
set anchor [dict get $registers [lindex [lindex $eco_roots 0] 0]]
lassign [$anchor getLocation] anchor_x anchor_y
set width 0
set widest 0
foreach inst $new_insts {
    $inst setLocation $anchor_x $anchor_y
    $inst setPlacementStatus PLACED
    incr width [[$inst getMaster] getWidth]
    set widest [expr {max($widest, [[$inst getMaster] getWidth])}]
}
set fillers {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER" && [$master getWidth] >= $widest} {
        lassign [$inst getLocation] x y
        lappend fillers [list [expr {abs($x - $anchor_x) + 4 * abs($y - $anchor_y)}] $inst]
    }
}
set freed 0
set filler_count 0
foreach entry [lsort -integer -index 0 $fillers] {
    if {$freed >= 2 * $width} {
        break
    }
    set inst [lindex $entry 1]
    incr freed [[$inst getMaster] getWidth]
    incr filler_count
    odb::dbInst_destroy $inst
}
puts "ECO placement: $filler_count fillers removed, [expr {$freed / 1000.0}] um freed for [expr {$width / 1000.0}] um of cells"

set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $new_insts $inst] < 0} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement -max_displacement {20 4}
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
foreach inst $new_insts {
    lassign [$inst getLocation] x y
    puts "ECO placed: [$inst getName] [[$inst getMaster] getName] at [expr {$x / 1000.0}] [expr {$y / 1000.0}]"
}
orfs_write_db $::env(RESULTS_DIR)/7_2_place.odb

# routing
# The nets whose pins changed lose their wires and are routed anew; every other wire
# stays, though the router may move a neighbour to make way.
foreach name $touched {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
orfs_write_db $::env(RESULTS_DIR)/7_3_grt.odb

detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1
orfs_write_db $::env(RESULTS_DIR)/7_4_route.odb
