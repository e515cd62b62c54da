# hold cells of a final layout, one line each with the class of its worst hold path, and for the top
# the launch and capture clock paths of the register-to-memory ones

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

# same rules as the project's hold-cell check
proc path_class {start end} {
    set port [get_ports -quiet [get_full_name $start]]
    if {$port ne ""} {
        switch -glob -- [get_full_name $port] {
            hdr_in_* {return header}
            cmd_* - rst_* {return command}
            scan_* - test_mode {return scan_port}
        }
        return other
    }
    if {[get_ports -quiet [get_full_name $end]] ne ""} {
        return other
    }
    set master [[ord::get_db] findMaster [get_property [get_cells -of_objects $end] ref_name]]
    if {$master ne "NULL" && [$master isBlock] && [$master getName] ne "eic_pipe"} {
        return memory
    }
    if {[get_property $end lib_pin_name] eq "SI"} {
        return scan_shift
    }
    return register
}

set table [open $env(HOLD_OUT) w]
puts $table "instance\tclass\tstart\tend\tslack_ps"
set memory_cells {}
foreach cell [get_cells -quiet hold*] {
    set output [get_pins -of_objects $cell -filter "direction == output"]
    set paths [find_timing_paths -through $output -path_delay min -group_path_count 1]
    if {![llength $paths]} {
        puts $table "[get_full_name $cell]\tother\t-\t-\t-"
        continue
    }
    set path [lindex $paths 0]
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    set class [path_class $start $end]
    puts $table [join [list [get_full_name $cell] $class [get_full_name $start] [get_full_name $end] \
        [format %.4f [get_property $path slack]]] \t]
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
foreach cell $memory_cells {
    set output [get_pins -of_objects $cell -filter "direction == output"]
    report_checks -path_delay min -through $output -group_path_count 1 -format json -digits 4 >> $env(HOLD_TRACE)
}
