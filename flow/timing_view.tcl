# One corner a session, since with several every view takes the slow corner's clock-to-output.
set_thread_count $env(THREADS)
foreach file $env(VIEW_LIBS) {
    read_liberty $file
}
read_lef $env(TECH_LEF)
foreach file $env(CELL_LEFS) {
    read_lef $file
}
read_db $env(RESULTS_DIR)/6_final.odb

# The constraints have no driving cell, which the view would otherwise count into every arc.
set ::clock_tree_built 1
read_sdc $env(VIEW_SDC)
read_spef $env(VIEW_SPEF)

write_timing_model -library_name eic_pipe_$env(VIEW_CORNER) -cell_name eic_pipe $env(VIEW_FILE)
