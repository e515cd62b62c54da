# Setup slack at SS of every timed endpoint on the final layout, once with the flow's extraction and once
# with the sign-off's, in one session, so that only the parasitics differ. COMPARE_LEVEL is pipe or top,
# FLOW_SPEF and SIGNOFF_SPEF name the two slow-corner extractions.
set ::clock_tree_built 1
if {$env(COMPARE_LEVEL) eq "top"} {
    source [file join [file dirname [info script]] top_setup.tcl]
    load_top_stage 6_final
} else {
    source [file join [file dirname [info script]] setup.tcl]
    load_stage 6_final
}
proc endpoint_slacks {spef} {
    read_spef -corner slow $spef
    set slacks [dict create]
    foreach path [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1000000 -endpoint_path_count 1 -corner slow] {
        set pin [get_property $path endpoint]
        set name [get_full_name $pin]
        if {[dict exists $slacks $name]} {
            continue
        }
        dict set slacks $name [get_property $path slack]
    }
    return $slacks
}

set flow [endpoint_slacks $env(FLOW_SPEF)]
set signoff [endpoint_slacks $env(SIGNOFF_SPEF)]

# differences over all endpoints and over those within 100 ps of the worst
set worst [tcl::mathfunc::min {*}[dict values $signoff]]
foreach {label bound} [list all 1e9 "within 100 ps of the worst" [expr {$worst + 100}]] {
    set differences {}
    dict for {name slack} $signoff {
        if {$slack > $bound || ![dict exists $flow $name]} {
            continue
        }
        lappend differences [expr {$slack - [dict get $flow $name]}]
    }
    set count [llength $differences]
    set mean [expr {[tcl::mathop::+ {*}$differences] / $count}]
    set square 0.0
    foreach difference $differences {
        set square [expr {$square + ($difference - $mean) ** 2}]
    }
    set sigma [expr {sqrt($square / $count)}]
    puts [format "extraction: %s, %d endpoints, sign-off less flow slack mean %+.1f ps, sigma %.1f ps, from %+.1f to %+.1f ps" \
        $label $count $mean $sigma [tcl::mathfunc::min {*}$differences] [tcl::mathfunc::max {*}$differences]]
}
puts [format "extraction: worst setup at SS %+.1f ps with the flow's, %+.1f ps with the sign-off's" \
    [tcl::mathfunc::min {*}[dict values $flow]] $worst]
