# gatesyn script; make passes the settings in the environment
set platform $env(PLATFORM_DIR)
set out $env(SYNTH_OUT)

set_thread_count $env(THREADS)

# libraries, slow corner; the first file sets ps and fF
foreach file $env(SLOW_LIBS) {
    read_liberty $file
}
foreach file $env(MACRO_LIBS) {
    read_liberty $file
}
read_lef $env(TECH_LEF)
foreach file $env(CELL_LEFS) {
    read_lef $file
}
flow_source $platform/setRC.tcl

# cells kept out
# DFFHQx4 has no scan twin, and the falling-edge, latch and asynchronous cells have none in this design.
set_dont_use $env(DONT_USE)

# sources
set parameters {}
if {[info exists env(SYNTH_PARAMETERS)]} {
    set parameters $env(SYNTH_PARAMETERS)
}
set options {}
foreach assignment $parameters {
    lappend options -parameter $assignment
}
foreach box $env(BLACKBOXES) {
    lappend options -blackbox $box
}
read_rtl -top $env(DESIGN) {*}$options {*}$env(RTL_FILES)

# registers as written, for the equivalence and RTL checks
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# constraints
read_sdc -read_dir /opt/signoff $env(SDC_FILE)

synthesize -stages $out/stages

report_results > $out/synth_results.txt
report_estimate -path_count 4 > $out/synth_estimate.txt
report_cell_usage > $out/synth_cells.txt
report_checks -path_count 20 > $out/synth_paths.txt
write_netlist $out/1_synth.v
