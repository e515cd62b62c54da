# One corner a session, since with several every view takes the slow clock-to-output.
set platform $env(PLATFORM_DIR)
set_thread_count $env(THREADS)

set corner $env(VIEW_CORNER)
foreach file $env([string toupper $corner]_LIBS) {
    read_liberty $file
}
foreach file $env(MACRO_LIBS) {
    read_liberty $file
}
read_lef $env(TECH_LEF)
foreach file $env(CELL_LEFS) {
    read_lef $file
}
read_db $env(PIPE_DB)

# The constraints have no driving cell, which the view would otherwise count into every arc.
read_sdc $env(VIEW_SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

write_timing_model -library_name eic_pipe_$corner -cell_name eic_pipe $env(VIEW_FILE)
