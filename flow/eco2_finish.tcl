source $::env(SCRIPTS_DIR)/load.tcl
load_design 7_4_route.odb 7_0_start.sdc

# both modes, as in the routed ECO of the release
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
    set worst 1e9
    foreach scene [get_scenes *] {
        set setup [worst_slack -max -scene $scene]
        set hold [worst_slack -min -scene $scene]
        puts "$label [get_name $scene]: setup [format %.1f $setup], hold [format %.1f $hold]"
        set worst [expr {min($worst, $setup, $hold - $::env(ROUTED_HOLD_MARGIN))}]
    }
    return $worst
}

# repair only where the edit cost slack
# The release met both modes at every corner, so a repair runs only if the new cells
# leave a setup miss or hold under the routed margin.
extract_parasitics -ext_model_file $::env(RCX_RULES)
if {[scene_slack "routed ECO"] < 0} {
    routed_repair $::env(ROUTED_HOLD_MARGIN)
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    scene_slack "repaired"
}
orfs_write_db $::env(RESULTS_DIR)/7_5_repair.odb

# fill
# Only the gaps left beside the new cells are empty, so only they get fillers.
filler_placement -prefix ECO2_FILLER_ $::env(FILL_CELLS)
check_placement
orfs_write_db $::env(RESULTS_DIR)/7_6_fill.odb
