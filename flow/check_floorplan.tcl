source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] plan.tcl]
source [file join [file dirname [info script]] spare_use.tcl]

# the placed partition, or another database named by CHECK_DB
if {[info exists env(CHECK_DB)]} {
    read_db $env(CHECK_DB)
    read_sdc $env(SDC_FILE)
    apply_layout_settings
} else {
    load_stage 3_5_place_dp
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}
set tolerance 3.0

proc fail {text} {
    lappend ::failures $text
}

proc um {value} {
    expr {$value / double($::dbu)}
}

proc area {box} {
    expr {[um [$box dx]] * [um [$box dy]]}
}

# spares by their connections
set spares [spare_census $block]
set unused [dict get $spares unused]
set used [dict get $spares used]

# utilization of the core less macros, with room for what the clock tree, hold repair and sizing add
# after placement
set core [$block getCoreArea]
set cell_area 0.0
set macro_area 0.0
set hold_buffers 0
set spare_cells 0
set spare_area 0.0
set used_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [area [$inst getBBox]]}]
        continue
    }
    if {[regexp {^(FILLER|DECAP)} [$master getName]]} {
        continue
    }
    set name [$inst getName]
    if {[string match hold* $name] || ([dict exists $used $name] && [string match HB* [$master getName]])} {
        incr hold_buffers
    }
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[dict exists $unused $name]} {
        incr spare_cells
        set spare_area [expr {$spare_area + $area}]
    } elseif {[dict exists $used $name]} {
        set used_area [expr {$used_area + $area}]
    }
    set cell_area [expr {$cell_area + $area}]
}
set allowance [expr {$hold_buffers > 0 ? 0.0 : $env(PLACED_GROWTH)}]
set free_area [expr {[area $core] - $macro_area}]
set placed [expr {100.0 * $cell_area / $free_area}]
set utilization [expr {100.0 * ($cell_area + $allowance) / $free_area}]
puts [format "utilization: %.2f%% placed, %.2f%% with %.0f um2 for the clock tree, hold repair and sizing (target %.0f%% +- %.0f)" \
    $placed $utilization $allowance [expr {100 * $env(CORE_UTILIZATION)}] $tolerance]
puts [format "utilization: spares %d cells, %.1f um2, %.2f%% of the free area, counted in both figures" \
    $spare_cells $spare_area [expr {100.0 * $spare_area / $free_area}]]
puts [format "utilization: %d used spare cells, %.1f um2, counted as logic" [dict size $used] $used_area]
if {abs($utilization - 100 * $env(CORE_UTILIZATION)) > $tolerance} {
    fail [format "utilization %.2f%% is off the %.0f%% target by more than %.0f points" $utilization [expr {100 * $env(CORE_UTILIZATION)}] $tolerance]
}

# outline: about 1:2, long edges upright, an even number of rows
set die [$block getDieArea]
set rows [expr {round([um [$die dy]] / 0.27)}]
if {abs([um [$die dy]] - $rows * 0.27) > 0.0005 || $rows % 2} {
    fail "die height [um [$die dy]] um is no even number of rows"
}
set aspect [expr {double([$die dy]) / [$die dx]}]
puts [format "outline: die %.3f x %.3f um, height over width %.2f" [um [$die dx]] [um [$die dy]] $aspect]
if {$aspect < 1.5 || $aspect > 3.0} {
    fail [format "height over width %.2f is not about 2" $aspect]
}

