source [file join [file dirname [info script]] setup.tcl]
load_stage 2_5_pdn

# a first spread of the cells, to order the scan chains by location
global_placement -density $env(PLACE_DENSITY)

save_stage 3_1_place_gp_skip_scan
