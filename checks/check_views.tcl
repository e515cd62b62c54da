set name check_views

proc finish {verdict} {
    puts $verdict
    exit [expr {[string match PASS* $verdict] ? 0 : 1}]
}

foreach variable {CHECK_DB CHECK_LIBS CHECK_LEFS CHECK_SDC CHECK_SPEF CHECK_REQUESTS CHECK_CLOCK_SLEW} {
    if {![info exists env($variable)] || $env($variable) eq ""} {
        finish "FAIL $name: $variable is not set"
    }
}
foreach file [concat $env(CHECK_DB) $env(CHECK_LIBS) $env(CHECK_LEFS) $env(CHECK_SDC) $env(CHECK_SPEF) $env(CHECK_REQUESTS)] {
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

set file [open $env(CHECK_REQUESTS)]
set requests [split [string trim [read $file]] "\n"]
close $file

# least period of each clock, from its own paths at clock slews up to the limit and from the period
# checks of the macros and partitions that it reaches
with_output_to_variable checks {report_check_types -min_period -max_count 1000000 -digits 4}
foreach request $requests {
    lassign $request kind clock
    if {$kind ne "period"} {
        continue
    }
    set port [get_property [get_clocks $clock] sources]
    set own 0.0
    for {set slew 0} {$slew <= $env(CHECK_CLOCK_SLEW)} {incr slew 10} {
        set_input_transition $slew $port
        with_output_to_variable text {report_clock_min_period -clocks [get_clocks $clock]}
        if {![regexp {period_min = ([-0-9.]+)} $text -> period]} {
            finish "FAIL $name: no least period for $clock"
        }
        set own [expr {max($own, $period)}]
    }
    set_input_transition 0 $port
    set macros 0.0
    foreach {row pin min_period} [regexp -all -inline -line {^(\S+)\s+[-0-9.]+\s+([-0-9.]+)\s+[-0-9.]+ \((?:MET|VIOLATED)\)$} $checks] {
        if {$clock in [lmap item [get_property [get_pins $pin] clocks] {get_name $item}]} {
            set macros [expr {max($macros, $min_period)}]
        }
    }
    puts "RESULT period $clock own $own macros $macros"
}

# Port arcs are compared at clock and data slews of 0. Constraints are taken without clock uncertainty,
# which the model leaves to its user, and delays without derates, which its user applies to them.
foreach clock [all_clocks] {
    set_clock_uncertainty -setup 0 $clock
    set_clock_uncertainty -hold 0 $clock
}

proc worst_path {args} {
    lindex [find_timing_paths {*}$args -group_path_count 1] 0
}

foreach request $requests {
    lassign $request kind port_name clock
    if {$kind ni {setup hold}} {
        continue
    }
    set port [get_ports $port_name]
    unset_input_delay $port
    set_input_delay 0 -clock [get_clocks $clock] $port
    set line "RESULT $kind $port_name $clock"
    foreach edge {rise fall} {
        set path [worst_path -${edge}_from $port -to [get_clocks $clock] -path_delay [expr {$kind eq "setup" ? "max" : "min"}]]
        if {$path eq ""} {
            append line " $edge none"
            continue
        }
        set slack [get_property $path slack]
        set period [get_property [get_clocks $clock] period]
        append line " $edge [expr {$kind eq "setup" ? $period - $slack : -$slack}]"
    }
    puts $line
}

foreach side {early late} {
    set_timing_derate -$side -cell_delay 1.0
    set_timing_derate -$side -net_delay 1.0
    set_timing_derate -$side -cell_delay 1.0 [get_lib_cells */*]
}

foreach request $requests {
    lassign $request kind port_name clock late_rise late_fall early_rise early_fall
    if {$kind ne "output"} {
        continue
    }
    set port [get_ports $port_name]
    set line "RESULT output $port_name $clock"
    foreach {delay edge load} [list max rise $late_rise max fall $late_fall min rise $early_rise min fall $early_fall] {
        set_load $load $port

        # The model states the earliest and the latest arrival. The path of least slack can be another,
        # since its clock reconvergence credit differs by launch register, so every path is read.
        set arrivals {}
        foreach path [find_timing_paths -from [get_clocks $clock] -${edge}_to $port -path_delay $delay \
                          -group_path_count 10000 -endpoint_path_count 10000 -unique_paths_to_endpoint] {
            lappend arrivals [get_property [lindex [get_property $path points] end] arrival]
        }
        if {$arrivals eq ""} {
            append line " $delay$edge none"
            continue
        }
        set arrival [expr {$delay eq "min" ? [tcl::mathfunc::min {*}$arrivals] : [tcl::mathfunc::max {*}$arrivals]}]
        append line " $delay$edge $arrival"
    }
    puts $line
}
finish "PASS $name: timing measured"
