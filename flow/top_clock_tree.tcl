set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The tree builder would put the memories on a tree of their own, clocked well ahead of the registers,
# and would balance the spine to the partitions' latest clock path, which ends well after the mean of
# their registers. The clock pins of both come off the clock nets now and join the trees once they stand.
set memory_clocks {}
set partition_clocks {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" || ![string match -nocase *clk* [[$iterm getMTerm] getName]]} {
            continue
        }
        if {[$master getName] eq "eic_pipe"} {
            lappend partition_clocks $iterm
        } else {
            lappend memory_clocks $iterm [$iterm getNet]
        }
        $iterm disconnect
    }
}

clock_tree_synthesis {*}$env(TOP_CTS_ARGS)

# The tree builder can leave a small buffer on a heavy inner net (a BUFx2 driving four leaves with
# 220 ps of slew at SS, which put 150 ps of skew on a setup path). Each inner buffer of the tree whose
# output slew passes the slew limit takes the smallest clock buffer that meets it.
estimate_parasitics -placement
set slew_limit $env(TOP_TREE_SLEW_LIMIT)
set resized 0
foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]] || [string match clkbuf_leaf_* [$inst getName]]} {
        continue
    }
    set pin [get_pins [$inst getName]/Y]
    if {[get_property $pin slew_max] <= $slew_limit} {
        continue
    }
    set before [[$inst getMaster] getName]
    foreach master $env(PIPE_CLOCK_BUFFERS) {
        $inst swapMaster [[ord::get_db] findMaster $master]
        estimate_parasitics -placement
        if {[get_property $pin slew_max] <= $slew_limit} {
            break
        }
    }
    puts "clock tree: [$inst getName] from $before to [[$inst getMaster] getName], slew [format %.1f [get_property $pin slew_max]] ps"
    incr resized
}
puts "clock tree: $resized inner buffers resized to meet $slew_limit ps"

# A memory is never clocked from behind a clock gate, whose registers load only with its enable.
proc register_leaves {root} {
    set leaves {}
    foreach {net leaf} [clock_nets $root 0] {
        if {!$leaf} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential]} {
                lappend leaves $net
                break
            }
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

# Each memory clock pin gets a leaf buffer of its own, fed from the same level as the nearest register
# leaf. Few of them hang on one net, whose branch they would slow, unless every net with room lies more
# than the reach further off. A far branch slows all of its registers more: the FIFO's write clock once
# went 124 um to a late branch, when the attribute memories had filled the nets beside it.
set memory_buffers {}
set used_parents {}
set reach [expr {round($env(MEMORY_BRANCH_REACH) * $dbu)}]
foreach {iterm root} $memory_clocks {
    set pin [$iterm getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set best ""
    set best_distance 0
    set nearest ""
    set nearest_distance 0
    foreach leaf [register_leaves $root] {
        set parent [[[[$leaf getFirstOutput] getInst] findITerm A] getNet]
        lassign [net_centre $leaf] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$nearest eq "" || $distance < $nearest_distance} {
            set nearest $leaf
            set nearest_distance $distance
        }
        if {[llength [lsearch -all -exact $used_parents [$parent getName]]] >= $env(MEMORY_BUFFERS_PER_NET)} {
            continue
        }
        if {$best eq "" || $distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    if {$best eq "" || $best_distance > $nearest_distance + $reach} {
        set best $nearest
        set best_distance $nearest_distance
    }
    set leaf_driver [[$best getFirstOutput] getInst]
    set parent [[$leaf_driver findITerm A] getNet]
    lappend used_parents [$parent getName]
    set master [$leaf_driver getMaster]
    set name clkbuf_memory_[expr {[llength $memory_buffers] / 2}]
    set buffer [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    $iterm connect $net

    # in front of the pin edge, clear of the room kept there for hold buffers
    set macro [[$iterm getInst] getBBox]
    set row [$master getHeight]
    if {[[$iterm getInst] getOrient] eq "MY"} {
        set x [expr {[$macro xMax] + round($env(HOLD_ROOM) * $dbu)}]
    } else {
        set x [expr {[$macro xMin] - round($env(HOLD_ROOM) * $dbu) - [$master getWidth]}]
    }
    $buffer setLocation $x [expr {$pin_y - $pin_y % $row}]
    $buffer setPlacementStatus PLACED
    lappend memory_buffers $buffer $best
    puts [format "clock tree: %s on %s for %s/%s, %.1f um from its registers" $name [$parent getName] \
        [[$iterm getInst] getName] [[$iterm getMTerm] getName] [expr {$best_distance / double($dbu)}]]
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

proc input_pins {net {sequential_only 0}} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        if {$sequential_only && ![[[$iterm getInst] getMaster] isSequential]} {
            continue
        }
        lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
    return $pins
}

set ::clock_tree_built 1
read_sdc $env(SDC_FILE)
estimate_parasitics -placement
foreach {buffer leaf} $memory_buffers {
    set registers [input_pins $leaf 1]
    set memory_pins [input_pins [[$buffer findITerm Y] getNet]]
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

# The slew step above leaves a small buffer that meets the slew limit, such as a BUFx3 or BUFx4 with a
# fourth level below it, however late its branch arrives, so the branches are balanced by size too.
balance_branches [$block findNet clk_core] $env(BRANCH_BUFFERS) $env(TOP_TREE_SLEW_LIMIT)
detailed_placement
estimate_parasitics -placement

# The partitions get a tree of their own, from a buffer at the root of clk_core, which the tree builder
# balances among the four clock pins.
set root [[$block findBTerm clk_core] getNet]
set partition_net [odb::dbNet_create $block clknet_partitions]
$partition_net setSigType CLOCK
set head [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $env(PIPE_CLOCK_BUFFERS) end]] clkbuf_partitions]
[$head findITerm A] connect $root
[$head findITerm Y] connect $partition_net

# The head stands at the clock port, so that every partition's branch starts there. Beside the spine's
# first buffer, which the tree builder may place mid-die, the north partitions got short branches of
# small cells and the south ones a long wire, whose delays scale apart between the corners.
set port_box [lindex [[lindex [[$block findBTerm clk_core] getBPins] 0] getBoxes] 0]
$head setLocation [expr {([$port_box xMin] + [$port_box xMax]) / 2}] [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
$head setPlacementStatus PLACED
foreach iterm $partition_clocks {
    $iterm connect $partition_net
}
clock_tree_synthesis -clk_nets [$partition_net getName] {*}$env(TOP_CTS_ARGS) {*}$env(PARTITION_TREE_ARGS)
detailed_placement

balance_clocks
detailed_placement
estimate_parasitics -placement
report_clock_offsets

mark_trunk_nets

report_clock_latency
report_clock_skew
