source [file join [file dirname [info script]] top_setup.tcl]
set ::clock_tree_built 1

# the routed top that the ECO starts from, with the changed partition's abstract and timing views
read_db $env(ECO_START)
read_sdc $env(SDC_FILE)
apply_layout_settings
apply_top_settings
read_modes

# A change of the partition leaves the top's RTL as it is, so its layout is kept and written under the ECO's name.
check_placement
save_stage $env(ECO_NAME)
write_verilog -remove_cells $env(FILL_CELLS) $results/$env(ECO_NAME).v

# timing on extracted wires against the changed partition's views
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/$env(ECO_NAME).spef
read_spef $results/$env(ECO_NAME).spef
read_mode_constraints
read_spef $results/$env(ECO_NAME).spef
report_worst_slack -max
report_worst_slack -min
report_tns
report_mode_slack
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {fanout slew capacitance} > $results/$env(ECO_NAME)_setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded > $results/$env(ECO_NAME)_hold.rpt
