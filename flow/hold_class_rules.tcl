# path classes of hold cells, with their labels in report order
set hold_classes {
    header "header inputs"
    command "command bus and reset inputs"
    scan_port "scan inputs and scan enable"
    register "register to register"
    scan_shift "scan shift, register to scan input"
    memory "register to memory"
    other "other"
}

# the class of a path by its start (a port or a clock pin) and its end
proc hold_path_class {start end} {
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

# A hold cell takes the class of the worst hold path through its output. A cell on no timed path is
# returned as other with an empty path.
proc hold_cell_class {cell} {
    set output [get_pins -of_objects $cell -filter "direction == output"]
    set paths [find_timing_paths -through $output -path_delay min -group_path_count 1]
    if {![llength $paths]} {
        return [list other ""]
    }
    set path [lindex $paths 0]
    return [list [hold_path_class [get_property $path startpoint] [get_property $path endpoint]] $path]
}
