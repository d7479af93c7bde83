report_cts -out_file $::env(REPORTS_DIR)/4_cts_tree.txt

# memories onto the register tree
# The leaves are the nets that drive registers of the memory's clock without inversion.
proc tree_leaves {root} {
    set leaves {}
    set frontier [list [list $root 0]]
    while {[llength $frontier]} {
        set next {}
        foreach entry $frontier {
            lassign $entry net inverted
            set registers 0
            foreach iterm [$net getITerms] {
                if {[$iterm getIoType] ne "INPUT"} continue
                set master [[$iterm getInst] getMaster]
                if {[$master isSequential]} {
                    incr registers
                } elseif {[regexp {^(BUF|INV|HB)} [$master getName] -> kind]} {
                    set output [[$iterm getInst] findITerm Y]
                    if {[$output getNet] ne "NULL"} {
                        lappend next [list [$output getNet] [expr {$inverted ^ ($kind eq "INV")}]]
                    }
                }
            }
            if {$registers && !$inverted} { lappend leaves $net }
        }
        set frontier $next
    }
    return $leaves
}

proc pin_centers {net} {
    set centers {}
    foreach iterm [$net getITerms] {
        set box [[$iterm getInst] getBBox]
        lappend centers [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    return $centers
}

proc memory_buffer {iterm leaf location} {
    set block [ord::get_db_block]
    foreach pin [$leaf getITerms] {
        if {[$pin getIoType] eq "OUTPUT"} { set driver [$pin getInst] }
    }
    set parent [[$driver findITerm A] getNet]
    set macro [[$iterm getInst] getBBox]
    lassign $location x y
    set step [dbu 3.0]
    if {$x - [$macro xMin] < [$macro xMax] - $x} {
        set x [expr {[$macro xMin] - $step}]
    } else {
        set x [expr {[$macro xMax] + $step}]
    }
    set buffer [odb::dbInst_create $block [$driver getMaster] "clkbuf_memory_[llength $::memory_buffers]"]
    set net [odb::dbNet_create $block "clknet_memory_[llength $::memory_buffers]"]
    $net setSigType CLOCK
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    lappend ::memory_buffers $buffer
    return $net
}

source [file join [file dirname [info script]] settings.tcl]
set ::memory_buffers {}
set block [ord::get_db_block]
set report [open $::env(REPORTS_DIR)/4_memory_clocks.txt w]
foreach entry $::memory_clock_pins {
    lassign $entry iterm root_name
    if {![info exists leaves($root_name)]} {
        set leaves($root_name) [tree_leaves [$block findNet $root_name]]
        if {![llength $leaves($root_name)]} { error "clock tree: no register leaf under $root_name" }
        foreach leaf $leaves($root_name) { set centers([$leaf getName]) [pin_centers $leaf] }
    }
    lassign [$iterm getAvgXY] found pin_x pin_y
    if {!$found} { error "clock tree: [[$iterm getInst] getName] has no clock pin shape" }
    set best ""
    foreach leaf $leaves($root_name) {
        foreach center $centers([$leaf getName]) {
            set distance [expr {abs([lindex $center 0] - $pin_x) + abs([lindex $center 1] - $pin_y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $leaf
                set best_distance $distance
            }
        }
    }
    # Each memory gets a leaf buffer of its own beside its pin, fed from the nearest leaf's
    # parent net: a memory clock pin (25 fF) loads a leaf as much as forty registers do, and
    # the TX tables lie over 20 um from every leaf.
    set memory [[$iterm getInst] getName]
    if {![info exists memory_nets($memory)]} {
        set memory_nets($memory) [memory_buffer $iterm $best [list $pin_x $pin_y]]
    }
    $iterm connect $memory_nets($memory)
    puts $report "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] [$memory_nets($memory) getName] beside [$best getName], [format %.1f [expr {$best_distance / double([$block getDbUnitsPerMicron])}]] um"
}
close $report

# constraints against the built tree
set ::clock_tree_built 1
source $::env(BACKEND_SDC_FILE)
# scan enable switching
# Under its case analysis the scan enable's tree carries no slew, so no repair would see its
# weak drivers; the flow times it as a switching net in mode func, which times the chains'
# shift paths against the functional clocks as well.
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set ::figures_stage 4_cts_built
source [file join [file dirname [info script]] stage_figures.tcl]

# cells for setup repair only
# A grade may name cells (SETUP_ONLY_CELLS) that only setup repair takes. They stay barred
# for every other step, so hold repair keeps to the other flavours.
set ::setup_only_cells [expr {[info exists ::env(SETUP_ONLY_CELLS)] ? $::env(SETUP_ONLY_CELLS) : ""}]
proc repair_setup_and_hold {} {
    if {$::setup_only_cells eq ""} {
        repair_timing_helper
        return
    }
    unset_dont_use $::setup_only_cells
    repair_timing_helper -setup
    set_dont_use $::setup_only_cells
    repair_timing_helper -hold
}

repair_setup_and_hold
detailed_placement

# hold in mode shift
# In shift one clock reaches every flop, so the reset inputs, the hclk crossings and the
# chains themselves need hold of their own. The shift constraints replace those of mode func
# for the repair, and mode func is read again after it.
set_mode shift
read_sdc $::env(SHIFT_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -min
repair_timing -hold -hold_margin $::env(SHIFT_HOLD_MARGIN) -verbose
detailed_placement
estimate_parasitics -placement
report_worst_slack -min

# both modes together
# The shift mode keeps the corners' scenes, and mode func gets a scene at each corner, so
# the last repair sees setup and hold in both modes. The scenes must stand before the
# constraints are read, since the port budgets are taken from the clock arrivals.
set_mode func
define_scene func_slow -mode func -liberty $::env(SLOW_LIB_FILES)
define_scene func_fast -mode func -liberty $::env(FAST_LIB_FILES)
set ::func_scenes {slow func_slow fast func_fast}
estimate_parasitics -placement
source $::env(BACKEND_SDC_FILE)
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
foreach scene [get_scenes *] {
    puts "scene [get_name $scene]: setup [worst_slack -max -scene $scene], hold [worst_slack -min -scene $scene]"
}
repair_setup_and_hold
detailed_placement
check_placement -verbose
estimate_parasitics -placement
foreach scene [get_scenes *] {
    puts "scene [get_name $scene]: setup [worst_slack -max -scene $scene], hold [worst_slack -min -scene $scene]"
}

estimate_parasitics -placement
set ::figures_stage 4_cts
source [file join [file dirname [info script]] stage_figures.tcl]
