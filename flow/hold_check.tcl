set name hold_check
set results $env(RESULTS_DIR)
set stage $env(HOLD_STAGE)
set corner $env(HOLD_CORNER)
set report $env(HOLD_REPORT)
set worst_count 20

proc finish {verdict} {
    puts $verdict
    exit [expr {[string match PASS* $verdict] ? 0 : 1}]
}

foreach variable {HOLD_STAGE HOLD_CORNER HOLD_LIBS HOLD_ARCS HOLD_REPORT HOLD_PARASITICS HOLD_CLOCK_LAYER} {
    if {![info exists env($variable)] || $env($variable) eq ""} {
        finish "FAIL $name: $variable is not set"
    }
}
set modes [list func $env(SDC_FILE)]
if {[info exists env(SHIFT_SDC)] && $env(SHIFT_SDC) ne ""} {
    lappend modes shift $env(SHIFT_SDC)
}
set lefs [concat $env(TECH_LEF) $env(CELL_LEFS)]
if {[info exists env(PIPE_LEF)]} {
    lappend lefs $env(PIPE_LEF)
}
set inputs [concat $env(HOLD_LIBS) $lefs [dict values $modes] $results/$stage.odb]
if {$env(HOLD_PARASITICS) eq "global_routing"} {
    lappend inputs $results/$stage.guide
}
set compare [expr {[info exists env(HOLD_COMPARE_ARCS)] ? $env(HOLD_COMPARE_ARCS) : ""}]
if {$compare ne ""} {
    lappend inputs $compare
}
foreach file $inputs {
    if {![file readable $file]} {
        finish "FAIL $name: cannot read $file"
    }
}
set_thread_count $env(THREADS)

# one corner in the session, so that every cell keeps its own library's arcs
define_corners $corner
foreach file $env(HOLD_LIBS) {
    read_liberty -corner $corner $file
}
foreach file $lefs {
    read_lef $file
}
read_db $results/$stage.odb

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
set handle [open $env(HOLD_ARCS) w]
puts $handle $corner
puts $handle [join $arcs "\n"]
close $handle
puts "arcs: [llength $arcs] at $corner on [dict size $used] cells in use"

if {$compare eq ""} {
    finish "PASS $name $stage $corner: arcs listed"
}

