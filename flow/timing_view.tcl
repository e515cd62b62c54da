# One corner a session, since with several every view takes the slow corner's clock-to-output.
set_thread_count $env(THREADS)
foreach file $env(VIEW_LIBS) {
    read_liberty $file
}
read_lef $env(TECH_LEF)
foreach file $env(CELL_LEFS) {
    read_lef $file
}
read_db $env(RESULTS_DIR)/6_final.odb

# The constraints have no driving cell, which the view would otherwise count into every arc.
set ::clock_tree_built 1
read_sdc $env(VIEW_SDC)
read_spef $env(VIEW_SPEF)

write_timing_model -library_name eic_pipe_$env(VIEW_CORNER) -cell_name eic_pipe $env(VIEW_FILE)

# The model writer gives the clock pin one minimum period, taken at the top of its slew index
# (about 320 ps). There the paths from registers into the head clock gate, which sits at the
# root of the tree, lose most, since their launch latency grows with the slew and the gate's
# capture does not. The view states the clock slew that the top must deliver instead, and the
# least period for every slew up to it, with the same uncertainty, derates and path pessimism.
set clock_port [get_ports clk_core]
set clock_slew_limit $env(VIEW_CLOCK_SLEW)
set min_period 0.0
for {set slew 0} {$slew <= $clock_slew_limit} {incr slew 10} {
    set_input_transition $slew $clock_port
    set period [expr {[sta::find_clk_min_period [get_clocks clk_core] 0] * 1e12}]
    puts "clock slew $slew ps: minimum period [format %.2f $period] ps"
    set min_period [expr {max($min_period, $period)}]
}

set file [open $env(VIEW_FILE)]
set view [read $file]
close $file
set period_arc {(timing_type : minimum_period;\s*rise_constraint\(scalar\) \{\s*values\(")[0-9.]+("\);\s*\}\s*fall_constraint\(scalar\) \{\s*values\(")[0-9.]+}
set written [regexp -inline $period_arc $view]
if {[llength $written] == 0} {
    error "timing view: no minimum_period arc on the clock pin"
}
regexp {values\("([0-9.]+)"} [lindex $written 0] -> writer_period
puts "model writer's minimum period: $writer_period ps"
set value [format %.3f $min_period]
regsub $period_arc $view "\\1$value\\2$value" view
set clock_pin {(pin\("clk_core"\) \{[^\}]*?max_transition : )[0-9.]+;}
if {![regsub $clock_pin $view "\\1$clock_slew_limit;" view]} {
    error "timing view: no max_transition on the clock pin"
}
set file [open $env(VIEW_FILE) w]
puts -nonewline $file $view
close $file
puts "view: minimum period $value ps, clock slew at most $clock_slew_limit ps"