# memories: as planned, R0 with pins facing west or mirrored with pins facing east, each pin edge
# facing logic or a channel of 8 um
lassign [memory_plan] plan gap
set memories {}
foreach {inst x y orientation} $plan {
    set name [$inst getName]
    lappend memories $inst
    set box [$inst getBBox]
    if {[$inst getOrient] ne $orientation} {
        fail "$name is [$inst getOrient], not $orientation"
    }
    if {abs([um [$box xMin]] - $x) > 0.001 || abs([um [$box yMin]] - $y) > 0.001} {
        fail "$name stands at [um [$box xMin]] [um [$box yMin]], not at the planned $x $y"
    }
    if {![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM"} {
        fail "$name is not fixed"
    }
}
foreach inst $memories {
    set box [$inst getBBox]
    set east_pins [expr {[$inst getOrient] eq "MY"}]
    foreach other $memories {
        if {$other eq $inst} {
            continue
        }
        set o [$other getBBox]
        set beside [expr {[$o yMin] < [$box yMax] && [$box yMin] < [$o yMax]}]
        if {$beside && !$east_pins && [$o xMax] <= [$box xMin] && [um [expr {[$box xMin] - [$o xMax]}]] < 8.0} {
            fail "[$inst getName] faces [$other getName] across less than 8 um"
        }
        if {$beside && $east_pins && [$o xMin] >= [$box xMax] && [um [expr {[$o xMin] - [$box xMax]}]] < 8.0} {
            fail "[$inst getName] faces [$other getName] across less than 8 um"
        }
        if {$beside && [$o xMin] < [$box xMax] && [$box xMin] < [$o xMax]} {
            fail "[$inst getName] overlaps [$other getName]"
        }
    }
}

# keep-outs: a soft blockage in front of every pin edge
foreach inst $memories {
    set box [$inst getBBox]
    set found 0
    foreach blockage [$block getBlockages] {
        set b [$blockage getBBox]
        if {[$inst getOrient] eq "MY"} {
            set facing [expr {[$b xMin] == [$box xMax]}]
        } else {
            set facing [expr {[$b xMax] == [$box xMin]}]
        }
        if {[$blockage isSoft] && $facing && [$b yMin] <= [$box yMin] && [$b yMax] >= [$box yMax]
            && [um [$b dx]] >= $env(HOLD_ROOM) - 0.001} {
            set found 1
        }
    }
    if {!$found} {
        fail "no keep-out for hold buffers in front of [$inst getName]"
    }
}

# reserved M6 tracks: blocked across the die, and free of supply wires
set m6 [[ord::get_db_tech] findLayer M6]
set reserved {}
foreach obstruction [$block getObstructions] {
    set b [$obstruction getBBox]
    if {[$b getTechLayer] eq $m6 && [$b xMin] <= [$die xMin] && [$b xMax] >= [$die xMax]} {
        lappend reserved [expr {([$b yMin] + [$b yMax]) / 2}]
    }
}
set expected 0
for {set y 16} {$y < [$die yMax]} {incr y 256} {
    incr expected
    if {$y ni $reserved} {
        fail "reserved M6 track at [um $y] um is not blocked"
    }
}
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $m6} {
                continue
            }
            if {[um [$box dy]] > 0.0321} {
                fail "$net_name M6 wire at [um [$box yMin]] um is wider than the minimum"
            }
            foreach y $reserved {
                if {[$box yMin] - 32 < $y + 16 && $y - 16 < [$box yMax] + 32} {
                    fail "$net_name M6 wire at [um [$box yMin]] um crowds the reserved track at [um $y] um"
                }
            }
        }
    }
}
puts "reserved M6 tracks: [llength $reserved] of $expected"

