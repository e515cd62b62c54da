# released routed block: the partition, or the top with the partition's views
if {[info exists env(ECO_LEVEL)] && $env(ECO_LEVEL) eq "top"} {
    source [file join [file dirname [info script]] top_setup.tcl]
    set ::clock_tree_built 1
    read_db $env(ECO_START)
    read_modes
    read_spef $env(ECO_START_SPEF)
    read_mode_constraints
    read_spef $env(ECO_START_SPEF)
} else {
    source [file join [file dirname [info script]] setup.tcl]
    set ::clock_tree_built 1
    read_db $env(ECO_START)
    read_sdc $env(SDC_FILE)
    read_spef $env(ECO_START_SPEF)
}
set block [ord::get_db_block]

# every instance as released, to show at the end that none was added, removed, resized or moved
proc instance_state {} {
    set state [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
            [$inst getPlacementStatus]]
    }
    return $state
}
set released [instance_state]
set held_spares {}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && [$inst isDoNotTouch]} {
        lappend held_spares [$inst getName]
    }
}

# pins taken off and put on each net, for the routing that follows
set touched [dict create]
proc pins_of {entry change} {
    return [expr {[dict exists $entry $change] ? [dict get $entry $change] : {}}]
}

proc note_pin {net iterm change} {
    dict update ::touched [$net getName] entry {
        dict lappend entry $change "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
}

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "eco: no instance $name"
    }
    return $inst
}

proc move_pin {iterm net} {
    set inst [$iterm getInst]
    if {[$inst isDoNotTouch]} {
        error "eco: [$inst getName] is dont_touch"
    }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        note_pin $old $iterm removed
        $iterm disconnect
    }
    $iterm connect $net
    note_pin $net $iterm added
}

proc new_net {name} {
    set block [ord::get_db_block]
    if {[$block findNet $name] ne "NULL"} {
        error "eco: net $name exists already"
    }
    set net [odb::dbNet_create $block $name]
    dict set ::touched $name {}
    return $net
}

proc pin_centre {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A spare is free while its output is open and every input is on its cluster's tie net.
proc spare_is_free {inst} {
    regexp {^(spare_c[0-9]+)_} [$inst getName] -> cluster
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$iterm isOutputSignal] && $net ne "NULL"} {
            return 0
        }
        if {[$iterm isInputSignal] && ($net eq "NULL" || [$net getName] ne "${cluster}_low")} {
            return 0
        }
    }
    return 1
}

# Takes the free spare that lies nearest to the anchor pins in sum, among the kinds given, each kind with
# the pins that it connects; clears dont_touch on it alone and moves exactly those pins onto their nets,
# so that unused inputs stay on the tie net.
set taken {}
proc take_spare {choices anchors} {
    set best ""
    set best_distance Inf
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp {^spare_c[0-9]+_([a-z0-9]+)$} [$inst getName] -> kind] || ![dict exists $choices $kind]} {
            continue
        }
        if {[$inst getName] in $::taken || ![spare_is_free $inst]} {
            continue
        }
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set distance 0
        foreach anchor $anchors {
            lassign [pin_centre $anchor] ax ay
            incr distance [expr {abs($ax - $x) + abs($ay - $y)}]
        }
        if {$distance < $best_distance} {
            set best $inst
            set best_kind $kind
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "eco: no free spare of kind [dict keys $choices]"
    }
    $best setDoNotTouch 0
    foreach {pin net} [dict get $choices $best_kind] {
        set iterm [$best findITerm $pin]
        if {$iterm eq "NULL"} {
            error "eco: [$best getName] has no pin $pin"
        }
        move_pin $iterm $net
    }
    lappend ::taken [$best getName]
    puts [format "eco: took %s (%s), %.1f um from its %d anchor pins" [$best getName] [[$best getMaster] getName] \
        [expr {$best_distance / double([[ord::get_db_block] getDbUnitsPerMicron])}] [llength $anchors]]
    return $best
}

# the next flop of a chain from a net, through buffers, inverters and hold cells
proc next_in_chain {net} {
    set nets [list $net]
    while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} {
                continue
            }
            set inst [$load getInst]
            if {[[$load getMTerm] getName] eq "SI"} {
                return $inst
            }
            if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend nets $output
                }
            }
        }
    }
    return ""
}

# scan chains from each scan input, as lists of flops
proc scan_chains {} {
    set block [ord::get_db_block]
    set chains {}
    for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
        set flops {}
        set inst [next_in_chain [[$block findBTerm "scan_in\[$chain\]"] getNet]]
        while {$inst ne ""} {
            lappend flops $inst
            set inst [next_in_chain [[$inst findITerm QN] getNet]]
        }
        lappend chains $flops
    }
    return $chains
}

# clock port behind a clock pin, through buffers and clock gates
proc clock_port {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        if {[llength [$net getBTerms]] > 0} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set iterm [$inst findITerm CLK]
        if {$iterm eq "NULL"} {
            set iterm [$inst findITerm A]
        }
        if {$iterm eq "NULL"} {
            return ""
        }
    }
    return ""
}

