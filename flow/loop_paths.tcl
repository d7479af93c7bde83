# the context read-modify-write and free-list loops of one saved stage
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(PATHS_STAGE).odb $::env(PATHS_STAGE).sdc
if {$::env(PATHS_STAGE) eq "6_final"} {
    read_spef -corner slow $::env(RESULTS_DIR)/6_final.spef
    read_spef -corner fast $::env(RESULTS_DIR)/6_final.spef
} elseif {[string match 5_* $::env(PATHS_STAGE)] || [string match 6_* $::env(PATHS_STAGE)]} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}

# context loop: the files' read data is registered in cur, and the update stage works from
# cur or from the forwarded last write, back to the files' write pins and the forwarding
# register
set files [get_cells {u_reassembly.g_context_file*u_regfile}]
set read_data [get_cells {u_reassembly.u_context.cur*}]
set forward [get_cells {u_reassembly.u_context.lw_data*}]
set file_inputs [get_pins -of_objects $files -filter "direction == input"]
set forward_data [get_pins -of_objects $forward -filter "direction == input"]

# free-list loop: the free caches' registers through the writer's pop and push and back
set caches [get_cells {u_buffer_manager.g_pair*u_cache.*}]

set out $::env(PATHS_OUT)
report_checks -path_delay max -corner slow -from $files -to $read_data \
    -format full_clock_expanded -digits 1 > $out
report_checks -path_delay max -corner slow -from [concat $read_data $forward] -to [concat $file_inputs $forward_data] \
    -format full_clock_expanded -digits 1 >> $out
report_checks -path_delay max -corner slow -from $caches -to $caches \
    -format full_clock_expanded -digits 1 >> $out

# local skew of the context loop: late clock arrival at the sinks, slow corner with derates
set sinks [get_pins -of_objects [concat $files $read_data $forward] -filter "is_clock == 1"]
set arrivals [lsort -real [lmap pin $sinks {get_property $pin arrival_max_rise}]]
set leaf_nets [lsort -unique [lmap pin $sinks {get_full_name [get_nets -of_objects $pin]}]]
set spread [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]
set report [open $out a]
puts $report [format "context loop clock pins %d on %d leaf nets: late arrival %.1f to %.1f ps, spread %.1f ps" \
    [llength $sinks] [llength $leaf_nets] [lindex $arrivals 0] [lindex $arrivals end] $spread]
close $report
