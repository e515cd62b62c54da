source [file join [file dirname [info script]] top_setup.tcl]
set ::clock_tree_built 1
load_top_stage 4_1_cts
read_modes

set block [ord::get_db_block]
set tech [ord::get_db_tech]

# The partition's abstract leaves its reserved M6 tracks open for the chip's buses. The top keeps them
# empty too, so each gap in the abstract's M6 obstruction gets one of the top's own.
set m6 [$tech findLayer M6]
set closed 0
foreach inst [instances_of eic_pipe] {
    set master [$inst getMaster]
    set strips {}
    foreach box [$master getObstructions] {
        if {[$box getTechLayer] eq $m6} {
            lappend strips [list [$box yMin] [$box yMax]]
        }
    }
    set strips [lsort -integer -index 0 $strips]
    set box [$inst getBBox]
    set bottom 0
    foreach strip [concat $strips [list [list [$master getHeight] [$master getHeight]]]] {
        lassign $strip low high
        if {$low > $bottom} {
            odb::dbObstruction_create $block $m6 [$box xMin] [expr {[$box yMin] + $bottom}] [$box xMax] [expr {[$box yMin] + $low}]
            incr closed
        }
        set bottom [expr {max($bottom, $high)}]
    }
}
puts "reserved tracks: $closed M6 gaps over the partitions closed"

keep_trunk_layers
global_route -congestion_report_file $results/5_1_grt_congestion.rpt -verbose

# The trees come out faster on the routes than the placement foretold, the spine's most, so the spine's
# branches and the trees' balance are taken again. New chain buffers join the trunks.
global_route -start_incremental
set ::balance_parasitics global_routing
balance_branches [[ord::get_db_block] findNet clk_core] $env(BRANCH_BUFFERS) $env(TOP_TREE_SLEW_LIMIT)
balance_clocks
mark_trunk_nets
keep_trunk_layers

# setup, hold and limits again on the routes, with the port budgets taken from the balanced trees
read_mode_constraints

# The chain buffers are legalised ahead of the estimate. Legalised after it, repair_design mended no
# net and left 780 ps of slew on test_mode.
detailed_placement
estimate_parasitics -global_routing
keep_clock_tree
repair_design
repair_timing -setup
repair_hold {*}$env(TOP_ROUTE_HOLD_ARGS)
repair_design

# The last sizing for slew can swap a hold cell back to a buffer, so the ends that it takes under the
# margin are repaired once more.
hand_back_hold
repair_hold {*}$env(TOP_ROUTE_HOLD_ARGS)
detailed_placement
check_placement
free_clock_tree
global_route -end_incremental -congestion_report_file $results/5_1_grt_congestion.rpt

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_mode_slack
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_clock_offsets
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {fanout slew capacitance} > $results/5_1_grt_setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded > $results/5_1_grt_hold.rpt
report_design_area

save_stage 5_1_grt
write_guides $results/5_1_grt.guide
