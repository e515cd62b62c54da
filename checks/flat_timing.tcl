set name flat_timing
set skew_limit 100.0
set offset_limit 25.0
set pipes {u_pipe0 u_pipe1 u_pipe2 u_pipe3}

proc finish {verdict} {
    puts $verdict
    exit [expr {[string match PASS* $verdict] ? 0 : 1}]
}

foreach variable {FLAT_CORNER FLAT_LIBS FLAT_PIPE_NETLIST FLAT_TOP_NETLIST FLAT_PIPE_SPEF FLAT_TOP_SPEF FLAT_FUNC_SDC
        FLAT_SHIFT_SDC FLAT_ARCS} {
    if {![info exists env($variable)] || $env($variable) eq ""} {
        finish "FAIL $name: $variable is not set"
    }
}
set other_arcs [expr {[info exists env(FLAT_COMPARE_ARCS)] ? $env(FLAT_COMPARE_ARCS) : ""}]
foreach variable {FLAT_LIBS FLAT_PIPE_NETLIST FLAT_TOP_NETLIST FLAT_PIPE_SPEF FLAT_TOP_SPEF FLAT_FUNC_SDC FLAT_SHIFT_SDC} {
    foreach file $env($variable) {
        if {![file readable $file]} {
            finish "FAIL $name: cannot read $file"
        }
    }
}
foreach file $other_arcs {
    if {![file readable $file]} {
        finish "FAIL $name: cannot read $file"
    }
}
set corner $env(FLAT_CORNER)
set estimated [expr {[info exists env(FLAT_ESTIMATED)] ? [string trim $env(FLAT_ESTIMATED)] : ""}]

if {[info exists env(CHECK_THREADS)]} {
    set_thread_count $env(CHECK_THREADS)
}

# Each corner is timed in a session of its own. With several in one, a corner's cells keep the arc
# groups of the library read first, and the budgets' reference pins suit only one corner.
define_corners $corner
foreach file $env(FLAT_LIBS) {
    read_liberty -corner $corner $file
}
read_verilog $env(FLAT_PIPE_NETLIST)
read_verilog $env(FLAT_TOP_NETLIST)
if {![link_design eic_top]} {
    finish "FAIL $name: eic_top does not link"
}
foreach pipe $pipes {
    if {[get_cells -quiet $pipe] eq ""} {
        finish "FAIL $name: no partition $pipe in the top's netlist"
    }
}
puts "$name: $corner corner, $env(FLAT_TOP_NETLIST) with $env(FLAT_PIPE_NETLIST) in [join $pipes {, }]"

# timing arcs of the cells in use, by pin pair and edges
set used [dict create]
foreach cell [get_lib_cells -of_objects [get_cells -hierarchical *]] {
    dict set used [get_name $cell] $cell
}
set arcs {}
dict for {cell_name cell} $used {
    foreach arc_set [$cell timing_arc_sets] {
        foreach arc [$arc_set timing_arcs] {
            lappend arcs [list $cell_name [get_name [$arc_set from]] [get_name [$arc_set to]] [$arc_set role] \
                [$arc from_edge_name] [$arc to_edge_name]]
        }
    }
}
set arcs [lsort -unique $arcs]
if {![llength $arcs]} {
    finish "FAIL $name: no timing arc read from the cells in use"
}
set handle [open $env(FLAT_ARCS) w]
puts $handle $corner
puts $handle [join $arcs "\n"]
close $handle
puts "arcs: [llength $arcs] on [dict size $used] cells in use"

