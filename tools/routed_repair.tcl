# setup and hold repair on the extracted routed layout, with the router's own command
# Cells named in setup_only_cells are taken by a first pass of setup repair alone, and are
# barred from the pass that repairs hold.
proc routed_repair {hold_margin {setup_only_cells ""}} {
    set extract "-ext_model_file $::env(RCX_RULES)"
    if {$setup_only_cells ne ""} {
        unset_dont_use $setup_only_cells
        repair_routed_timing -setup_margin 0 -skip_hold -extract_args $extract
        set_dont_use $setup_only_cells
    }
    repair_routed_timing -setup_margin 0 -hold_margin $hold_margin -extract_args $extract
}
