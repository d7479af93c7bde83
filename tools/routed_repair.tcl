# setup and hold repair on the extracted routed layout, with the router's own command
proc routed_repair {hold_margin} {
    repair_routed_timing -setup_margin 0 -hold_margin $hold_margin \
        -extract_args "-ext_model_file $::env(RCX_RULES)"
}
