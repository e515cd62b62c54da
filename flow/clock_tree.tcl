set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The head gate stands at the core's edge in front of the clock pin, so that its tree starts there.
# It is held there, or timing repair would pull it towards its enable logic.
set head [$block findInst u_head_gate.u_cell]
set pin_box [lindex [[lindex [[$block findBTerm clk_core] getBPins] 0] getBoxes] 0]
set row_height [[$head getMaster] getHeight]
set core [$block getCoreArea]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set row_y [expr {[$core yMin] + ($pin_y - [$core yMin]) / $row_height * $row_height}]
$head setLocation [expr {[$core xMax] - [[$head getMaster] getWidth]}] $row_y
$head setPlacementStatus PLACED
detailed_placement
$head setPlacementStatus FIRM
puts [format "clock tree: head gate at %.3f %.3f um" {*}[lmap v [$head getLocation] {expr {$v / double($dbu)}}]]

# The tree builder would put the memories on a tree of their own, clocked well ahead of the registers.
# Their clock pins come off the gate's net now and join the register tree once it stands.
set memory_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [string match *clk [[$iterm getMTerm] getName]]} {
            lappend memory_clocks $iterm [$iterm getNet]
            $iterm disconnect
        }
    }
}

clock_tree_synthesis {*}$env(CTS_ARGS)

# clock nets below a root, with whether each reaches a register or memory
proc clock_nets {root} {
    set found {}
    set queue [list $root]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        set leaf 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set master [[$iterm getInst] getMaster]
            if {[regexp {^(BUF|INV|CKINV|ICG)} [$master getName]]} {
                foreach output [[$iterm getInst] getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend queue [$output getNet]
                    }
                }
            } elseif {[$master isSequential] || [$master isBlock]} {
                set leaf 1
            }
        }
        lappend found $net $leaf
    }
    return $found
}

proc leaf_nets {root} {
    set leaves {}
    foreach {net leaf} [clock_nets $root] {
        if {$leaf} {
            lappend leaves $net
        }
    }
    return $leaves
}

proc net_centre {net} {
    set x 0
    set y 0
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            set box [[$iterm getInst] getBBox]
            incr x [expr {([$box xMin] + [$box xMax]) / 2}]
            incr y [expr {([$box yMin] + [$box yMax]) / 2}]
            incr count
        }
    }
    list [expr {$x / max($count, 1)}] [expr {$y / max($count, 1)}]
}

# Each memory gets a leaf buffer of its own, fed from the same level as the registers' leaves nearest to it.
set memories [dict create]
set memory_buffers {}
foreach {iterm root} $memory_clocks {
    dict lappend memories [[$iterm getInst] getName] $iterm $root
}
dict for {name pins} $memories {
    lassign $pins first root
    set pin [$first getBBox]
    set pin_x [$pin xMin]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set best ""
    set best_distance 0
    foreach leaf [leaf_nets $root] {
        lassign [net_centre $leaf] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    set leaf_driver [[$best getFirstOutput] getInst]
    set parent [[$leaf_driver findITerm A] getNet]
    set master [$leaf_driver getMaster]
    set buffer [odb::dbInst_create $block $master clkbuf_memory_[expr {[llength $memory_buffers] / 2}]]
    set net [odb::dbNet_create $block [$buffer getName]_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    foreach {iterm root} $pins {
        $iterm connect $net
    }
    $buffer setLocation [expr {$pin_x - round($env(HOLD_ROOM) * $dbu) - [$master getWidth]}] [expr {$pin_y - $pin_y % [$master getHeight]}]
    $buffer setPlacementStatus PLACED
    lappend memory_buffers $buffer $best
    puts [format "clock tree: %s on %s beside %s, %.1f um from its registers" [$buffer getName] [$parent getName] $name \
        [expr {$best_distance / double($dbu)}]]
}
detailed_placement

# Each memory buffer takes the size at which the memory is clocked closest to the registers nearby.
proc mean_arrival {pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    }
    expr {$sum / [llength $pins]}
}

estimate_parasitics -placement
foreach {buffer leaf} $memory_buffers {
    set registers {}
    foreach iterm [$leaf getITerms] {
        if {[$iterm isInputSignal]} {
            lappend registers [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        }
    }
    set memory_pins {}
    foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend memory_pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        }
    }
    set target [mean_arrival $registers]
    set best_master ""
    foreach master $env(MEMORY_CLOCK_BUFFERS) {
        $buffer swapMaster [[ord::get_db] findMaster $master]
        set offset [expr {abs([mean_arrival $memory_pins] - $target)}]
        if {$best_master eq "" || $offset < $best_offset} {
            set best_master $master
            set best_offset $offset
        }
    }
    $buffer swapMaster [[ord::get_db] findMaster $best_master]
    puts [format "clock tree: %s is %s, %.1f ps from its registers" [$buffer getName] $best_master $best_offset]
}
detailed_placement

# Trunk nets, above the last buffer level, keep to M5 and M6 with double spacing.
create_ndr -name clock_trunk -spacing {M5:M6 *2}
set trunk_rule [$block findNonDefaultRule clock_trunk]
set trunks 0
foreach {net leaf} [clock_nets [$block findNet clk_core]] {
    if {!$leaf} {
        $net setNonDefaultRule $trunk_rule
        incr trunks
    }
}
puts "clock tree: $trunks trunk nets"

# Port budgets follow the tree, so the constraints are read again once it stands.
set ::clock_tree_built 1
read_sdc $env(SDC_FILE)
estimate_parasitics -placement
report_clock_latency
report_clock_skew
