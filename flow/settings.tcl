# floorplan settings, shared by the hooks and the floorplan check
proc setting {name} {
    if {![info exists ::flow_settings]} {
        set file [open $::env(FLOW_SETTINGS)]
        foreach line [split [read $file] "\n"] {
            set line [string trim [regsub {#.*} $line ""]]
            if {$line ne ""} { set ::flow_settings([lindex $line 0]) [lrange $line 1 end] }
        }
        close $file
    }
    return $::flow_settings($name)
}

proc microns {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {value} {
    return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}
