source [file join [file dirname [info script]] top_setup.tcl]
set ::clock_tree_built 1
load_top_stage 5_1_grt
read_modes
read_guides $results/5_1_grt.guide
keep_trunk_layers

detailed_route -output_drc $results/5_2_route_drc.rpt -verbose 1

# Hold is read on extracted wires, with the port budgets taken again from the clock arrivals, and the
# ends that routing took under the margin get cells and a route of their own.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/5_2_route.spef
read_spef $results/5_2_route.spef
read_mode_constraints

# The constraints set the port loads, which the parasitics take in only when read after them.
read_spef $results/5_2_route.spef
report_mode_slack
report_clock_offsets

# the balance of the trees on extracted wires, then the port budgets from them again, and the last
# setup and hold misses
global_route -start_incremental
set ::balance_parasitics extracted
balance_clocks
mark_trunk_nets
keep_trunk_layers
detailed_placement
read_mode_constraints
read_spef $results/5_2_route.spef
keep_clock_tree
repair_timing -setup -setup_margin $env(TOP_ROUTE_SETUP_MARGIN)
hand_back_hold
repair_hold {*}$env(TOP_ROUTE_HOLD_ARGS)
detailed_placement
free_clock_tree
global_route -end_incremental
detailed_route -output_drc $results/5_2_route_drc.rpt -verbose 1

# on the routed wires in both modes, with 20 ps kept for the step from the flow's extraction to the
# sign-off's
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/5_2_route.spef
read_mode_constraints
read_spef $results/5_2_route.spef
recover_threshold_voltage 20

save_stage 5_2_route
