# the context read-modify-write and free-list loops of one saved stage
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(PATHS_STAGE).odb $::env(PATHS_STAGE).sdc
if {[string match 5_* $::env(PATHS_STAGE)] || [string match 6_* $::env(PATHS_STAGE)]} {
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
