# static drop of a placed layout, fed at the M9 pins
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro [dict keys $::env(DROP_MACRO_MW)] {
    read_lef $platform/lef/$macro.lef
}
foreach lib $::env(DROP_LIBS) {
    read_liberty $lib
}
read_def $::env(DROP_DEF)
read_sdc $::env(DROP_SDC)

# wires
source $platform/setRC.tcl
source [file join [file dirname [info script]] .. flow layer_rc.tcl]
estimate_parasitics -placement

# standard-cell power
# Without a workload the cells' power is vectorless, so it is scaled to the full-load
# total given in DROP_CELL_MW. Only its spread over the core comes from the layout.
# Before the tree is built each clock net hangs on its root gate, so the charge of the
# clock nets is moved from their drivers to the clock sinks, where the tree's last
# buffers will stand. Left at the drivers it gave a 126 mV spot on three root gates.
set scene [sta::cmd_scene]
set memories [get_cells -filter "is_memory == 1"]
foreach inst $memories { set memory([[sta::sta_to_db_inst $inst] getName]) 1 }
foreach net [sta::find_all_clk_nets] {
    foreach iterm [$net getITerms] {
        set name [[$iterm getInst] getName]
        if {[$iterm isOutputSignal]} { set clock_driver($name) 1 } else { lappend sinks $name }
    }
}
foreach sink $sinks {
    if {![info exists memory($sink)] && ![info exists clock_driver($sink)]} { set clock_sink($sink) 1 }
}
set cells {}
set cell_total 0.0
set clock_charge 0.0
foreach inst [sta::network_leaf_instances] {
    set name [[sta::sta_to_db_inst $inst] getName]
    if {[info exists memory($name)]} continue
    lassign [sta::instance_power $inst $scene] internal switching leakage total
    if {[info exists clock_driver($name)]} {
        set clock_charge [expr {$clock_charge + $switching}]
        set total [expr {$internal + $leakage}]
    }
    lappend cells [list $name $total]
    set cell_total [expr {$cell_total + $total}]
}
set share [expr {$clock_charge / [array size clock_sink]}]
set cell_total [expr {$cell_total + $clock_charge}]
set scale [expr {$::env(DROP_CELL_MW) * 1e-3 / $cell_total}]
set largest {}
foreach entry $cells {
    lassign $entry name power
    if {[info exists clock_sink($name)]} { set power [expr {$power + $share}] }
    set power [expr {$power * $scale}]
    set_pdnsim_inst_power -inst $name -power $power
    lappend largest [list $name $power]
}
puts [format "standard cells: %d, vectorless %.2f mW (clock nets %.3f mW over %d sinks), scaled by %.3f to %.2f mW" \
    [llength $cells] [expr {$cell_total * 1e3}] [expr {$clock_charge * 1e3}] [array size clock_sink] $scale $::env(DROP_CELL_MW)]
foreach entry [lrange [lsort -real -decreasing -index 1 $largest] 0 4] {
    puts [format "largest cell: %s %.4f mW" [lindex $entry 0] [expr {[lindex $entry 1] * 1e3}]]
}

# macro power
set macro_total 0.0
foreach inst $memories {
    set master [get_property [get_lib_cells -of_objects $inst] name]
    set power [dict get $::env(DROP_MACRO_MW) $master]
    set_pdnsim_inst_power -inst [[sta::sta_to_db_inst $inst] getName] -power [expr {$power * 1e-3}]
    set macro_total [expr {$macro_total + $power}]
}
puts [format "macros: %.2f mW" $macro_total]

# analysis
# The solver shows a drop even with every instance at zero power (up to 21.5 mV at the
# row ends in a payload channel of the grade's trial placement), so each net is solved
# twice: once at the set power and once with every instance at zero as the control. The
# drop of a node is the difference, which holds because the grid is linear.
set out $::env(DROP_OUT)
file mkdir $out
set block [ord::get_db_block]
proc solve {net voltage file} {
    set_pdnsim_net_voltage -net $net -voltage $voltage
    analyze_power_grid -net $net -source_type FULL -voltage_file $file
}
foreach net {VDD VSS} voltage [list $::env(DROP_VOLTS) 0.0] {
    solve $net $voltage $out/$net.voltage.csv
}
foreach inst [$block getInsts] {
    set_pdnsim_inst_power -inst [$inst getName] -power 1e-15
}
foreach net {VDD VSS} voltage [list $::env(DROP_VOLTS) 0.0] {
    solve $net $voltage $out/$net.control.csv
}

# worst node of each net
proc voltages {file} {
    set handle [open $file]
    gets $handle
    set result {}
    while {[gets $handle line] >= 0} {
        lassign [split $line ,] inst terminal layer x y voltage
        dict set result $inst [list $layer $x $y $voltage]
    }
    close $handle
    return $result
}
set summary [open $out/summary.txt w]
foreach net {VDD VSS} supply [list $::env(DROP_VOLTS) 0.0] {
    set loaded [voltages $out/$net.voltage.csv]
    set control [voltages $out/$net.control.csv]
    set worst {}
    set worst_drop -1.0
    set worst_raw 0.0
    set worst_control 0.0
    set nodes [open $out/$net.drop.csv w]
    puts $nodes "instance,layer,x,y,drop_mv"
    dict for {inst node} $loaded {
        lassign $node layer x y voltage
        set base [lindex [dict get $control $inst] 3]
        set drop [expr {abs($voltage - $base)}]
        set worst_raw [expr {max($worst_raw, abs($supply - $voltage))}]
        set worst_control [expr {max($worst_control, abs($supply - $base))}]
        puts $nodes [format "%s,%s,%s,%s,%.3f" $inst $layer $x $y [expr {$drop * 1e3}]]
        if {$drop > $worst_drop} {
            set worst_drop $drop
            set worst [list $inst $layer $x $y]
        }
    }
    close $nodes
    puts $summary [format "%s worst %.2f mV (%.2f%%) at %s, %s %s %s; solver %.2f mV, control %.2f mV" $net \
        [expr {$worst_drop * 1e3}] [expr {100.0 * $worst_drop / $::env(DROP_VOLTS)}] {*}$worst \
        [expr {$worst_raw * 1e3}] [expr {$worst_control * 1e3}]]
}
close $summary
puts [read [open $out/summary.txt]]
