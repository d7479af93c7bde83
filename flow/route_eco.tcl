source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc

# both modes
# As at the tree, mode shift takes the corners' scenes and mode func gets its own, so the
# repair on extracted wires keeps shift hold as well as func setup and hold.
set ::clock_tree_built 1
set_mode shift
read_sdc $::env(SHIFT_SDC_FILE)
set_propagated_clock [all_clocks]
set_mode func
define_scene func_slow -mode func -liberty $::env(SLOW_LIB_FILES)
define_scene func_fast -mode func -liberty $::env(FAST_LIB_FILES)
source $::env(BACKEND_SDC_FILE)
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] layer_rc.tcl]
source [file join [file dirname [info script]] .. tools routed_repair.tcl]

proc scene_slack {label} {
    foreach scene [get_scenes *] {
        puts "$label [get_name $scene]: setup [format %.1f [worst_slack -max -scene $scene]], hold [format %.1f [worst_slack -min -scene $scene]]"
    }
}

# repair on the extracted layout
extract_parasitics -ext_model_file $::env(RCX_RULES)
scene_slack "routed"
routed_repair $::env(ROUTED_HOLD_MARGIN) [expr {[info exists ::env(SETUP_ONLY_CELLS)] ? $::env(SETUP_ONLY_CELLS) : ""}]
extract_parasitics -ext_model_file $::env(RCX_RULES)
scene_slack "repaired"

# fill
filler_placement $::env(FILL_CELLS)
check_placement
orfs_write_db $::env(RESULTS_DIR)/5_3_fillcell.odb
