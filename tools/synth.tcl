# gatesyn script: flat netlist of the top for the layout flow and for eqcheck
# Inputs come from the environment that tools/tools.mk sets.
proc words {name} { return [string trim $::env($name)] }

set_thread_count [words SYNTH_THREADS]

read_liberty -dont_use [words SYNTH_DONT_USE] {*}[words SYNTH_LIBS]
read_lef {*}[words SYNTH_LEFS]

# registers stay as written
# The rtl check of sign-off pairs registers by name, and the open-gate enable register
# is constant from reset on, which the default policy would fold away.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_tap_names

set_tie_cells -per_port -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}
set_port_buffer BUFx2_ASAP7_75t_L

read_rtl -top [words SYNTH_TOP] {*}[words SYNTH_RTL]
link_design [words SYNTH_TOP]
read_sdc -read_dir /opt/signoff [words SYNTH_SDC]

# instantiated clock gates and muxes stay as placed
set_dont_touch [get_cells -quiet {u_clock_reset.*u_cell u_clock_reset.*u_select_inv}]
set_dont_touch [get_cells -quiet {u_clock_reset.open_enable*}]

if {[words SYNTH_CLOCK_GATING] ne "0"} {
    set_clock_gating -cells [words SYNTH_CLOCK_GATING] -min_bits 8 -auto \
        -except {u_clock_reset.* *sync_meta* *sync_out*}
}

file mkdir [words SYNTH_STAGES]
synthesize -effort [words SYNTH_EFFORT] -stages [words SYNTH_STAGES]

write_netlist [words SYNTH_NETLIST]
report_cell_usage -flat > [words SYNTH_REPORTS]/cells.txt
report_design_area > [words SYNTH_REPORTS]/area.txt
report_results > [words SYNTH_REPORTS]/results.txt
report_checks -path_count 20 -group_path_count 5 > [words SYNTH_REPORTS]/checks.txt
report_wns > [words SYNTH_REPORTS]/wns.txt
report_tns >> [words SYNTH_REPORTS]/wns.txt
