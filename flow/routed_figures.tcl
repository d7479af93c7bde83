# figures of the routed layout on its extracted wires, each corner with its own reading
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
source [file join [file dirname [info script]] layer_rc.tcl]
foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
set ::figures_stage 6_final
source [file join [file dirname [info script]] stage_figures.tcl]
