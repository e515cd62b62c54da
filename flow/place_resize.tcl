source [file join [file dirname [info script]] setup.tcl]
load_stage 3_3_spares

estimate_parasitics -placement
# Inputs only: an output leaves its register through the register's inverter, which drives the pin and
# the top's port buffer within the output budget, so a buffer there spent power for nothing.
buffer_ports -inputs -buffer_cell BUFx2_ASAP7_75t_R
repair_design

save_stage 3_4_place_resized
