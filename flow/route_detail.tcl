source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
load_stage 5_1_grt
read_guides $results/5_1_grt.guide

detailed_route -output_drc $results/5_2_route_drc.rpt -verbose 1

# Hold is read on extracted wires, with the port budgets taken again from the clock arrivals, and the
# ends that routing took under the margin get cells and a route of their own.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/5_2_route.spef
read_spef $results/5_2_route.spef
read_sdc $env(SDC_FILE)
report_worst_slack -min
global_route -start_incremental
keep_clock_tree
hand_back_hold
unset_dont_use $env(HOLD_CELLS)
repair_timing -hold -hold_margin $env(HOLD_MARGIN) {*}$env(ROUTE_HOLD_ARGS)
set_dont_use $env(HOLD_CELLS)
detailed_placement
free_clock_tree
global_route -end_incremental
detailed_route -output_drc $results/5_2_route_drc.rpt -verbose 1

# on the routed wires, with 20 ps kept for the step from the flow's extraction to the sign-off's
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/5_2_route.spef
read_spef $results/5_2_route.spef
recover_threshold_voltage 20

save_stage 5_2_route
