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

# The tree is held as built through repair and legalisation: its cells and nets are dont_touch and its
# cells FIRM until free_clock_tree, which puts back the state that each had. Setup repair otherwise
# moves trunk and leaf buffers for a few picoseconds on a data path, and nothing balances the tree again.
proc keep_clock_tree {} {
    set block [ord::get_db_block]
    set queue {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            set port [$block findBTerm [get_full_name $source]]
            if {$port ne "NULL" && [$port getNet] ne "NULL"} {
                lappend queue [$port getNet]
            }
        }
    }
    set ::kept_clock_tree {}
    set seen [dict create]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        lappend ::kept_clock_tree $net [$net isDoNotTouch] {}
        $net setDoNotTouch 1
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|CKINV|HB|ICG)} [[$inst getMaster] getName]]} {
                continue
            }
            if {![dict exists $seen [$inst getName]]} {
                dict set seen [$inst getName] 1
                lappend ::kept_clock_tree $inst [$inst isDoNotTouch] [$inst getPlacementStatus]
                $inst setDoNotTouch 1
                if {[$inst getPlacementStatus] eq "PLACED"} {
                    $inst setPlacementStatus FIRM
                }
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend queue [$output getNet]
                }
            }
        }
    }
    puts "clock tree: [expr {[llength $::kept_clock_tree] / 3}] cells and nets held"
}

proc free_clock_tree {} {
    foreach {object touch status} $::kept_clock_tree {
        $object setDoNotTouch $touch
        if {$status ne ""} {
            $object setPlacementStatus $status
        }
    }
    set ::kept_clock_tree {}
}

proc save_stage {name} {
    write_db $::results/$name.odb
    write_def $::results/$name.def
}

# Ends that the fast-corner check found under 0 ps come back with that check's slack. Each capture clock
# pin takes the difference to this session's slack as more hold uncertainty, so that the repair that
# follows gives those ends the cells that the fast corner alone asks for.
proc hand_back_hold {} {
    if {![info exists ::env(HOLD_HANDBACK)] || $::env(HOLD_HANDBACK) eq ""} {
        return
    }
    set handle [open $::env(HOLD_HANDBACK)]
    set lines [split [read $handle] "\n"]
    close $handle
    set listed 0
    set count 0
    foreach line $lines {
        if {$line eq "slack scene endpoint"} {
            set listed 1
            continue
        }
        if {[string match "left to a later stage*" $line]} {
            set listed 0
            continue
        }
        if {!$listed || [llength $line] != 3} {
            continue
        }
        lassign $line slack scene endpoint
        if {$slack >= 0} {
            continue
        }
        set pin [get_pins -quiet $endpoint]
        if {$pin eq ""} {
            error "hold hand-back: $endpoint is no pin of a cell"
        }
        set clock_pin [get_pins -of_objects [get_cells -of_objects $pin] -filter "is_clock"]
        set shift [string match shift_* $scene]
        if {$shift} {
            set_mode shift
        }

        # the clock's own hold uncertainty at the pin, read back from a trial value
        set here [get_property [lindex [find_timing_paths -path_delay min -scenes $scene -to $pin] 0] slack]
        set_clock_uncertainty -hold 100 $clock_pin
        set trial [get_property [lindex [find_timing_paths -path_delay min -scenes $scene -to $pin] 0] slack]
        set own [expr {100 - ($here - $trial)}]
        set extra [expr {max(0.0, $here - $slack)}]
        set_clock_uncertainty -hold [expr {$own + $extra}] $clock_pin
        if {$shift} {
            set_mode func
        }
        puts [format "hold hand-back: %s in %s, %+.1f ps at FF alone and %+.1f ps here, %.1f ps more uncertainty" \
            $endpoint $scene $slack $here $extra]
        incr count
    }
    if {$count == 0} {
        error "hold hand-back: no miss in $::env(HOLD_HANDBACK)"
    }
}

# LVT cells with setup slack to spare take their RVT twin, which has the same footprint and wires and
# draws less internal power. A swap that leaves the cell's paths under the margin is taken back. The
# clock tree and the spares keep their cells.
proc cell_setup_slack {cell} {
    set worst 1e9
    foreach pin [get_pins -of_objects $cell] {
        set slack [get_property $pin slack_max]
        if {[string is double -strict $slack] && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

proc recover_threshold_voltage {margin} {
    set swapped 0
    set kept 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {![string match *_ASAP7_75t_L $master] || [regexp {^(clk|spare_)} [$inst getName]] || [$inst isDoNotTouch]} {
            continue
        }
        set twin [[ord::get_db] findMaster "[string range $master 0 end-1]R"]
        if {$twin eq "NULL"} {
            continue
        }
        set cell [get_cells [$inst getName]]
        if {[cell_setup_slack $cell] < $margin} {
            continue
        }
        $inst swapMaster $twin
        if {[cell_setup_slack $cell] < $margin} {
            $inst swapMaster [[ord::get_db] findMaster $master]
            incr kept
        } else {
            incr swapped
        }
    }
    puts "threshold voltage: $swapped LVT cells to RVT at +$margin ps of setup slack, $kept taken back"
}
