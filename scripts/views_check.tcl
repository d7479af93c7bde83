foreach liberty $::env(VIEWS_CHECK_LIBS) {
    read_liberty $liberty
}
read_verilog $::env(VIEWS_CHECK_NETLIST)
link_design $::env(VIEWS_CHECK_TOP)
read_spef $::env(VIEWS_CHECK_SPEF)

# constraints of the mode
# A failing command stops read_sdc, so its message is printed and the checks below still run.
puts "views-check: read"
set failed [catch {read_sdc $::env(VIEWS_CHECK_SDC)} message]
puts "views-check: done $failed [string map {"\n" " "} $message]"

set names {}
foreach clock [all_clocks] {
    lappend names [get_name $clock]
}
puts "views-check: clocks [lsort $names]"

# reference pins of the port delays
set references [open $::env(VIEWS_CHECK_REFERENCES)]
foreach name [split [read $references] "\n"] {
    if {$name eq ""} continue
    set pin [get_pins -quiet $name]
    set register [expr {[llength $pin] == 1 ? [get_property $pin is_register_clock] : 0}]
    puts "views-check: reference $name $register"
}
close $references
