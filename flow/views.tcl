# timing model of one corner, or the constraints of one mode, on the routed layout
set corner $::env(VIEW_CORNER)
set work $::env(VIEW_WORK)
file mkdir $work

define_corners $corner
foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $library
}
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
set ::clock_tree_built 1

if {[info exists ::env(VIEW_CONSTRAINTS)]} {
    # constraints with the port budgets resolved
    # The mode's SDC is read whole, drivers included, as sign-off reads it at this corner.
    # write_sdc then gives each port delay its reference pin by name, so the file reads
    # without the sign-off helper that the SDC sources.
    read_sdc $::env(VIEW_SDC)
    set_propagated_clock [all_clocks]
    write_sdc $::env(VIEW_CONSTRAINTS).new
    file rename -force $::env(VIEW_CONSTRAINTS).new $::env(VIEW_CONSTRAINTS)
} else {
    # constraints of the mode without the port drivers
    # The set_driving_cell lines are left out, so that no arc of the model can hold a driver
    # that the chip top replaces with its own.
    set source [open $::env(VIEW_SDC)]
    set constraints [open $work/$::env(DESIGN_NAME)_$::env(VIEW_MODE)_$corner.sdc w]
    foreach line [split [read $source] "\n"] {
        if {![regexp {^\s*set_driving_cell\s} $line]} { puts $constraints $line }
    }
    close $source
    close $constraints

    # port budgets from the tree's mean arrival
    read_sdc $work/$::env(DESIGN_NAME)_$::env(VIEW_MODE)_$corner.sdc
    set_propagated_clock [all_clocks]

    # timing model
    set model $::env(VIEW_LIB)
    write_timing_model -corner $corner -library_name [file rootname [file tail $model]] \
        -cell_name $::env(DESIGN_NAME) $model.new
    file rename -force $model.new $model

    # abstract
    if {[info exists ::env(VIEW_LEF)]} {
        write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF).new
        file rename -force $::env(VIEW_LEF).new $::env(VIEW_LEF)
    }
}
