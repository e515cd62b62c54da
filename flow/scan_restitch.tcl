# scan flops as {inst x y leaf}, spare cells left out
proc scan_flops {} {
    set flops {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
            continue
        }
        set box [$inst getBBox]
        set leaf [[$inst findITerm CLK] getNet]
        lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
            [$leaf getName]]
    }
    return $flops
}

# Flops of each leaf net, with their centre. Neighbours on one leaf net see no skew, and the timer
# takes the derate of the whole tree off their hold check, so only the steps between leaves need cells.
proc leaf_groups {flops} {
    set members [dict create]
    foreach flop $flops {
        dict lappend members [lindex $flop 3] $flop
    }
    set groups {}
    dict for {leaf group} $members {
        lappend groups [piece $group]
    }
    return $groups
}

# centre of some flops, as {x y {flop ..}}
proc piece {flops} {
    set x [expr {[tcl::mathop::+ {*}[lmap flop $flops {lindex $flop 1}]] / [llength $flops]}]
    set y [expr {[tcl::mathop::+ {*}[lmap flop $flops {lindex $flop 2}]] / [llength $flops]}]
    list $x $y $flops
}

# a piece's flops from the one nearest to a point, each followed by the nearest one left
proc nearest_path {flops x y} {
    set path {}
    while {[llength $flops]} {
        set best 0
        set best_distance ""
        set index 0
        foreach flop $flops {
            set distance [expr {abs([lindex $flop 1] - $x) + abs([lindex $flop 2] - $y)}]
            if {$best_distance eq "" || $distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        set flop [lindex $flops $best]
        set flops [lreplace $flops $best $best]
        lappend path $flop
        lassign $flop - x y
    }
    return $path
}

# A chain runs through one half of its pieces and back through the other, so that it leaves each leaf
# net once and both ends lie on one edge. The halves are split by the coordinate at index $split, taken
# in the order $first, and travel is along the other.
proc loop_order {pieces split first} {
    set travel [expr {1 - $split}]
    set pieces [lsort -real $first -index $split $pieces]
    set total [tcl::mathop::+ {*}[lmap item $pieces {llength [lindex $item 2]}]]
    set halves {{} {}}
    set count 0
    foreach item $pieces {
        lset halves [expr {$count >= $total / 2}] end+1 $item
        incr count [llength [lindex $item 2]]
    }
    set order {}
    set x [lindex $pieces 0 0]
    set y [lindex $pieces 0 1]
    foreach half $halves sense {-decreasing -increasing} {
        foreach item [lsort -real $sense -index $travel $half] {
            set path [nearest_path [lindex $item 2] $x $y]
            lappend order {*}$path
            lassign [lindex $path end] - x y
        }
    }
    return $order
}

# Groups are dealt to count chains in the order of one coordinate, a group split where a chain is full.
proc deal_groups {groups index count} {
    set groups [lsort -real -index $index $groups]
    set total [tcl::mathop::+ {*}[lmap group $groups {llength [lindex $group 2]}]]
    set chains {}
    set pieces {}
    set taken 0
    foreach group $groups {
        set members [lsort -integer -index [expr {$index + 1}] [lindex $group 2]]
        while {[llength $members]} {
            set full [expr {([llength $chains] + 1) * $total / $count}]
            set part [lrange $members 0 [expr {$full - $taken - 1}]]
            set members [lrange $members [llength $part] end]
            lappend pieces [piece $part]
            incr taken [llength $part]
            if {$taken == $full} {
                lappend chains $pieces
                set pieces {}
            }
        }
    }
    return $chains
}

# the net that a port's scan input reaches through its input buffers
proc scan_head_net {port} {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    while 1 {
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        if {[llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
            return $net
        }
        set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
    }
}

# The chains' old scan nets may be left with buffers or inverter pairs that nothing reads. They go,
# with the nets behind them that nothing else reads.
proc remove_unread_scan {net} {
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
        return
    }
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return
        }
        lappend drivers [$iterm getInst]
    }
    set names [lmap inst $drivers {[$inst getMaster] getName}]
    if {[llength $drivers] != 1 || ![regexp {^(BUF|INV)} [lindex $names 0]]} {
        return
    }
    set inst [lindex $drivers 0]
    set input [[$inst findITerm A] getNet]
    odb::dbNet_destroy $net
    odb::dbInst_destroy $inst
    remove_unread_scan $input
}

