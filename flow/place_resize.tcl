source [file join [file dirname [info script]] setup.tcl]
load_stage 3_3_spares

estimate_parasitics -placement
buffer_ports -buffer_cell BUFx2_ASAP7_75t_R
repair_design

save_stage 3_4_place_resized