# Every arc must be in each corner's library, because a missing one drops the paths through it at that
# corner, or times them with another corner's tables.
proc arc_text {arc} {
    lassign $arc cell from to role from_edge to_edge
    set instances [llength [get_cells -quiet -hierarchical -filter "ref_name == $cell" *]]
    return "$cell $from to $to $from_edge to $to_edge ($role, $instances instances)"
}
set failures {}
foreach file $other_arcs {
    set handle [open $file]
    set other_corner [gets $handle]
    set other [lsort -unique [split [string trim [read $handle]] "\n"]]
    close $handle
    if {![llength $other]} {
        finish "FAIL $name: no timing arc in $file"
    }
    foreach arc $other {
        if {[lsearch -sorted -exact $arcs $arc] < 0} {
            lappend failures "$corner library lacks [arc_text $arc], which $other_corner has"
        }
    }
    foreach arc $arcs {
        if {[lsearch -sorted -exact $other $arc] < 0} {
            lappend failures "$other_corner library lacks [arc_text $arc], which $corner has"
        }
    }
    puts "arcs: [llength $other] at $other_corner"
}

# register clock pins, clock gates and memories left out
proc register_clock_pins {pins} {
    set found {}
    foreach pin $pins {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_macro]} {
            continue
        }
        if {[string match ICG* [get_property $cell ref_name]]} {
            continue
        }
        lappend found $pin
    }
    return $found
}

