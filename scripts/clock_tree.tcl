set_thread_count $::env(CLOCK_TREE_THREADS)

foreach lef $::env(CLOCK_TREE_LEFS) {
    read_lef $lef
}
foreach liberty $::env(CLOCK_TREE_LIBS) {
    read_liberty $liberty
}
read_def $::env(CLOCK_TREE_DEF)
read_spef $::env(CLOCK_TREE_SPEF)
report_parasitic_annotation -report_unannotated
read_sdc $::env(CLOCK_TREE_SDC)
set_propagated_clock [all_clocks]

# The SDC's OCV derates are taken off, because early and late derates on the same buffers
# would count up to 10% of the insertion delay as skew. Early arrivals still see the kit's
# smaller pin capacitances (capacitance ranges in the Liberty files).
unset_timing_derate

# Pin arrivals are read only after a full timing update, because OpenROAD crashes on them before.
report_worst_slack -max

set out [open $::env(CLOCK_TREE_OUT) w]

# spoiled tree for the fault test
if {$::env(CLOCK_TREE_FAULT) eq "late-leaf"} {
    foreach sink [all_registers -clock_pins] {
        if {[string match u_psn_tx.u_gear.port_data* [get_full_name $sink]]} break
    }
    set driver [get_pins -of_objects [get_nets -of_objects $sink] -filter "direction == output"]
    set buffer [get_cells -of_objects $driver]
    set_timing_derate -early 5.0 -cell_delay $buffer
    set_timing_derate -late 5.0 -cell_delay $buffer
    puts $out "fault\t[get_full_name $buffer]"
}

# register clock pins
foreach pin [all_registers -clock_pins] {
    set clocks [get_property $pin clocks]
    set names [lsort [get_full_name $clocks]]
    set edge [expr {[llength $clocks] ? [sta::time_sta_ui [lindex [[lindex $clocks 0] waveform] 0]] : 0}]
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {[string is double -strict $early] && [string is double -strict $late]} {
        set early [expr {$early - $edge}]
        set late [expr {$late - $edge}]
    }
    set instance [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set macro [[$instance getMaster] isBlock]
    puts $out [join [list pin [join $names ,] $macro $early $late [get_full_name $pin]] \t]
}

# crossing paths
# Skew depends only on the launch and capture registers, so every register pair that a
# crossing path joins is listed: all startpoints in the fan-in of each crossing endpoint.
foreach {from to} {clk_core clk_psn clk_psn clk_core clk_core clk_ac clk_ac clk_core} {
    set endpoints {}
    foreach delay {max min} {
        foreach end [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $delay \
                         -group_path_count 1000000 -endpoint_path_count 1] {
            set pin [[$end path] pin]
            dict set endpoints [get_full_name $pin] $pin
        }
    }
    dict for {name pin} $endpoints {
        if {[string first / $name] < 0} {
            puts $out [join [list port $from $to $name] \t]
            continue
        }
        foreach start [get_fanin -to $pin -flat -startpoints_only -trace_arcs enabled] {
            puts $out [join [list pair $from $to [get_full_name $start] $name] \t]
        }
    }
}

puts $out "end"
close $out
