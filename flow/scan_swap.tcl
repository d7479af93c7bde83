source [file join [file dirname [info script]] settings.tcl]

# exclusions
set exclusions {}
set handle [open $::env(SCAN_EXCLUDE)]
foreach line [split [read $handle] "\n"] {
    set line [string trim [regsub {^#.*} $line ""]]
    if {$line eq ""} continue
    regexp {^(\S+)\s+(.*)$} $line -> pattern reason
    lappend exclusions $pattern $reason
}
close $handle

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findBTerm scan_en]
set enable_net [$scan_enable getNet]
if {$enable_net eq "NULL"} {
    set enable_net [odb::dbNet_create $block scan_en]
    $scan_enable connect $enable_net
}

# scan twins
# Each plain rising-edge flop becomes the scan flop of its size and threshold, with the
# enable on scan_en; scan-in stays open until the chains are stitched after placement.
set swapped 0
set report [open $::env(REPORTS_DIR)/scan_swap.txt w]
foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx(\d)_(ASAP7_75t_\w+)$} [[$inst getMaster] getName] -> size suffix]} continue
    set name [$inst getName]
    set skip ""
    foreach {pattern reason} $exclusions {
        if {[string match $pattern $name]} { set skip $reason; break }
    }
    if {$skip ne ""} {
        puts $report "excluded $name: $skip"
        continue
    }
    set nets {}
    foreach pin {CLK D QN} {
        set iterm [$inst findITerm $pin]
        dict set nets $pin [$iterm getNet]
    }
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block [$db findMaster SDFHx${size}_$suffix] $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$twin findITerm $pin] connect $net }
    }
    [$twin findITerm SE] connect $enable_net
    incr swapped
}
puts $report "swapped $swapped"
close $report
puts "scan: $swapped flops swapped for scan flops"
