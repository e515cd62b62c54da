source [file join [file dirname [info script]] top_setup.tcl]
load_top_stage 2_5_pdn

# a first spread of the cells, to order the scan chains by location
global_placement -density $env(TOP_PLACE_DENSITY)

save_stage 3_1_place_gp_skip_scan
