source [file join [file dirname [info script]] top_setup.tcl]
load_top_stage 3_3_place_gp

# Spare cells are fixed after global placement, so that the detailed placer moves the logic off them.
source [file join [file dirname [info script]] spares.tcl]

save_stage 3_3_spares
