set name scan_route

proc finish {verdict} {
    puts $verdict
    exit [expr {[string match PASS* $verdict] ? 0 : 1}]
}

foreach variable {CHECK_DB CHECK_LIBS CHECK_LEFS CHECK_SDC CHECK_SPEF SCAN_ROUTE_IN SCAN_ROUTE_OUT} {
    if {![info exists env($variable)] || $env($variable) eq ""} {
        finish "FAIL $name: $variable is not set"
    }
}
foreach file [concat $env(CHECK_DB) $env(CHECK_LIBS) $env(CHECK_LEFS) $env(CHECK_SDC) $env(CHECK_SPEF)] {
    if {![file readable $file]} {
        finish "FAIL $name: cannot read $file"
    }
}

if {[info exists env(CHECK_THREADS)]} {
    set_thread_count $env(CHECK_THREADS)
}
foreach file $env(CHECK_LIBS) {
    read_liberty $file
}
foreach file $env(CHECK_LEFS) {
    read_lef $file
}
read_db $env(CHECK_DB)
set ::clock_tree_built 1
read_sdc $env(CHECK_SDC)
read_spef $env(CHECK_SPEF)

# latest arrival at a pin over both edges, in ps
proc late_arrival {pin} {
    set rise [get_property $pin arrival_max_rise]
    set fall [get_property $pin arrival_max_fall]
    if {$rise eq "" || $fall eq "" || $rise == "INF" || $fall == "INF"} {
        return ""
    }
    expr {max($rise, $fall)}
}

# The route is the arrival at its far end less the arrival at its near end, with the mode's derates.
# Chain 8p + k runs from the block's scan_in[8p + k] to scan_in[k] of pipe p and back out alike.
set worst_in 0.0
set worst_out 0.0
set routes 0
set failures 0
for {set pipe 0} {$pipe < 4} {incr pipe} {
    for {set chain 0} {$chain < 8} {incr chain} {
        set index [expr {8 * $pipe + $chain}]
        foreach {direction near_name far_name budget} [list \
                in "scan_in\[$index\]" "u_pipe$pipe/scan_in\[$chain\]" $env(SCAN_ROUTE_IN) \
                out "u_pipe$pipe/scan_out\[$chain\]" "scan_out\[$index\]" $env(SCAN_ROUTE_OUT)] {
            set near [expr {$direction eq "in" ? [get_ports $near_name] : [get_pins $near_name]}]
            set far [expr {$direction eq "in" ? [get_pins $far_name] : [get_ports $far_name]}]
            if {$near eq "" || $far eq ""} {
                finish "FAIL $name: no $near_name or $far_name"
            }
            set start [late_arrival $near]
            set end [late_arrival $far]
            if {$start eq "" || $end eq ""} {
                finish "FAIL $name: no arrival at $near_name or $far_name"
            }
            set delay [expr {$end - $start}]
            incr routes
            if {$direction eq "in"} {
                set worst_in [expr {max($worst_in, $delay)}]
            } else {
                set worst_out [expr {max($worst_out, $delay)}]
            }
            set verdict [expr {$delay <= $budget ? "met" : "over"}]
            if {$verdict eq "over"} {
                incr failures
            }
            puts [format "%s: %-22s %-24s %7.1f ps of %s, %s" $name $near_name $far_name $delay $budget $verdict]
        }
    }
}

puts [format "%s: %d routes, worst %.1f ps in (budget %s), %.1f ps out (budget %s)" $name $routes \
    $worst_in $env(SCAN_ROUTE_IN) $worst_out $env(SCAN_ROUTE_OUT)]
if {$routes != 64} {
    finish "FAIL $name: $routes routes measured, 64 expected"
}
if {$failures > 0} {
    finish "FAIL $name: $failures routes over their budget"
}
finish "PASS $name"
