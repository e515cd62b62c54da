foreach variable {POWER_LIBS POWER_NETLISTS POWER_TOP_SPEF POWER_PIPE_SPEF POWER_SDC POWER_MEMORIES POWER_WINDOWS} {
    if {![info exists env($variable)] || $env($variable) eq ""} {
        puts "power: $variable is not set"
        exit 1
    }
}
foreach file [concat $env(POWER_LIBS) $env(POWER_NETLISTS) $env(POWER_TOP_SPEF) $env(POWER_PIPE_SPEF) $env(POWER_SDC)] {
    if {![file readable $file]} {
        puts "power: cannot read $file"
        exit 1
    }
}

if {[info exists env(CHECK_THREADS)]} {
    set_thread_count $env(CHECK_THREADS)
}
foreach file $env(POWER_LIBS) {
    read_liberty $file
}
foreach file $env(POWER_NETLISTS) {
    read_verilog $file
}
link_design eic_top
read_sdc $env(POWER_SDC)
read_spef $env(POWER_TOP_SPEF)
foreach pipe {u_pipe0 u_pipe1 u_pipe2 u_pipe3} {
    read_spef -path $pipe $env(POWER_PIPE_SPEF)
}

# memories by master, each counted at its assumed power
foreach master $env(POWER_MEMORIES) {
    puts "MEMORY $master [llength [get_cells -hierarchical -filter "ref_name == $master"]]"
}

# each group's total from the report's table, in watts
foreach {window dump} $env(POWER_WINDOWS) {
    read_vcd -scope eic_tb/dut $dump
    with_output_to_variable text {report_power -digits 6}
    set groups {}
    foreach line [split $text "\n"] {
        if {[regexp {^\s*(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> group internal switching leakage total]} {
            dict set groups $group $total
        }
    }
    foreach group {Sequential Combinational Clock Macro Pad Total} {
        if {![dict exists $groups $group] || ![string is double -strict [dict get $groups $group]]} {
            puts "power: no $group row in the power report of the $window window"
            exit 1
        }
    }
    set cells [expr {[dict get $groups Total] - [dict get $groups Macro] - [dict get $groups Pad]}]
    puts [format "POWER %s cells %.6e sequential %.6e combinational %.6e clock %.6e macros %.6e" $window $cells \
        [dict get $groups Sequential] [dict get $groups Combinational] [dict get $groups Clock] [dict get $groups Macro]]
}
