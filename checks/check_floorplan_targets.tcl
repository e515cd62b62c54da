set name check_floorplan_targets

proc finish {verdict} {
    puts $verdict
    exit [expr {[string match PASS* $verdict] ? 0 : 1}]
}

if {![info exists env(CHECK_DB)] || ![file readable $env(CHECK_DB)]} {
    finish "FAIL $name: cannot read the layout (CHECK_DB)"
}
if {[info exists env(CHECK_THREADS)]} {
    set_thread_count $env(CHECK_THREADS)
}
if {[catch {read_db $env(CHECK_DB)} message]} {
    finish "FAIL $name: $message"
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set design [$block getName]
puts "$name: $design from $env(CHECK_DB)"

# spares by their connections
source [file join [file dirname [info script]] .. flow spare_use.tcl]
set spares [spare_census $block]
set unused [dict get $spares unused]
set used [dict get $spares used]

proc judge_spares {} {
    set faults [dict get $::spares faults]
    foreach fault $faults {
        puts "spare fault: $fault"
    }
    if {[llength $faults]} {
        finish "FAIL $::name: [spare_fault_summary $faults]"
    }
}

proc um {value} {
    expr {$value / double($::dbu)}
}

proc area {box} {
    expr {[um [$box dx]] * [um [$box dy]]}
}

# outline, and for the derivative its slot as width, height and area (CHECK_SLOT)
set die [$block getDieArea]
puts [format "outline: die %.3f x %.3f um, %.1f um2" [um [$die dx]] [um [$die dy]] [area $die]]
if {[info exists env(CHECK_SLOT)] && $env(CHECK_SLOT) ne ""} {
    lassign $env(CHECK_SLOT) slot_width slot_height slot_area
    if {[um [$die dx]] > $slot_width + 1e-6 || [um [$die dy]] > $slot_height + 1e-6 || [area $die] > $slot_area + 1e-6} {
        finish [format "FAIL %s: die %.3f x %.3f um is outside the slot of %s x %s um and %s um2" $name \
            [um [$die dx]] [um [$die dy]] $slot_width $slot_height $slot_area]
    }
    puts "outline: within the slot of $slot_width x $slot_height um and $slot_area um2"
}

# partition: placed standard-cell area over the core less the memories
if {$design eq "eic_pipe"} {
    set target 52.0
    set tolerance 3.0
    set cell_area 0.0
    set macro_area 0.0
    set cells 0
    set spare_area 0.0
    set spare_cells 0
    set used_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$inst isPlaced]} {
            continue
        }
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + [area [$inst getBBox]]}]
        } elseif {![regexp {^(FILLER|DECAP)} [$master getName]]} {
            set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
            set cell_area [expr {$cell_area + $area}]
            incr cells
            if {[dict exists $unused [$inst getName]]} {
                set spare_area [expr {$spare_area + $area}]
                incr spare_cells
            } elseif {[dict exists $used [$inst getName]]} {
                set used_area [expr {$used_area + $area}]
            }
        }
    }
    set core_area [area [$block getCoreArea]]
    if {$cells == 0 || $core_area <= $macro_area} {
        finish "FAIL $name: no placed cells or no free core area in $design"
    }
    set utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
    puts [format "cells: %d placed, %.1f um2 with taps, tie cells and buffers, without fill, decap and padding" $cells $cell_area]
    puts [format "spares: %d of those cells, %.1f um2, %.2f points of the utilization" $spare_cells $spare_area \
        [expr {100.0 * $spare_area / ($core_area - $macro_area)}]]
    puts [format "used spares: %d of those cells, %.1f um2, counted as logic" [dict size $used] $used_area]
    puts [format "core: %.1f um2, memories %.1f um2" $core_area $macro_area]
    puts [format "utilization: %.2f%%, target %.0f%% with a tolerance of %.0f points either way" $utilization $target $tolerance]
    judge_spares
    # Release 2.2's power recovery lowers the utilization of a fixed outline, so it keeps a floor above
    # the tolerance.
    set floor [expr {[info exists env(CHECK_UTILIZATION_FLOOR)] ? $env(CHECK_UTILIZATION_FLOOR) : 49.5}]
    if {$utilization < $floor} {
        finish [format "FAIL %s: utilization %.2f%% is under the release's floor of %.1f%%" $name $utilization $floor]
    }

    if {abs($utilization - $target) > $tolerance} {
        finish [format "FAIL %s: utilization %.2f%% is more than %.0f points off %.0f%%" $name $utilization $tolerance $target]
    }
    finish "PASS $name"
}

if {$design ne "eic_top"} {
    finish "FAIL $name: $design is neither eic_pipe nor eic_top"
}

# top: each partition's distance to the nearest partition, spine memory or die edge on each side
set limit 12.0
set pipes {}
set memories {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    if {![$inst isPlaced]} {
        finish "FAIL $name: [$inst getName] is not placed"
    }
    if {[$master getName] eq "eic_pipe"} {
        lappend pipes $inst
    } else {
        lappend memories $inst
    }
}
if {[llength $pipes] != 4} {
    finish "FAIL $name: [llength $pipes] partitions in $design, not 4"
}

# the gap from a side of a box to the nearest object facing it, or to the die edge
proc facing {box side others} {
    set die $::die
    switch $side {
        west {set gap [expr {[$box xMin] - [$die xMin]}]; set edge die}
        east {set gap [expr {[$die xMax] - [$box xMax]}]; set edge die}
        south {set gap [expr {[$box yMin] - [$die yMin]}]; set edge die}
        north {set gap [expr {[$die yMax] - [$box yMax]}]; set edge die}
    }
    foreach other $others {
        set o [$other getBBox]
        set beside [expr {[$o yMin] < [$box yMax] && [$box yMin] < [$o yMax]}]
        set above [expr {[$o xMin] < [$box xMax] && [$box xMin] < [$o xMax]}]
        switch $side {
            west {set distance [expr {$beside && [$o xMax] <= [$box xMin] ? [$box xMin] - [$o xMax] : -1}]}
            east {set distance [expr {$beside && [$o xMin] >= [$box xMax] ? [$o xMin] - [$box xMax] : -1}]}
            south {set distance [expr {$above && [$o yMax] <= [$box yMin] ? [$box yMin] - [$o yMax] : -1}]}
            north {set distance [expr {$above && [$o yMin] >= [$box yMax] ? [$o yMin] - [$box yMax] : -1}]}
        }
        if {$distance >= 0 && $distance < $gap} {
            set gap $distance
            set edge [$other getName]
        }
    }
    list $gap $edge
}

set widest 0.0
set widest_name ""
foreach pipe [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $pipes] {
    set others [concat $memories [lsearch -all -inline -not $pipes $pipe]]
    set line [$pipe getName]
    foreach side {west east south north} {
        lassign [facing [$pipe getBBox] $side $others] gap edge
        append line [format "  %s %.3f (%s)" $side [um $gap] $edge]
        if {[um $gap] > $widest} {
            set widest [um $gap]
            set widest_name "[$pipe getName] $side to $edge"
        }
    }
    puts "channels: $line"
}
puts [format "channels: widest %.3f um, %s, limit %.0f um" $widest $widest_name $limit]
puts "spares: [dict size $unused] unused, [dict size $used] in use"
judge_spares
if {$widest > $limit + 1e-6} {
    finish [format "FAIL %s: the channel from %s is %.3f um, over %.0f um" $name $widest_name $widest $limit]
}
finish "PASS $name"
