# hold cells of a final layout, one line each with the class of its worst hold path and the class's
# label, and for the top the launch and capture clock paths of the register-to-memory ones

foreach variable {HOLD_DB HOLD_LIBS HOLD_SDC HOLD_OUT} {
    if {![info exists env($variable)] || $env($variable) eq ""} {
        puts "hold_classes: $variable is not set"
        exit 1
    }
}
set_thread_count 4

foreach file $env(HOLD_LIBS) {
    read_liberty $file
}
read_db $env(HOLD_DB)

set ::clock_tree_built 1
if {[info exists env(HOLD_SHIFT_SDC)] && $env(HOLD_SHIFT_SDC) ne ""} {
    read_sdc -mode func $env(HOLD_SDC)
    read_sdc -mode shift $env(HOLD_SHIFT_SDC)
    foreach variable {clk_core_period clk_cpu_period test_state} {
        unset -nocomplain ::$variable
    }
    define_scene func -mode func -liberty $env(HOLD_LIBS)
    define_scene shift -mode shift -liberty $env(HOLD_LIBS)
    set_mode func
} else {
    read_sdc $env(HOLD_SDC)
}

source [file join [file dirname [info script]] hold_class_rules.tcl]

set table [open $env(HOLD_OUT) w]
puts $table "instance\tclass\tstart\tend\tslack_ps\tlabel"
set memory_cells {}
foreach cell [get_cells -quiet hold*] {
    lassign [hold_cell_class $cell] class path
    set label [dict get $hold_classes $class]
    if {$path eq ""} {
        puts $table [join [list [get_full_name $cell] $class - - - $label] \t]
        continue
    }
    puts $table [join [list [get_full_name $cell] $class [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]] [format %.4f [get_property $path slack]] $label] \t]
    if {$class eq "memory"} {
        lappend memory_cells $cell
    }
}
close $table

if {![info exists env(HOLD_TRACE)] || $env(HOLD_TRACE) eq ""} {
    exit 0
}

# The class above is found without wires, as the check does. The clock arrivals are read with the
# build's own extraction.
if {[info exists env(HOLD_SPEF)] && $env(HOLD_SPEF) ne ""} {
    read_spef $env(HOLD_SPEF)
}
# report_checks can only append, so the trace of an earlier run is removed first.
file delete -force $env(HOLD_TRACE)
foreach cell $memory_cells {
    set output [get_pins -of_objects $cell -filter "direction == output"]
    report_checks -path_delay min -through $output -group_path_count 1 -format json -digits 4 >> $env(HOLD_TRACE)
}