# The tree is taken as built at a level when no net drives more than 64 register clock pins there.
set widest [dict create eic_top 0]
foreach pipe $pipes {
    dict set widest $pipe 0
}
set sinks [dict create]
foreach pin [register_clock_pins [all_registers -edge_triggered -clock_pins]] {
    set net [get_full_name [get_nets -of_objects $pin]]
    dict incr sinks $net
}
dict for {net count} $sinks {
    set level eic_top
    foreach pipe $pipes {
        if {[string match $pipe/* $net]} {
            set level $pipe
        }
    }
    if {$count > [dict get $widest $level]} {
        dict set widest $level $count
    }
}
set untreed {}
dict for {level count} $widest {
    if {$count > 64} {
        lappend untreed "$level ($count sinks on one net)"
    }
}
set tree_built [expr {[llength $untreed] == 0}]
if {$tree_built} {
    puts "clocks: propagated through the trees of both levels"
} else {
    puts "clocks: ideal, since no clock tree is built at [join $untreed {, }]"
}
foreach level {eic_pipe eic_top} {
    if {$level in $estimated} {
        puts "parasitics: $level estimated from placement, not extracted"
    } else {
        puts "parasitics: $level extracted"
    }
}

# worst slack of the paths through some pins, or empty where none is constrained
proc through_slack {pins delay corner} {
    set ends [find_timing_paths -through $pins -path_delay $delay -corner $corner -group_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
        return ""
    }
    get_property [lindex $ends 0] slack
}

proc show {value} {
    if {$value eq ""} {
        return "none"
    }
    format %+.1f $value
}

# the rising clock edge's arrival at each pin, midway between early and late, by corner
proc arrivals {pins corner clock} {
    set head "($clock ^) r "
    set found {}
    foreach pin $pins {
        with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
        set at [string first $head $text]
        if {$at < 0} {
            continue
        }
        if {[scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] == 2} {
            dict set found [get_full_name $pin] [expr {($early + $late) / 2}]
        }
    }
    return $found
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

foreach {mode sdc} [list func $env(FLAT_FUNC_SDC) shift $env(FLAT_SHIFT_SDC)] {
    link_design eic_top
    if {$tree_built} {
        set ::clock_tree_built 1
    } else {
        unset -nocomplain ::clock_tree_built
    }
    if {[catch {read_sdc $sdc} message]} {
        finish "FAIL $name: $sdc: $message"
    }
    set desc_pins [get_pins -quiet [lmap pipe $pipes {string cat $pipe /desc_*}]]
    set cmd_pins [get_pins -quiet [lmap pipe $pipes {string cat $pipe /cmd_*}]]
    if {![llength $desc_pins] || ![llength $cmd_pins]} {
        finish "FAIL $name: the partitions' descriptor or command pins are not found"
    }

    # The partitions' memory views are typical only, as at the top.
    set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]
    set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]

    # parasitics after the constraints, whose port loads they would otherwise miss
    read_spef -corner $corner $env(FLAT_TOP_SPEF)
    foreach pipe $pipes {
        read_spef -corner $corner -path $pipe $env(FLAT_PIPE_SPEF)
    }

    set setup [worst_slack -max -corner $corner]
    set hold [worst_slack -min -corner $corner]
    if {[info exists env(FLAT_PATHS)]} {
        report_checks -path_delay max -corner $corner -group_path_count 5 -format full_clock_expanded > $env(FLAT_PATHS).$mode.max.rpt
        report_checks -path_delay min -corner $corner -group_path_count 5 -format full_clock_expanded > $env(FLAT_PATHS).$mode.min.rpt
    }
    set line [format "%s %s: setup %s ps, hold %s ps" $mode $corner [show $setup] [show $hold]]
    foreach {bus pins} [list desc $desc_pins cmd $cmd_pins] {
        set bus_setup [through_slack $pins max $corner]
        set bus_hold [through_slack $pins min $corner]
        append line [format ", %s bus %s/%s ps" $bus [show $bus_setup] [show $bus_hold]]
        if {$bus_setup eq "" || $bus_hold eq ""} {
            lappend failures "$mode $corner: no timed path through the $bus bus"
        } elseif {$bus_setup < 0 || $bus_hold < 0} {
            lappend failures "$mode $corner: the $bus bus misses"
        }
    }
    puts $line
    if {$setup < 0} {
        lappend failures [format "%s %s: setup %.1f ps" $mode $corner $setup]
    }
    if {$hold < 0} {
        lappend failures [format "%s %s: hold %.1f ps" $mode $corner $hold]
    }

    if {!$tree_built} {
        continue
    }

    # skew over every register of a clock, and each partition's mean arrival against the spine's
    foreach clock {clk_core clk_cpu} {
        set pins [register_clock_pins [all_registers -edge_triggered -clock_pins -rise_clock [get_clocks $clock]]]
        set times [arrivals $pins $corner $clock]
        if {![dict size $times] || [dict size $times] < [llength $pins]} {
            lappend failures "$mode $corner: the arrival of $clock is read at [dict size $times] of [llength $pins] registers"
            continue
        }
        set values [dict values $times]
        set skew [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
        set line [format "%s %s: %s skew %.1f ps over %d registers" $mode $corner $clock $skew [dict size $times]]
        if {$skew > $skew_limit} {
            lappend failures [format "%s %s: %s skew %.1f ps" $mode $corner $clock $skew]
        }
        if {$clock eq "clk_core"} {
            set spine [dict values [dict filter $times script {pin time} {expr {![string match u_pipe* $pin]}}]]
            if {![llength $spine]} {
                lappend failures "$mode $corner: no spine register on clk_core"
                puts $line
                continue
            }
            set spine_mean [mean $spine]
            append line [format ", spine mean %.1f ps" $spine_mean]
            foreach pipe $pipes {
                set own [dict values [dict filter $times key $pipe/*]]
                if {![llength $own]} {
                    lappend failures "$mode $corner: no register of $pipe on clk_core"
                    continue
                }
                set offset [expr {[mean $own] - $spine_mean}]
                append line [format ", %s %+.1f" $pipe $offset]
                if {abs($offset) > $offset_limit} {
                    lappend failures [format "%s %s: %s mean arrival %+.1f ps from the spine's" $mode $corner $pipe $offset]
                }
            }
        }
        puts $line
    }
}

puts "limits: slack 0, skew $skew_limit ps, offset between the partitions' and the spine's mean arrival $offset_limit ps"
if {!$tree_built} {
    set failures [linsert $failures 0 "skew and offset are not measurable with ideal clocks"]
}
if {$estimated ne ""} {
    puts "note: the figures rest on parasitics of [join $estimated { and }] estimated from placement"
}
if {[llength $failures] > 4} {
    finish "FAIL $name $corner: [join [lrange $failures 0 3] {; }], and [expr {[llength $failures] - 4}] more"
} elseif {[llength $failures]} {
    finish "FAIL $name $corner: [join $failures {; }]"
}
finish "PASS $name $corner"
