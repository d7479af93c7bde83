foreach lib $::env(POWER_LIBS) {
    read_liberty $lib
}
read_verilog $::env(POWER_NETLIST)
link_design $::env(POWER_TOP)

read_sdc $::env(POWER_SDC)
read_spef $::env(POWER_SPEF)

read_saif -scope $::env(POWER_SCOPE) $::env(POWER_ACTIVITY)

set report $::env(POWER_REPORT)
report_activity_annotation > $report
report_power -digits 6 >> $report

# macro power by instance
set macros [get_cells -filter "is_memory == 1"]
report_power -instances $macros -digits 6 >> $report
