# picture of a placed layout: macros, cells and pins
foreach lef $::env(PICTURE_LEFS) { read_lef $lef }
read_def $::env(PICTURE_DEF)

proc draw_layout {} {
    gui::clear_highlights -1
    gui::clear_selections
    gui::fit

    # cells and macros over the rows, without wires or the grid
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Shape Types/Pins" visible true
    gui::set_display_controls "Shape Types/Routing/*" visible false
    gui::set_display_controls "Shape Types/Special Routing/*" visible false
    gui::set_display_controls "Misc/Scale bar" visible true

    save_image -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)
}

gui::show draw_layout false
if {![file exists $::env(PICTURE_PNG)]} { error "no picture written to $::env(PICTURE_PNG)" }
