set name check_rules

proc finish {verdict} {
    puts $verdict
    exit [expr {[string match PASS* $verdict] ? 0 : 1}]
}

foreach variable {CHECK_DB CHECK_REPORT} {
    if {![info exists env($variable)] || $env($variable) eq ""} {
        finish "FAIL $name: $variable is not set"
    }
}
if {![file readable $env(CHECK_DB)]} {
    finish "FAIL $name: cannot read $env(CHECK_DB)"
}
if {[info exists env(CHECK_THREADS)]} {
    set_thread_count $env(CHECK_THREADS)
}
if {[catch {read_db $env(CHECK_DB)} message]} {
    finish "FAIL $name: $message"
}

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set design [$block getName]

# rules of each level
switch $design {
    eic_pipe {
        set clock_layers {M5 M6}
        set top_layer M6
        set reserved_layer M6
    }
    eic_top {
        set clock_layers {M6 M7}
        set top_layer M7
        set reserved_layer M7
    }
    default {
        finish "FAIL $name: $design is neither eic_pipe nor eic_top"
    }
}
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
puts "$name: $design from $env(CHECK_DB)"

# spares by their connections
source [file join [file dirname [info script]] .. flow spare_use.tcl]
set spares [spare_census $block]
set unused [dict get $spares unused]

proc um {value} {
    format %.3f [expr {$value / double($::dbu)}]
}

set exceptions {}
set counts [dict create padding 0 clock_layers 0 reserved_tracks 0 routing_layers 0]
if {$design eq "eic_top"} {
    dict set counts partition_tracks 0
}

proc exception {rule text} {
    dict incr ::counts $rule
    lappend ::exceptions "$rule: $text"
}

proc signal_pins {master} {
    set count 0
    foreach term [$master getMTerms] {
        if {[$term getSigType] ni {POWER GROUND}} {
            incr count
        }
    }
    return $count
}

# {layer xMin yMin xMax yMax} of every metal shape of a via placed at x y
proc via_shapes {via x y} {
    set shapes {}
    foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
            continue
        }
        lappend shapes [list [$layer getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
    }
    return $shapes
}

# {layer xMin yMin xMax yMax} of the routed shapes of a net; special wires too if asked
proc net_shapes {net {special 1}} {
    set shapes {}
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set iterator [odb::dbWireShapeItr]
        set shape [odb::dbShape]
        $iterator begin $wire
        while {[$iterator next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                lassign [$shape getViaXY] x y
                lappend shapes {*}[via_shapes $via $x $y]
            } else {
                lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
        }
    }
    if {!$special} {
        return $shapes
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getBlockVia]
                }
                lassign [$box getViaXY] x y
                lappend shapes {*}[via_shapes $via $x $y]
            } else {
                lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    return $shapes
}

# padding: a free site on each side of every cell with five or more signal pins, so two such cells
# stand two sites apart. Fill and decap may stand in the padding, so they are no neighbours.
set site [expr {round(0.054 * $dbu)}]
set rows [dict create]
set padded_cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(FILLER|DECAP)} [$master getName]] || ![$inst isPlaced]} {
        continue
    }
    set padded [expr {[signal_pins $master] >= 5}]
    incr padded_cells $padded
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $padded [$inst getName]]
}
dict for {y cells} $rows {
    set previous {}
    foreach cell [lsort -integer -index 0 $cells] {
        if {[llength $previous]} {
            set gap [expr {[lindex $cell 0] - [lindex $previous 1]}]
            set needed [expr {([lindex $previous 2] + [lindex $cell 2]) * $site}]
            if {$gap < $needed} {
                exception padding "[lindex $previous 3] and [lindex $cell 3] stand [um $gap] um apart in the row at y [um $y], [um $needed] um needed"
            }
        }
        set previous $cell
    }
}
puts "padding: $padded_cells cells with five or more signal pins"

# routed or not
set signal_nets 0
set routed_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    incr signal_nets
    if {[$net getWire] ne "NULL"} {
        incr routed_nets
    }
}
set routed [expr {$routed_nets > 0}]
puts "routing: $routed_nets of $signal_nets signal nets have wires"

# clock network: from every register and memory clock pin back through buffers, inverters and clock gates,
# unused spare flops left out, whose clock pins are tied
proc clock_pin {iterm} {
    set term [$iterm getMTerm]
    if {[[[$iterm getInst] getMaster] isBlock]} {
        return [string match -nocase *clk* [$term getName]]
    }
    expr {[$term getSigType] eq "CLOCK" || [$term getName] eq "CLK"}
}

