source [file join [file dirname [info script]] setup.tcl]
load_stage 3_2_scan

# timing-driven placement from the first spread, with the chains in
global_placement -timing_driven -incremental -density $env(PLACE_DENSITY)

save_stage 3_3_place_gp
write_verilog $results/3_3_place_gp.v
