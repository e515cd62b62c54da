source [file join [file dirname [info script]] top_setup.tcl]
load_top_stage 2_3_macros

cut_rows -endcap_master $env(TAP_CELL) -halo_width_x $env(MACRO_HALO_X) -halo_width_y $env(MACRO_HALO_Y)
tapcell -distance $env(TAP_DISTANCE) -tapcell_master $env(TAP_CELL) -endcap_master $env(TAP_CELL) \
    -halo_width_x $env(MACRO_HALO_X) -halo_width_y $env(MACRO_HALO_Y)

save_stage 2_4_tapcell
