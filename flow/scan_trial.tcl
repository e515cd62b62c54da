source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scan_links.tcl]
source [file join [file dirname [info script]] scan_restitch.tcl]
load_stage 3_5_place_dp

source [file join [file dirname [info script]] clock_tree.tcl]
repair_design
repair_timing -setup

# shift mode at FF
set ::test_state 1
read_sdc constraints/eic_pipe_shift.sdc
estimate_parasitics -placement
set uncertainty 8.0
set chains [read_chains $results/3_2_scan_chains.txt]
set links [scan_link_table $chains {-corner fast} $uncertainty $results/scan_trial_links.txt]
set summary [concat [scan_link_summary $links $env(HOLD_MARGIN)] [scan_leaf_summary $links $env(HOLD_MARGIN)]]

# the same after the chains are stitched again by leaf net
restitch_chains [partition_chains $env(SCAN_CHAINS)] $results/scan_trial_chains.txt
estimate_parasitics -placement
set chains [read_chains $results/scan_trial_chains.txt]
set links [scan_link_table $chains {-corner fast} $uncertainty $results/scan_trial_links_restitched.txt]
lappend summary "stitched again by leaf net:"
lappend summary {*}[scan_link_summary $links $env(HOLD_MARGIN)] {*}[scan_leaf_summary $links $env(HOLD_MARGIN)]

# what one hold cell of each size buys on the first link of each chain
foreach cell $env(HOLD_CELLS) {
    set gains {}
    dict for {chain flops} $chains {
        lassign $flops from to
        set before [dict get [scan_link $from $to {-corner fast} $uncertainty] slack]
        set buffer [insert_buffer -buffer_cell $cell -load_pins [get_pins $to/SI] -buffer_name scan_trial_hold \
            -net_name scan_trial_net]
        estimate_parasitics -placement
        lappend gains [expr {[dict get [scan_link $from $to {-corner fast} $uncertainty] slack] - $before}]
        remove_buffers [get_full_name $buffer]
        estimate_parasitics -placement
    }
    lappend summary [format "%s buys %.1f to %.1f ps" $cell [tcl::mathfunc::min {*}$gains] [tcl::mathfunc::max {*}$gains]]
}

set file [open $results/scan_trial.txt w]
foreach line $summary {
    puts $line
    puts $file $line
}
close $file