# Each chain, given as {chain {inst ..}}, is stitched anew from its port's input to its port's output,
# and the order written to the report.
proc restitch_chains {chains report} {
    set block [ord::get_db_block]
    set old {}
    set heads [dict create]
    dict for {chain members} $chains {
        set last [lindex $members end]
        if {[string match *first_stage* [$last getName]]} {
            error "scan: chain $chain would end on [$last getName], a synchronizer's first stage"
        }
        dict set heads $chain [scan_head_net "scan_in\[$chain\]"]
        foreach inst $members {
            set si [$inst findITerm SI]
            lappend old [[$si getNet] getName]
            $si disconnect
        }
    }
    set file [open $report w]
    dict for {chain members} $chains {
        set previous [dict get $heads $chain]
        foreach inst $members {
            [$inst findITerm SI] connect $previous
            set previous [[$inst findITerm QN] getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "[$inst getName]_scan"]
                [$inst findITerm QN] connect $previous
            }
            puts $file "$chain [$inst getName]"
        }

        # The output buffer in front of the port moves to the new last flop. A buffer whose net reaches
        # other pins too is a repair buffer of a functional net, which the port merely shares.
        set out [$block findBTerm "scan_out\[$chain\]"]
        set driver [[$out getNet] getFirstOutput]
        set shared 0
        foreach iterm [[$out getNet] getITerms] {
            if {[$iterm isInputSignal]} {
                set shared 1
            }
        }
        if {$driver ne "NULL" && !$shared && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
            set input [[$driver getInst] findITerm A]
            lappend old [[$input getNet] getName]
            $input disconnect
            $input connect $previous
        } else {
            lappend old [[$out getNet] getName]
            $out disconnect
            $out connect $previous
        }
    }
    close $file
    foreach name [lsort -unique $old] {
        remove_unread_scan [$block findNet $name]
    }
    puts "scan: [dict size $chains] chains stitched again by leaf net"
}

# The partition's chains each take a band of leaf groups by height. Each runs west along the upper half
# of its band and back east along the lower half, with both ends near the scan pins on the east edge.
proc partition_chains {count} {
    set chains [dict create]
    foreach pieces [deal_groups [leaf_groups [scan_flops]] 1 $count] {
        dict set chains [dict size $chains] [lmap flop [loop_order $pieces 1 -decreasing] {lindex $flop 0}]
    }
    return $chains
}

# The top's clk_core flops go to all but the last chain in strips from west to east, and the clk_cpu
# flops to the last chain. Each runs south along the west half of its strip and back north along the
# east half, with both ends near the scan pins on the north edge.
proc top_chains {numbers} {
    set domains [dict create]
    foreach flop [scan_flops] {
        set root [clock_root [[lindex $flop 0] findITerm CLK]]
        if {$root ni {clk_core clk_cpu}} {
            error "scan: [[lindex $flop 0] getName] is clocked by '$root'"
        }
        dict lappend domains $root $flop
    }
    set chains [dict create]
    set strips [concat [deal_groups [leaf_groups [dict get $domains clk_core]] 0 [expr {[llength $numbers] - 1}]] \
        [deal_groups [leaf_groups [dict get $domains clk_cpu]] 0 1]]
    foreach number $numbers pieces $strips {
        dict set chains $number [lmap flop [loop_order $pieces 0 -increasing] {lindex $flop 0}]
    }
    return $chains
}