# A used spare flop joins a chain of its own clock domain between the two consecutive links that lie
# nearest to it, and takes the scan enable of the link ahead of it. Its clock stays where the edits put
# it. Chains that pass through a partition have no flop at this level and are passed over.
proc join_chain {flop} {
    set domain [clock_port [$flop findITerm CLK]]
    if {$domain eq ""} {
        error "eco: [$flop getName] has no clock yet"
    }
    lassign [pin_centre [$flop findITerm CLK]] x y
    set best ""
    set best_distance Inf
    set index 0
    set candidates {}
    foreach chain [scan_chains] {
        if {[llength $chain] > 0 && [clock_port [[lindex $chain 0] findITerm CLK]] eq $domain} {
            lappend candidates $index
            for {set link 0} {$link + 1 < [llength $chain]} {incr link} {
                set distance 0
                foreach neighbour [lrange $chain $link [expr {$link + 1}]] {
                    lassign [pin_centre [$neighbour findITerm CLK]] lx ly
                    incr distance [expr {abs($lx - $x) + abs($ly - $y)}]
                }
                if {$distance < $best_distance} {
                    set best [lindex $chain $link]
                    set best_chain $index
                    set best_length [llength $chain]
                    set best_distance $distance
                }
            }
        }
        incr index
    }
    if {$best eq ""} {
        error "eco: no chain of $domain for [$flop getName]"
    }
    move_pin [$flop findITerm SE] [[$best findITerm SE] getNet]
    set next {}
    foreach load [[[$best findITerm QN] getNet] getITerms] {
        set inst [$load getInst]
        if {![$load isInputSignal]} {
            continue
        }
        if {[[$load getMTerm] getName] eq "SI"} {
            lappend next $load
        } elseif {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]
                  && [next_in_chain [[$inst findITerm Y] getNet]] ne ""} {
            lappend next $load
        }
    }
    move_pin [$flop findITerm SI] [[$best findITerm QN] getNet]
    set output [[$flop findITerm QN] getNet]
    if {$output eq "NULL"} {
        set output [new_net [$flop getName]_qn]
        move_pin [$flop findITerm QN] $output
    }
    foreach load $next {
        move_pin $load $output
    }
    puts [format "eco: %s joins chain %d of %s (%d flops, chains %s of that clock here) after %s, %.1f um from the two links" \
        [$flop getName] $best_chain $domain $best_length [join $candidates ,] [$best getName] \
        [expr {$best_distance / double([[ord::get_db_block] getDbUnitsPerMicron])}]]
    return $best_chain
}

# Reports that the edits name as lists of report_checks options, with pin names after -from, -through
# and -to; the same lists serve before the change, at the trial and after routing.
proc trial_reports {file} {
    file delete $file
    foreach arguments $::trial_reports {
        set options {}
        foreach {option value} $arguments {
            if {$option in {-from -through -to}} {
                set value [get_pins $value]
            }
            lappend options $option $value
        }
        report_checks {*}$options -format full_clock_expanded -fields {slew capacitance} -digits 1 >> $file
    }
}

# the change's own edits
source $env(ECO_EDITS)

# a metal-only change: every instance as released, only the spares taken off dont_touch
set changed 0
set now [instance_state]
dict for {name state} $released {
    if {![dict exists $now $name]} {
        puts "eco: FAIL $name was removed"
        incr changed
    } elseif {[dict get $now $name] ne $state} {
        puts "eco: FAIL $name changed from $state to [dict get $now $name]"
        incr changed
    }
}
dict for {name state} $now {
    if {![dict exists $released $name]} {
        puts "eco: FAIL $name was added"
        incr changed
    }
}
foreach name $held_spares {
    if {$name ni $taken && ![[find_inst $name] isDoNotTouch]} {
        puts "eco: FAIL spare $name lost dont_touch"
        incr changed
    }
}
if {$changed > 0} {
    error "eco: $changed instances added, removed, resized, moved or freed"
}
puts "eco: [llength $taken] spares taken, [dict size $touched] nets touched, no instance added, removed, resized or moved"

# touched nets with each pin's box, for the wire pruning and the router
set report [open $results/$env(ECO_NAME)_touched.txt w]
dict for {name entry} $touched {
    set net [$block findNet $name]
    foreach iterm [$net getITerms] {
        set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        set state [expr {$pin in [pins_of $entry added] ? "added" : "kept"}]
        set box [$iterm getBBox]
        puts $report [list $name $state $pin [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach pin [pins_of $entry removed] {
        lassign [split $pin /] inst_name term
        set box [[[find_inst $inst_name] findITerm $term] getBBox]
        puts $report [list $name removed $pin [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
close $report
set report [open $results/$env(ECO_NAME)_spares.txt w]
foreach name $taken {
    set inst [find_inst $name]
    puts $report [list $name [[$inst getMaster] getName] {*}[$inst getLocation]]
}
close $report

write_def $results/$env(ECO_NAME)_edit.def

# The change's paths before routing, where the edits name them: every touched net estimated from its
# pins' places, every other net with its released parasitics.
if {[info exists ::trial_reports]} {
    exec python3 [file join [file dirname [info script]] eco_wires.py] spef-drop --spef $env(ECO_START_SPEF) \
        --touched $results/$env(ECO_NAME)_touched.txt --output $results/$env(ECO_NAME)_kept.spef >@ stdout
    estimate_parasitics -placement
    read_spef $results/$env(ECO_NAME)_kept.spef
    if {[info exists env(ECO_LEVEL)] && $env(ECO_LEVEL) eq "top"} {
        read_mode_constraints
        read_spef $results/$env(ECO_NAME)_kept.spef
    }
    trial_reports $results/$env(ECO_NAME)_trial.rpt
    set handle [open $results/$env(ECO_NAME)_reports.tcl w]
    puts $handle [list set ::trial_reports $::trial_reports]
    close $handle
    file delete $results/$env(ECO_NAME)_trial_nets.rpt
    foreach name [dict keys $touched] {
        report_net -digits 2 $name >> $results/$env(ECO_NAME)_trial_nets.rpt
    }
    report_worst_slack -max
    report_worst_slack -min
}
