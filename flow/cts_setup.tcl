# clock wires
# The platform estimates clock wires at 51 ohm/um, while M5, near which the tree is routed,
# has 19.
set_wire_rc -clock -layer M5

# memories off the clock net
# The tree is built for the registers alone, and each memory is hung on it afterwards with a
# leaf buffer of its own (cts_repair.tcl).
set ::memory_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![string match *clk [[$iterm getMTerm] getName]]} continue
        lappend ::memory_clock_pins [list $iterm [$net getName]]
        $iterm disconnect
    }
}
puts "clock tree: [llength $::memory_clock_pins] memory clock pins taken off their nets"