# pin sides: header on the west edge in byte order, the rest in the gap on the east edge
set west [$die xMin]
set east [$die xMax]
set header {}
set header_tracks [dict create]
foreach term [$block getBTerms] {
    set name [$term getName]
    if {[$term getSigType] in {POWER GROUND}} {
        continue
    }
    set pins [$term getBPins]
    if {[llength $pins] != 1} {
        fail "$name has [llength $pins] pins"
        continue
    }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    if {[string match hdr_* $name]} {
        set header_layer [expr {$env(PRODUCT) eq "wide" && [string match hdr_out* $name] ? "M6" : "M4"}]
        if {[$box xMin] != $west || $layer ne $header_layer} {
            fail "$name is not on the west edge on $header_layer"
        }
        dict lappend header_tracks $layer [expr {([$box yMin] + [$box yMax]) / 2}]
        if {[regexp {^hdr_(in|out)_data\[([0-9]+)\]$} $name -> side bit]} {
            lappend header [list $bit $side [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
    } else {
        set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
        if {[$box xMax] != $east || $layer ne "M4"} {
            fail "$name is not on the east edge on M4"
        } elseif {$y < [lindex $gap 0] || $y > [lindex $gap 1]} {
            fail "$name at $y um is outside the middle gap [lindex $gap 0] to [lindex $gap 1] um"
        }
    }
}
set previous ""
foreach entry [lsort -integer -index 0 [lsort -index 1 $header]] {
    lassign $entry bit side y
    if {$previous ne ""} {
        lassign $previous last_bit last_side last_y
        if {$y >= $last_y} {
            fail "hdr_${side}_data\[$bit\] is not below hdr_${last_side}_data\[$last_bit\]"
        }
        if {$bit == $last_bit && [um [expr {$last_y - $y}]] > 0.2} {
            fail "hdr_in_data\[$bit\] and hdr_out_data\[$bit\] are not side by side"
        }
    }
    set previous $entry
}

# no two header pins on neighbouring tracks of one layer, and none on a reserved M6 track or under an
# M6 supply strap
set track_pitches {M4 48 M6 64}
dict for {layer centres} $header_tracks {
    set pitch [dict get $track_pitches $layer]
    set centres [lsort -integer $centres]
    for {set i 1} {$i < [llength $centres]} {incr i} {
        if {[lindex $centres $i] - [lindex $centres [expr {$i - 1}]] < 2 * $pitch} {
            fail "header pins at [um [lindex $centres $i]] um and the one below are on neighbouring $layer tracks"
        }
    }
    if {$layer ne "M6"} {
        continue
    }
    foreach centre $centres {
        if {$centre in $reserved} {
            fail "header pin at [um $centre] um is on a reserved M6 track"
        }
        foreach net_name {VDD VSS} {
            foreach swire [[$block findNet $net_name] getSWires] {
                foreach box [$swire getWires] {
                    if {![$box isVia] && [$box getTechLayer] eq $m6 && [$box yMin] < $centre && $centre < [$box yMax]} {
                        fail "header pin at [um $centre] um is on the track of a $net_name strap"
                    }
                }
            }
        }
    }
}
puts "header pins: [join [lmap {layer centres} $header_tracks {format "%d on %s" [llength $centres] $layer}] {, }]"

# scan chains: each from scan_in[k] to scan_out[k] through SI and QN, every scan flop on exactly one
# and no unused spare flop on any. Port, repair and hold buffers, or pairs of inverters, may stand between
# the links of a chain. A used spare flop is a scan flop like any other.
foreach fault [dict get $spares faults] {
    fail $fault
}

proc scan_successors {net} {
    set found {}
    set queue [list $net 0]
    while {[llength $queue]} {
        lassign $queue net inverted
        set queue [lrange $queue 2 end]
        foreach term [$net getBTerms] {
            if {!$inverted && [$term getIoType] eq "OUTPUT" && [string match scan_out* [$term getName]]} {
                lappend found [$term getName]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|INV|HB|CKINV)} $master kind]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend queue [$output getNet] [expr {[string match *INV $kind] ? !$inverted : $inverted}]
                    }
                }
            } elseif {!$inverted && [string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
                lappend found $inst
            }
        }
    }
    return $found
}
set on_chain {}
set chain_lengths {}
for {set chain 0} {$chain < $env(SCAN_CHAINS)} {incr chain} {
    set in [$block findBTerm "scan_in\[$chain\]"]
    if {$in eq "NULL" || [$in getNet] eq "NULL"} {
        fail "chain $chain has no scan_in net"
        continue
    }
    set net [$in getNet]
    set length 0
    while 1 {
        set next [scan_successors $net]
        if {$next eq [list "scan_out\[$chain\]"]} {
            break
        }
        if {[llength $next] != 1 || [string match scan_out* [lindex $next 0]]} {
            fail "chain $chain breaks after $length flops, at net [$net getName]"
            break
        }
        set flop [lindex $next 0]
        if {[dict exists $on_chain [$flop getName]]} {
            fail "[$flop getName] is on two chains"
            break
        }
        dict set on_chain [$flop getName] $chain
        set net [[$flop findITerm QN] getNet]
        incr length
    }
    lappend chain_lengths $length
}
set flops 0
set plain 0
set spare_flops 0
set used_flops 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $unused [$inst getName]]} {
        if {[dict exists $on_chain [$inst getName]]} {
            fail "unused spare [$inst getName] is on chain [dict get $on_chain [$inst getName]]"
        }
        if {[string match SDFH* $master]} {
            incr spare_flops
        }
    } elseif {[string match SDFH* $master]} {
        incr flops
        if {[dict exists $used [$inst getName]]} {
            incr used_flops
        }
        if {![dict exists $on_chain [$inst getName]]} {
            fail "[$inst getName] is on no chain"
        }
        set enable [[$inst findITerm SE] getNet]
        if {$enable eq "NULL"} {
            fail "[$inst getName] has no scan enable"
        }
    } elseif {[regexp {^(DFF|DHL|DLL)} $master]} {
        incr plain
    }
}
if {$plain} {
    fail "$plain flops are not scan flops"
}
if {[llength $chain_lengths] && [tcl::mathfunc::max {*}$chain_lengths] - [tcl::mathfunc::min {*}$chain_lengths] > 1} {
    fail "chains are unbalanced: $chain_lengths"
}
puts "scan: $flops flops in [llength $chain_lengths] chains of $chain_lengths, $spare_flops spare flops left out"
puts "scan: $used_flops used spare flops among the flops"

