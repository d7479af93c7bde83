set ::figures_stage 5_1_grt
source [file join [file dirname [info script]] stage_figures.tcl]
