source [file join [file dirname [info script]] top_setup.tcl]
set ::clock_tree_built 1
load_top_stage 5_3_fill
read_modes

# checks of the finished layout
check_placement
drt::check_drc -output_file $results/6_final_drc.rpt

# The database and DEF are written ahead of extraction, which drops the router's patches.
save_stage 6_final
write_verilog -remove_cells $env(FILL_CELLS) $results/6_final.v

# timing on extracted wires, with the port budgets taken again from the clock arrivals
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/6_final.spef
read_spef $results/6_final.spef
read_mode_constraints

# The constraints set the port loads, which the parasitics take in only when read after them.
read_spef $results/6_final.spef
report_worst_slack -max
report_worst_slack -min
report_tns
report_mode_slack
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_clock_latency
report_clock_skew
report_clock_skew -hold
report_clock_offsets
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {fanout slew capacitance} > $results/6_final_setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded > $results/6_final_hold.rpt
report_design_area
