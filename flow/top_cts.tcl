source [file join [file dirname [info script]] top_setup.tcl]
load_top_stage 3_5_place_dp

source [file join [file dirname [info script]] top_clock_tree.tcl]

# scan chains by leaf net, a domain's chains apart from the other's
source [file join [file dirname [info script]] scan_restitch.tcl]
restitch_chains [top_chains $env(TOP_SCAN_CHAINS)] $results/4_1_scan_chains.txt
estimate_parasitics -placement

# limits, setup and hold against the tree, with both corners and modes loaded
read_modes
estimate_parasitics -placement
keep_clock_tree
repair_design
repair_timing -setup
repair_hold
repair_design

# The last sizing for slew can swap a hold cell back to a buffer, so the ends that it takes under the
# margin are repaired once more.
hand_back_hold
repair_hold
detailed_placement
check_placement
free_clock_tree

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
report_mode_slack
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_clock_latency
report_clock_skew
report_clock_offsets
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {fanout slew capacitance} > $results/4_1_cts_setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded > $results/4_1_cts_hold.rpt
report_cts -out_file $results/4_1_cts_tree.rpt
report_design_area

save_stage 4_1_cts

# The spare flops take dont_touch only now, because one set earlier stops the tree builder. The DEF does
# not carry the flag, so the database alone is written again.
set spare_flops 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^spare_c[0-9]+_flop$} [$inst getName]]} {
        $inst setDoNotTouch 1
        incr spare_flops
    }
}
puts "spares: $spare_flops spare flops dont_touch"
write_db $results/4_1_cts.odb
