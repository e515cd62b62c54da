source [file join [file dirname [info script]] setup.tcl]

# partition abstract and its timing view at each corner
read_lef $env(PIPE_LEF)
foreach corner {slow fast} {
    set view $env(PIPE_[string toupper $corner]_LIB)
    if {![file exists $view]} {
        error "setup: no $corner timing view of the partition at $view"
    }
    read_liberty -corner $corner $view
}

# The top routes up to M7, and its clock trunks run on M6 and M7.
proc apply_top_settings {} {
    set_routing_layers -signal M2-M7 -clock M2-M7
    set_wire_rc -clock -layer M6
}

proc load_top_stage {name} {
    load_stage $name
    apply_top_settings
}

proc microns {value} {
    expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc database_units {value} {
    expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}
}

# instances of a master, sorted by name
proc instances_of {master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend found $inst
        }
    }
    lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found
}
