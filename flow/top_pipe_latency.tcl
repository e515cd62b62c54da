set_thread_count $env(THREADS)
define_corners slow fast
foreach file $env(SLOW_LIBS) {
    read_liberty -corner slow $file
}
foreach file $env(FAST_LIBS) {
    read_liberty -corner fast $file
}
foreach file $env(PIPE_MACRO_LIBS) {
    read_liberty -corner slow $file
    read_liberty -corner fast $file
}
read_lef $env(TECH_LEF)
foreach file $env(PIPE_CELL_LEFS) {
    read_lef $file
}
read_db $env(PIPE_DB)

# The view's constraints leave the driving cell out, so the clock pin is the time origin.
set ::clock_tree_built 1
read_sdc $env(VIEW_SDC)
read_spef -corner slow $env(PIPE_SLOW_SPEF)
read_spef -corner fast $env(PIPE_FAST_SPEF)

# A used spare flop is a register like any other, so one left on its tie net has no clock to give.
source [file join [file dirname [info script]] spare_use.tcl]
set spares [spare_census [ord::get_db_block]]
set unused [dict get $spares unused]
foreach fault [dict get $spares faults] {
    puts "pipe latency: $fault"
}
if {[llength [dict get $spares faults]]} {
    error "pipe latency: [spare_fault_summary [dict get $spares faults]]"
}

# register clock pins, memories, clock gates and the unclocked unused spare flops left out
set pins {}
foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock"] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro] || [string match ICG* [get_property $cell ref_name]]
        || [dict exists $unused [get_full_name $cell]]} {
        continue
    }
    lappend pins $pin
}

# The rising edge's arrival midway between early and late, as the flat timing check reads it, for a few
# slews at the clock pin, since the top's tree drives it with one of its own.
set output [open $env(PIPE_LATENCY_FILE) w]
foreach corner {slow fast} {
    foreach slew $env(PIPE_LATENCY_SLEWS) {
        set_input_transition $slew [get_ports clk_core]
        set values {}
        foreach pin $pins {
            with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
            set head "(clk_core ^) r "
            set at [string first $head $text]
            if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
                error "pipe latency: no clk_core arrival at [get_full_name $pin]"
            }
            lappend values [expr {($early + $late) / 2}]
        }
        set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
        puts [format "pipe latency: %s at %.0f ps of slew, mean %.1f ps, %.1f to %.1f ps over %d registers" $corner $slew $mean \
            [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [llength $values]]
        puts $output [format "%s %.1f %.1f" $corner $slew $mean]
    }
}
close $output
