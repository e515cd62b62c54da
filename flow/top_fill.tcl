source [file join [file dirname [info script]] top_setup.tcl]
set ::clock_tree_built 1
load_top_stage 5_2_route

# The kit's technology LEF has no antenna rules, so this check finds nothing by construction.
check_antennas -report_file $results/5_3_antenna.rpt

filler_placement $env(FILL_CELLS)
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement

save_stage 5_3_fill
