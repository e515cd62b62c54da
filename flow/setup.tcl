# libraries, corners and routing settings shared by every layout stage
set platform $env(PLATFORM_DIR)
set results $env(RESULTS_DIR)
set_thread_count $env(THREADS)

define_corners slow fast
foreach file $env(SLOW_LIBS) {
    read_liberty -corner slow $file
}
foreach file $env(FAST_LIBS) {
    read_liberty -corner fast $file
}

# The memories have one typical view, which serves both corners.
foreach file $env(MACRO_LIBS) {
    read_liberty -corner slow $file
    read_liberty -corner fast $file
}

read_lef $env(TECH_LEF)
foreach file $env(CELL_LEFS) {
    read_lef $file
}

proc load_stage {name} {
    read_db $::results/$name.odb
    read_sdc $::env(SDC_FILE)
    apply_layout_settings
}

proc apply_layout_settings {} {
    source $::platform/setRC.tcl
    set_dont_use $::env(DONT_USE)
    set_routing_layers -signal M2-M6 -clock M5-M6

    # Clock nets above the last buffer level run on M5 and M6.
    set_wire_rc -clock -layer M5

    # one site each side of every cell with five or more signal pins
    set padded {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[$master getType] ne "CORE"} {
                continue
            }
            set signals 0
            foreach term [$master getMTerms] {
                if {[$term getSigType] ni {POWER GROUND}} {
                    incr signals
                }
            }
            if {$signals >= 5} {
                lappend padded [$master getName]
            }
        }
    }
    set_placement_padding -masters $padded -left 1 -right 1
}

proc save_stage {name} {
    write_db $::results/$name.odb
    write_def $::results/$name.def
}
