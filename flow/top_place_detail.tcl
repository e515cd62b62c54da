source [file join [file dirname [info script]] top_setup.tcl]
load_top_stage 3_4_place_resized

detailed_placement
estimate_parasitics -placement

# Setup is repaired at the slow corner. The fast corner stays loaded, so sizing keeps the hold margin.
repair_timing -setup
detailed_placement
check_placement

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {fanout slew capacitance} > $results/3_5_place_dp_setup.rpt
report_checks -path_delay min -group_path_count 10 > $results/3_5_place_dp_hold.rpt
report_design_area

save_stage 3_5_place_dp
