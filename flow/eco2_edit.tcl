source $::env(SCRIPTS_DIR)/load.tcl
load_design 7_0_start.odb 7_0_start.sdc
source $::env(ECO_SELECT)

set block [ord::get_db_block]
set db [ord::get_db]

# objects of the edit, as the netlist query named them
proc eco_net {name} {
    global block nets
    if {[dict exists $nets $name]} {
        return [dict get $nets $name]
    }
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "ECO: net $name is not in the routed layout"
    }
    return $net
}
proc eco_inst {name} {
    global block
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "ECO: instance $name is not in the routed layout"
    }
    return $inst
}

source $::env(FASTROUTE_TCL)
global_route -start_incremental

# new select cells
set nets [dict create]
set insts [dict create]
set new_insts {}
foreach cell $eco_cells {
    lassign $cell name master_name
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "ECO: no master $master_name"
    }
    set inst [odb::dbInst_create $block $master eco2_$name]
    lappend new_insts $inst
    dict set insts $name $inst
}
foreach connection $eco_connections {
    lassign $connection name pin net_name
    if {[string match select* $net_name] && ![dict exists $nets $net_name]} {
        dict set nets $net_name [odb::dbNet_create $block eco2_$net_name]
    }
}
set touched {}
foreach connection $eco_connections {
    lassign $connection name pin net_name
    set net [eco_net $net_name]
    [[dict get $insts $name] findITerm $pin] connect $net
    lappend touched [$net getName]
}

# sinks of the old selects, and the cache test selects
foreach move $eco_moves {
    lassign $move name pin net_name
    set iterm [[eco_inst $name] findITerm $pin]
    set old [$iterm getNet]
    lappend touched [$old getName]
    $iterm disconnect
    set net [eco_net $net_name]
    $iterm connect $net
    lappend touched [$net getName]
}

# old select drivers, and the cells that then drive nothing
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
set anchor [eco_inst [lindex $eco_removed 0]]
lassign [$anchor getLocation] anchor_x anchor_y
foreach name $eco_removed {
    set inst [eco_inst $name]
    set outputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend outputs [$iterm getNet]
        }
    }
    foreach net $outputs {
        sweep $net
    }
}
foreach net_name [lsort -unique $touched] {
    if {[$block findNet $net_name] ne "NULL"} {
        sweep [$block findNet $net_name]
    }
}
set kept {}
foreach name [lsort -unique $touched] {
    if {[$block findNet $name] ne "NULL"} {
        lappend kept $name
    }
}
set touched $kept
puts "ECO edit: [llength $new_insts] cells added, [llength $removed] removed, [llength $touched] nets touched"
foreach line $removed {
    puts "ECO removed: $line"
}
orfs_write_db $::env(RESULTS_DIR)/7_1_edit.odb

# placement
# The new cells start at the old next-pair select. Fillers at least as wide as the widest
# new cell give way, nearest first, until twice the new cells' width is free, and only the
# new cells move in legalization.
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
