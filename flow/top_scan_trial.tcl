source [file join [file dirname [info script]] top_setup.tcl]
source [file join [file dirname [info script]] scan_links.tcl]
source [file join [file dirname [info script]] scan_restitch.tcl]
load_top_stage 3_5_place_dp

source [file join [file dirname [info script]] top_clock_tree.tcl]
read_modes
estimate_parasitics -placement
repair_design
repair_timing -setup

# shift mode at FF
estimate_parasitics -placement
set uncertainty 8.0
set chains [read_chains $results/3_2_scan_chains.txt]
set links [scan_link_table $chains {-scene shift_fast} $uncertainty $results/scan_trial_links.txt]
set summary [concat [scan_link_summary $links $env(TOP_HOLD_MARGIN)] [scan_leaf_summary $links $env(TOP_HOLD_MARGIN)]]

# the same after the chains are stitched again by leaf net
restitch_chains [top_chains $env(TOP_SCAN_CHAINS)] $results/scan_trial_chains.txt
estimate_parasitics -placement
set chains [read_chains $results/scan_trial_chains.txt]
set links [scan_link_table $chains {-scene shift_fast} $uncertainty $results/scan_trial_links_restitched.txt]
lappend summary "stitched again by leaf net:"
lappend summary {*}[scan_link_summary $links $env(TOP_HOLD_MARGIN)] {*}[scan_leaf_summary $links $env(TOP_HOLD_MARGIN)]

set file [open $results/scan_trial.txt w]
foreach line $summary {
    puts $line
    puts $file $line
}
close $file