set clock_nets [dict create]
set queue {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {(![$master isSequential] && ![$master isBlock]) || [dict exists $unused [$inst getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [clock_pin $iterm] && [$iterm getNet] ne "NULL"} {
            lappend queue [$iterm getNet]
        }
    }
}
while {[llength $queue]} {
    set net [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    if {[dict exists $clock_nets [$net getName]]} {
        continue
    }
    dict set clock_nets [$net getName] $net
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        continue
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|HB)} $master]} {
        set input [$inst findITerm A]
    } elseif {[regexp {^ICG} $master]} {
        set input [$inst findITerm CLK]
    } else {
        continue
    }
    if {$input ne "NULL" && [$input getNet] ne "NULL"} {
        lappend queue [$input getNet]
    }
}

# A trunk net drives a further buffer or gate of the tree, or a partition's clock pin. Its wires on other
# layers may only reach its own pins, within a micron of each, where the router drops to a cell or port pin.
set reach [expr {round(1.0 * $dbu)}]
set trunks 0
dict for {net_name net} $clock_nets {
    set trunk 0
    set zones {}
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        lappend zones [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
            [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
        if {![$iterm isInputSignal]} {
            continue
        }
        if {[[[$iterm getInst] getMaster] getName] eq "eic_pipe"} {
            set trunk 1
        }
        foreach output [[$iterm getInst] getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [dict exists $clock_nets [[$output getNet] getName]]} {
                set trunk 1
            }
        }
    }
    foreach term [$net getBTerms] {
        foreach pin [$term getBPins] {
            set box [$pin getBBox]
            lappend zones [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
                [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
        }
    }
    if {!$trunk} {
        continue
    }
    incr trunks
    if {!$routed} {
        continue
    }
    if {[$net getWire] eq "NULL"} {
        exception clock_layers "trunk net $net_name has no wire"
        continue
    }
    foreach shape [net_shapes $net 0] {
        lassign $shape layer x1 y1 x2 y2
        if {$layer in $clock_layers} {
            continue
        }
        set inside 0
        foreach zone $zones {
            lassign $zone zx1 zy1 zx2 zy2
            if {$x1 >= $zx1 && $y1 >= $zy1 && $x2 <= $zx2 && $y2 <= $zy2} {
                set inside 1
                break
            }
        }
        if {!$inside} {
            exception clock_layers "trunk net $net_name on $layer at [um $x1] [um $y1] [um $x2] [um $y2]"
        }
    }
}
if {$routed} {
    puts "clock layers: [dict size $clock_nets] clock nets, $trunks above the last buffer level, allowed on [join $clock_layers { and }]"
} else {
    puts "clock layers: [dict size $clock_nets] clock nets, $trunks above the last buffer level, not routed"
}
puts "spares: [dict size $unused] unused left out of the clock network, [dict size [dict get $spares used]] in use"

# routing layers: signals up to the level's top layer, nothing but power above it
set shapes_by_layer [dict create]
foreach net [$block getNets] {
    set power [expr {[$net getSigType] in {POWER GROUND}}]
    set misplaced {}
    foreach shape [net_shapes $net] {
        set layer [lindex $shape 0]
        dict lappend shapes_by_layer $layer [lrange $shape 1 4]
        set level [[$tech findLayer $layer] getRoutingLevel]
        if {$level > $top_level && (!$power || $design eq "eic_pipe" || $level < 8)} {
            dict set misplaced $layer 1
        }
    }
    foreach layer [dict keys $misplaced] {
        exception routing_layers "net [$net getName] on $layer"
    }
}
foreach term [$block getBTerms] {
    foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
            set layer [$box getTechLayer]
            dict lappend shapes_by_layer [$layer getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            if {[$layer getRoutingLevel] > $top_level && ([$term getSigType] ni {POWER GROUND} || $design eq "eic_pipe")} {
                exception routing_layers "pin [$term getName] on [$layer getName]"
            }
        }
    }
}
if {$routed && $design eq "eic_pipe"} {
    puts "routing layers: every wire on M1 to $top_layer"
} elseif {$routed} {
    puts "routing layers: signals on M1 to $top_layer, M8 and M9 for power only"
} else {
    puts "routing layers: not routed, supply wires and pins checked alone"
}

# cells and memories with shapes on the reserved layer, their whole outline taken for those shapes;
# the partitions' abstracts at the top are judged below from their own layout
set master_shapes [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq "eic_pipe"} {
        continue
    }
    if {![dict exists $master_shapes [$master getName]]} {
        set found 0
        foreach term [$master getMTerms] {
            foreach pin [$term getMPins] {
                foreach box [$pin getGeometry] {
                    if {[[$box getTechLayer] getName] eq $reserved_layer} {
                        set found 1
                    }
                }
            }
        }
        foreach box [$master getObstructions] {
            if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq $reserved_layer} {
                set found 1
            }
        }
        dict set master_shapes [$master getName] $found
    }
    if {[dict get $master_shapes [$master getName]]} {
        set box [$inst getBBox]
        dict lappend shapes_by_layer $reserved_layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

# reserved tracks: every fourth track of the layer, counted from its first, and the spacing that each
# shape keeps to a minimum-width wire on it (wider shapes need the wide spacing of the layer)
set layer [$tech findLayer $reserved_layer]
set grid [$block findTrackGrid $layer]
if {$grid eq "NULL"} {
    finish "FAIL $name: no $reserved_layer tracks in $env(CHECK_DB)"
}
set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
set tracks [expr {$horizontal ? [$grid getGridY] : [$grid getGridX]}]
if {[llength $tracks] < 8} {
    finish "FAIL $name: [llength $tracks] $reserved_layer tracks cannot be read"
}
set first [lindex $tracks 0]
set pitch [expr {4 * ([lindex $tracks 1] - $first)}]
set last [lindex $tracks end]
set half_width [expr {[$layer getWidth] / 2}]

# the reserved tracks near a span of the cross coordinate, with the spacing asked of the shape
proc crowded_tracks {low high width} {
    set spacing [$::layer getSpacing $width 0]
    set reach [expr {$::half_width + $spacing}]
    set k0 [expr {int(ceil(double($low - $reach - $::first) / $::pitch))}]
    set k1 [expr {int(floor(double($high + $reach - $::first) / $::pitch))}]
    set found {}
    for {set k [expr {max($k0, 0)}]} {$k <= $k1} {incr k} {
        set track [expr {$::first + $k * $::pitch}]
        if {$track > $::last} {
            break
        }
        if {$low < $track + $reach && $high > $track - $reach} {
            lappend found $track
        }
    }
    return $found
}

set checked 0
if {[dict exists $shapes_by_layer $reserved_layer]} {
    foreach shape [lsort -unique [dict get $shapes_by_layer $reserved_layer]] {
        lassign $shape x1 y1 x2 y2
        set width [expr {min($x2 - $x1, $y2 - $y1)}]
        set span [expr {$horizontal ? [list $y1 $y2] : [list $x1 $x2]}]
        foreach track [crowded_tracks {*}$span $width] {
            exception reserved_tracks "$reserved_layer shape [um $x1] [um $y1] [um $x2] [um $y2] crowds the reserved track at [um $track]"
        }
        incr checked
    }
}
set reserved_count [expr {($last - $first) / $pitch + 1}]
puts "reserved tracks: $reserved_count on $reserved_layer from [um $first] um every [um $pitch] um, $checked shapes checked"

# top: the partitions' pins and reserved M6 tracks on the top's tracks, in each placement
if {$design eq "eic_top"} {
    if {![info exists env(CHECK_PIPE_DEF)] || ![file readable $env(CHECK_PIPE_DEF)]} {
        finish "FAIL $name: the partition's layout (CHECK_PIPE_DEF) cannot be read"
    }
    set pipe_tracks ""
    set pipe_die ""
    set file [open $env(CHECK_PIPE_DEF)]
    while {[gets $file line] >= 0} {
        if {[regexp {^\s*TRACKS\s+Y\s+(-?\d+)\s+DO\s+(\d+)\s+STEP\s+(\d+)\s+LAYER\s+M6\s*;} $line -> start count step]} {
            set pipe_tracks [list $start $count $step]
        } elseif {[regexp {^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)} $line -> dx1 dy1 dx2 dy2]} {
            set pipe_die [list $dx1 $dy1 $dx2 $dy2]
        } elseif {[regexp {^\s*COMPONENTS} $line]} {
            break
        }
    }
    close $file
    if {$pipe_tracks eq "" || $pipe_die eq ""} {
        finish "FAIL $name: no M6 tracks or die area in $env(CHECK_PIPE_DEF)"
    }
    lassign $pipe_tracks start count step
    set pipe_reserved {}
    for {set n 0} {$n < $count} {incr n 4} {
        lappend pipe_reserved [expr {$start + $n * $step}]
    }

    set track_lists [dict create]
    proc on_grid {layer_name coordinate} {
        if {![dict exists $::track_lists $layer_name]} {
            set layer [$::tech findLayer $layer_name]
            set grid [$::block findTrackGrid $layer]
            set values {}
            if {$grid ne "NULL"} {
                set values [expr {[$layer getDirection] eq "HORIZONTAL" ? [$grid getGridY] : [$grid getGridX]}]
            }
            dict set ::track_lists $layer_name $values
        }
        expr {[lsearch -sorted -integer [dict get $::track_lists $layer_name] $coordinate] >= 0}
    }

    set placements {u_pipe0 R0 u_pipe1 R0 u_pipe2 MY u_pipe3 MY}
    set pins_checked 0
    foreach {inst_name orientation} $placements {
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} {
            exception partition_tracks "no instance $inst_name"
            continue
        }
        if {[$inst getOrient] ne $orientation} {
            exception partition_tracks "$inst_name is [$inst getOrient], not $orientation"
        }
        set box [$inst getBBox]
        set master [$inst getMaster]
        if {[$master getWidth] != [lindex $pipe_die 2] - [lindex $pipe_die 0] || [$master getHeight] != [lindex $pipe_die 3] - [lindex $pipe_die 1]} {
            exception partition_tracks "$inst_name is [um [$master getWidth]] x [um [$master getHeight]] um, the partition's layout [um [expr {[lindex $pipe_die 2] - [lindex $pipe_die 0]}]] x [um [expr {[lindex $pipe_die 3] - [lindex $pipe_die 1]}]] um"
        }

        # pins: the centre line of each shape on a track of its layer, across the wires that reach it
        foreach iterm [$inst getITerms] {
            set term [$iterm getMTerm]
            foreach pin [$term getMPins] {
                foreach shape [$pin getGeometry] {
                    set layer_name [[$shape getTechLayer] getName]
                    set pin_layer [$tech findLayer $layer_name]
                    if {$orientation eq "MY"} {
                        set x1 [expr {[$box xMin] + [$master getWidth] - [$shape xMax]}]
                        set x2 [expr {[$box xMin] + [$master getWidth] - [$shape xMin]}]
                    } else {
                        set x1 [expr {[$box xMin] + [$shape xMin]}]
                        set x2 [expr {[$box xMin] + [$shape xMax]}]
                    }
                    set y1 [expr {[$box yMin] + [$shape yMin]}]
                    set y2 [expr {[$box yMin] + [$shape yMax]}]
                    if {[$pin_layer getDirection] eq "HORIZONTAL"} {
                        set centre [expr {($y1 + $y2) / 2}]
                        set odd [expr {($y1 + $y2) % 2}]
                    } else {
                        set centre [expr {($x1 + $x2) / 2}]
                        set odd [expr {($x1 + $x2) % 2}]
                    }
                    if {$odd || ![on_grid $layer_name $centre]} {
                        exception partition_tracks "$inst_name/[$term getName] on $layer_name at [um $x1] [um $y1] is off the top's tracks"
                    }
                    incr pins_checked
                }
            }
        }

        # reserved M6 tracks of the partition, on the top's M6 tracks
        foreach track $pipe_reserved {
            set y [expr {[$box yMin] + $track - [lindex $pipe_die 1]}]
            if {![on_grid M6 $y]} {
                exception partition_tracks "$inst_name reserved M6 track at [um $y] um is off the top's M6 tracks"
            }
        }

        # the top's own M6 shapes over the partition keep off its reserved tracks
        if {[dict exists $shapes_by_layer M6]} {
            set spacing_layer [$tech findLayer M6]
            set m6_half [expr {[$spacing_layer getWidth] / 2}]
            foreach shape [lsort -unique [dict get $shapes_by_layer M6]] {
                lassign $shape x1 y1 x2 y2
                if {$x2 <= [$box xMin] || $x1 >= [$box xMax] || $y2 <= [$box yMin] || $y1 >= [$box yMax]} {
                    continue
                }
                set reach [expr {$m6_half + [$spacing_layer getSpacing [expr {min($x2 - $x1, $y2 - $y1)}] 0]}]
                foreach track $pipe_reserved {
                    set y [expr {[$box yMin] + $track - [lindex $pipe_die 1]}]
                    if {$y1 < $y + $reach && $y2 > $y - $reach} {
                        exception partition_tracks "top M6 shape [um $x1] [um $y1] [um $x2] [um $y2] crowds reserved track [um $y] of $inst_name"
                    }
                }
            }
        }
    }
    puts "partitions: $pins_checked pin shapes and [llength $pipe_reserved] reserved M6 tracks a copy checked in four placements"
}

# report
set report [open $env(CHECK_REPORT) w]
foreach line $exceptions {
    puts $report $line
}
close $report
set total 0
dict for {rule count} $counts {
    puts [format "exceptions: %-16s %d" $rule $count]
    incr total $count
}
puts "exceptions listed in $env(CHECK_REPORT)"

set faults [dict get $spares faults]
foreach fault $faults {
    puts "spare fault: $fault"
}
if {[llength $faults]} {
    finish "FAIL $name: [spare_fault_summary $faults]"
}
if {$total} {
    finish "FAIL $name: $total exceptions in $design"
}
if {!$routed} {
    finish "FAIL $name: $design is not routed, so clock and signal layers are not judged"
}
finish "PASS $name"
