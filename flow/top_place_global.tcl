source [file join [file dirname [info script]] top_setup.tcl]
load_top_stage 3_2_scan

# timing-driven placement from the first spread, with the chains in
global_placement -timing_driven -incremental -density $env(TOP_PLACE_DENSITY)

save_stage 3_3_place_gp
write_verilog $results/3_3_place_gp.v