# A path through an arc that one corner lacks is dropped there, or timed with the other corner's tables.
proc arc_text {arc} {
    lassign $arc cell from to role from_edge to_edge
    set instances [llength [get_cells -quiet -hierarchical -filter "ref_name == $cell" *]]
    return "$cell $from to $to $from_edge to $to_edge ($role, $instances instances)"
}
set failures {}
set handle [open $compare]
set other_corner [gets $handle]
set other [lsort -unique [split [string trim [read $handle]] "\n"]]
close $handle
if {![llength $other]} {
    finish "FAIL $name: no timing arc in $compare"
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

# wire values of the stage
source $env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $env(HOLD_CLOCK_LAYER)

# The database keeps no global routes, so they are built again from the stage's guides. The detailed
# routing stage writes its SPEF ahead of its last hold repair, so its routes are extracted here afresh.
set parasitics $env(HOLD_PARASITICS)
set spef [file rootname $report].spef
proc read_parasitics {first} {
    global parasitics results stage spef env
    switch $parasitics {
        placement {
            estimate_parasitics -placement
        }
        global_routing {
            if {$first} {
                read_guides $results/$stage.guide
            }
            estimate_parasitics -global_routing
        }
        extracted {
            if {$first} {
                extract_parasitics -ext_model_file $env(PLATFORM_DIR)/rcx_patterns.rules
                write_spef $spef
            }
            read_spef $spef
        }
        default {
            finish "FAIL hold_check: no parasitics $parasitics"
        }
    }
}

# Parasitics come before the constraints, whose port budgets follow the clock arrivals, and again after
# them, since they take in the port loads only when read last.
read_parasitics 1
set ::clock_tree_built 1
set scenes {}
dict for {mode sdc} $modes {
    if {[catch {read_sdc -mode $mode $sdc} message]} {
        finish "FAIL $name: $sdc: $message"
    }

    # A mode's constraints leave their periods and test state behind, which the next reading would take.
    foreach variable {clk_core_period clk_cpu_period test_state} {
        unset -nocomplain ::$variable
    }
    if {$mode eq "func"} {
        lappend scenes $corner
    } else {
        define_scene ${mode}_$corner -mode $mode -liberty $env(HOLD_LIBS)
        lappend scenes ${mode}_$corner
    }
}
set_mode func
read_parasitics 0

# Ends that this stage leaves to a later one (HOLD_DEFER, patterns of endpoint names) are listed apart
# and not counted as misses.
set defer [expr {[info exists env(HOLD_DEFER)] ? $env(HOLD_DEFER) : ""}]
proc deferred {endpoint} {
    foreach pattern $::defer {
        if {[string match $pattern $endpoint]} {
            return 1
        }
    }
    return 0
}

# every endpoint under zero hold slack in each mode, and the worst ends beside them
set misses 0
set ends {}
set deferred_ends {}
set summary {}
foreach scene $scenes {
    set count 0
    set later 0
    set later_worst ""
    foreach end [find_timing_paths -path_delay min -scenes $scene -group_path_count 1000000 -endpoint_path_count 1 \
            -slack_max 0 -sort_by_slack] {
        set endpoint [get_full_name [get_property $end endpoint]]
        set key [list $scene $endpoint]
        set slack [get_property $end slack]
        if {$slack >= 0 || [dict exists $ends $key] || [dict exists $deferred_ends $key]} {
            continue
        }
        if {[deferred $endpoint]} {
            dict set deferred_ends $key $slack
            incr later
            if {$later_worst eq "" || $slack < $later_worst} {
                set later_worst $slack
            }
        } else {
            dict set ends $key $slack
            incr count
        }
    }
    if {$later} {
        lappend summary [format "%s: %d endpoints under 0 left to a later stage, worst %+.1f ps" $scene $later $later_worst]
    }
    set worst [find_timing_paths -path_delay min -scenes $scene -group_path_count $worst_count -endpoint_path_count 1 \
        -sort_by_slack]
    if {![llength $worst]} {
        finish "FAIL $name $stage: no endpoint is timed for hold in $scene"
    }
    foreach end $worst {
        set key [list $scene [get_full_name [get_property $end endpoint]]]
        if {![dict exists $ends $key] && ![dict exists $deferred_ends $key]} {
            dict set ends $key [get_property $end slack]
        }
    }
    lappend summary [format "%s: worst hold %+.1f ps, %d endpoints under 0" $scene [worst_slack -min -scene $scene] $count]
    incr misses $count
}
set rows {}
dict for {key slack} $ends {
    lappend rows [list $slack {*}$key]
}
set rows [lsort -real -index 0 $rows]

set handle [open $report w]
puts $handle "stage $stage of $env(DESIGN), $corner libraries alone, parasitics from $parasitics"
puts $handle "misses $misses"
foreach line $summary {
    puts $handle "scene $line"
}
puts $handle ""
puts $handle "slack scene endpoint"
foreach row [lrange $rows 0 [expr {max($misses, $worst_count) - 1}]] {
    puts $handle [format "%.1f %s %s" {*}$row]
}
if {[dict size $deferred_ends]} {
    puts $handle ""
    puts $handle "left to a later stage: slack scene endpoint"
    set later_rows {}
    dict for {key slack} $deferred_ends {
        lappend later_rows [list $slack {*}$key]
    }
    foreach row [lsort -real -index 0 $later_rows] {
        puts $handle [format "%.1f %s %s" {*}$row]
    }
}
close $handle
report_checks -path_delay min -scenes [lindex $scenes 0] -format full_clock_expanded > [file rootname $report].rpt

foreach line $summary {
    puts "$name: $line"
}
if {$misses} {
    lappend failures "$misses hold misses at $corner"
}
if {[llength $failures] > 4} {
    finish "FAIL $name $stage: [join [lrange $failures 0 3] {; }], and [expr {[llength $failures] - 4}] more"
} elseif {[llength $failures]} {
    finish "FAIL $name $stage: [join $failures {; }]"
}
finish "PASS $name $stage: no hold miss at $corner"
