set name header_hold
set limit 5.0

proc finish {verdict} {
    puts $verdict
    exit [expr {[string match PASS* $verdict] ? 0 : 1}]
}

foreach variable {HEADER_MODE HEADER_LIBS HEADER_NETLIST HEADER_SPEF HEADER_SDC} {
    if {![info exists env($variable)] || $env($variable) eq ""} {
        finish "FAIL $name: $variable is not set"
    }
}
foreach variable {HEADER_LIBS HEADER_NETLIST HEADER_SPEF HEADER_SDC} {
    foreach file $env($variable) {
        if {![file readable $file]} {
            finish "FAIL $name: cannot read $file"
        }
    }
}
if {[info exists env(HEADER_LIMIT)]} {
    set limit $env(HEADER_LIMIT)
}
if {[info exists env(CHECK_THREADS)]} {
    set_thread_count $env(CHECK_THREADS)
}

# the top at FF with the partitions as their own fast views, as the sign-off times it
foreach file $env(HEADER_LIBS) {
    read_liberty $file
}
read_verilog $env(HEADER_NETLIST)
if {![link_design eic_top]} {
    finish "FAIL $name: eic_top does not link"
}
read_spef $env(HEADER_SPEF)
puts "$name: eic_top at FF in $env(HEADER_MODE) from $env(HEADER_NETLIST) with $env(HEADER_SPEF), limit +$limit ps"

set failures 0
# The mode's constraints are the ones that the sign-off's run wrote out as it applied them (port drivers
# and budgets included), in ns. Each mode is timed in a session of its own.
set_cmd_units -time ns -capacitance pF
set mode $env(HEADER_MODE)
read_sdc $env(HEADER_SDC)
set pins [get_pins -quiet u_pipe*/hdr_in_*]
if {[llength $pins] == 0} {
    finish "FAIL $name: no header input pins on the partitions"
}
set worst ""
set worst_pin ""
foreach pin $pins {
    set slack [get_property $pin slack_min]
    if {![string is double -strict $slack] || abs($slack) > 1e6} {
        finish "FAIL $name: $mode: [get_full_name $pin] is not timed for hold"
    }
    set slack [expr {1000.0 * $slack}]
    if {$worst eq "" || $slack < $worst} {
        set worst $slack
        set worst_pin [get_full_name $pin]
    }
}

# the top's worst hold over every end, for comparison with the sign-off's own report
set overall ""
foreach path [find_timing_paths -path_delay min -group_path_count 1] {
    set slack [expr {1000.0 * [get_property $path slack]}]
    if {$overall eq "" || $slack < $overall} {
        set overall $slack
    }
}
puts [format "%s: %s: %d header input pins, worst hold %+.1f ps at %s; worst hold of the top %+.1f ps" $name \
    $mode [llength $pins] $worst $worst_pin $overall]
set failures [expr {$worst < $limit}]
if {$failures} {
    finish "FAIL $name: a header input holds less than +$limit ps"
}
finish "PASS $name"