# scan enable reaches every scan flop from the port through buffers or pairs of inverters
set port_net [[$block findBTerm scan_en] getNet]
set reached 0
set queue [list $port_net 0]
while {[llength $queue]} {
    lassign $queue net inverted
    set queue [lrange $queue 2 end]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV|HB|CKINV)} $master kind]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend queue [$output getNet] [expr {[string match *INV $kind] ? !$inverted : $inverted}]
                }
            }
        } elseif {!$inverted && [[$iterm getMTerm] getName] eq "SE" && [string match SDFH* $master]
                  && ![dict exists $unused [$inst getName]]} {
            incr reached
        }
    }
}
if {$reached != $flops} {
    fail "scan_en reaches $reached of $flops scan flops"
}
if {[llength [$port_net getITerms]] > 1} {
    fail "scan_en is not buffered at the port"
}

# padding: a free site beside every cell with five or more signal pins, where fill counts as free
set site [expr {round($env(SITE_WIDTH) * $dbu)}]
set rows {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![string match CORE* [$master getType]] || [$master getType] eq "CORE_SPACER"} {
        continue
    }
    set signals 0
    foreach term [$master getMTerms] {
        if {[$term getSigType] ni {POWER GROUND}} {
            incr signals
        }
    }
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [expr {$signals >= 5}] [$inst getName]]
}
set crowded 0
dict for {y cells} $rows {
    set previous ""
    foreach cell [lsort -integer -index 0 $cells] {
        if {$previous ne "" && ([lindex $previous 2] || [lindex $cell 2]) && [lindex $cell 0] - [lindex $previous 1] < $site} {
            incr crowded
            if {$crowded <= 5} {
                fail "[lindex $cell 3] stands less than a site from [lindex $previous 3]"
            }
        }
        set previous $cell
    }
}
if {$crowded > 5} {
    fail "[expr {$crowded - 5}] more cells without their padding"
}

# routing layers: signals on M2 to M6, nothing above for the partition
if {[$block getMinRoutingLayer] != 2 || [$block getMaxRoutingLayer] != 6} {
    fail "signal routing runs from layer [$block getMinRoutingLayer] to [$block getMaxRoutingLayer], not M2 to M6"
}

foreach failure [lrange $failures 0 49] {
    puts "floorplan check: $failure"
}
if {[llength $failures]} {
    error "floorplan check: [llength $failures] failures"
}
puts "floorplan check: pass"
