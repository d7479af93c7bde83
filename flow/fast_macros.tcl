source [file join [file dirname [info script]] macros.tcl]

# pair 0's pointer memory
# Its writer and its pointer-write selects lie east of it, so its pins face east and the
# nets to them no longer cross it on M6.
set pointer [lindex $pointers 0]
lassign [$pointer getLocation] pointer_x pointer_y
$pointer setPlacementStatus PLACED
place_macro -macro_name [$pointer getName] -location [list [microns $pointer_x] [microns $pointer_y]] -orientation MY
$pointer setPlacementStatus FIRM
puts "macro: [$pointer getName] turned to MY"
