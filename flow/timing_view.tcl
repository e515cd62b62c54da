# One corner a session, since with several every view takes the slow corner's clock-to-output.
set_thread_count $env(THREADS)
foreach file $env(VIEW_LIBS) {
    read_liberty $file
}
read_lef $env(TECH_LEF)
foreach file $env(CELL_LEFS) {
    read_lef $file
}
read_db $env(VIEW_DB)

# The constraints have no driving cell, which the view would otherwise count into every arc.
set ::clock_tree_built 1
read_sdc $env(VIEW_SDC)
read_spef $env(VIEW_SPEF)

set design $env(DESIGN)
write_timing_model -library_name ${design}_$env(VIEW_CORNER) -cell_name $design $env(VIEW_FILE)

# The model writer gives each clock pin one minimum period, taken at the top of its slew index
# (about 320 ps). There the paths from registers into a clock gate at the root of the tree lose
# most, since their launch latency grows with the slew and the gate's capture does not. The view
# states the clock slew that the level above must deliver instead, and the least period for every
# slew up to it, with the same uncertainty, derates and path pessimism. The model writer leaves out
# the least period of the macros and partitions below, so each clock's period covers theirs too.
set clock_slew_limit $env(VIEW_CLOCK_SLEW)
with_output_to_variable checks {report_check_types -min_period -max_count 1000000 -digits 4}
set macro_periods [dict create]
foreach {row pin min_period} [regexp -all -inline -line {^(\S+)\s+[-0-9.]+\s+([-0-9.]+)\s+[-0-9.]+ \((?:MET|VIOLATED)\)$} $checks] {
    foreach clock [get_property [get_pins $pin] clocks] {
        dict lappend macro_periods [get_name $clock] [list $pin $min_period]
    }
}

set file [open $env(VIEW_FILE)]
set view [read $file]
close $file
foreach clock [all_clocks] {
    set name [get_name $clock]
    set port [get_property $clock sources]
    set port_name [get_full_name $port]
    set min_period 0.0
    for {set slew 0} {$slew <= $clock_slew_limit} {incr slew 10} {
        set_input_transition $slew $port
        set period [expr {[sta::find_clk_min_period $clock 0] * 1e12}]
        puts "$name slew $slew ps: minimum period [format %.2f $period] ps"
        set min_period [expr {max($min_period, $period)}]
    }
    set_input_transition 0 $port
    if {[dict exists $macro_periods $name]} {
        set worst [lindex [lsort -real -decreasing -index 1 [dict get $macro_periods $name]] 0]
        puts "$name: macros' minimum period [lindex $worst 1] ps at [lindex $worst 0]"
        set min_period [expr {max($min_period, [lindex $worst 1])}]
    }

    # the pin's own minimum_period arc, before the next pin's group
    set pin_start [string first "pin(\"$port_name\") \{" $view]
    if {$pin_start < 0} {
        error "timing view: no pin $port_name"
    }
    set pin_end [string first "pin(\"" $view [expr {$pin_start + 1}]]
    if {$pin_end < 0} {
        set pin_end [string length $view]
    }
    set period_arc {(timing_type : minimum_period;\s*rise_constraint\(scalar\) \{\s*values\(")[0-9.]+("\);\s*\}\s*fall_constraint\(scalar\) \{\s*values\(")[0-9.]+}
    if {![regexp -start $pin_start -indices $period_arc $view arc] || [lindex $arc 1] > $pin_end} {
        error "timing view: no minimum_period arc on the clock pin $port_name"
    }
    lassign $arc first last
    set written [string range $view $first $last]
    regexp {values\("([0-9.]+)"} $written -> writer_period
    puts "$name: model writer's minimum period $writer_period ps"
    set value [format %.3f $min_period]
    regsub $period_arc $written "\\1$value\\2$value" written
    set view [string replace $view $first $last $written]
    set clock_pin "(pin\\(\"$port_name\"\\) \\{\[^\\}\]*?max_transition : )\[0-9.\]+;"
    if {![regsub $clock_pin $view "\\1$clock_slew_limit;" view]} {
        error "timing view: no max_transition on the clock pin $port_name"
    }
    puts "view: $port_name minimum period $value ps, clock slew at most $clock_slew_limit ps"
}
set file [open $env(VIEW_FILE) w]
puts -nonewline $file $view
close $file
