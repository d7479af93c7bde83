# density and routing-demand maps of a layout, and where each unit's registers sit
foreach lef $::env(PICTURE_LEFS) { read_lef $lef }
read_def $::env(PICTURE_DEF)

proc plain_view {} {
    gui::clear_highlights -1
    gui::clear_selections
    gui::fit
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Instances/StdCells/*" visible false
    gui::set_display_controls "Instances/Macro" visible true
    gui::set_display_controls "Shape Types/Pins" visible true
    gui::set_display_controls "Misc/Scale bar" visible true
}

proc draw_maps {} {
    set prefix $::env(MAPS_PREFIX)
    set width $::env(PICTURE_WIDTH)

    # placement density
    plain_view
    gui::set_heatmap Placement ShowLegend 1
    gui::set_display_controls "Heat Maps/Placement Density" visible true
    save_image -width $width ${prefix}density.ppm
    gui::set_display_controls "Heat Maps/Placement Density" visible false

    # routing demand estimated from the placed nets
    gui::set_heatmap RUDY ShowLegend 1
    gui::set_display_controls "Heat Maps/Estimated Congestion (RUDY)" visible true
    save_image -width $width ${prefix}rudy.ppm
    gui::set_display_controls "Heat Maps/Estimated Congestion (RUDY)" visible false

    # registers by unit, one colour a group
    plain_view
    set group 0
    foreach pattern $::env(MAPS_UNITS) {
        select -type Inst -name $pattern -highlight $group
        incr group
    }
    save_image -width $width ${prefix}units.ppm
}

gui::show draw_maps false
