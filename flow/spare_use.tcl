# A spare cell is used once any of its inputs has left its cluster's tie net or its output is connected.
# The tie cell drives that net from the start, and counts as used only when the net reaches a pin outside
# its cluster or the cell drives another net.

proc spare_net_name {iterm} {
    set net [$iterm getNet]
    expr {$net eq "NULL" ? "" : [$net getName]}
}

proc spare_tie_reaches_out {block tie cluster} {
    set net [$block findNet $tie]
    if {$net eq "NULL"} {
        return 0
    }
    if {[llength [$net getBTerms]]} {
        return 1
    }
    foreach iterm [$net getITerms] {
        if {![string match ${cluster}_* [[$iterm getInst] getName]]} {
            return 1
        }
    }
    return 0
}

proc spare_is_used {block inst cluster tie} {
    foreach iterm [$inst getITerms] {
        set net [spare_net_name $iterm]
        if {[$iterm isInputSignal] && $net ne $tie} {
            return 1
        }
        if {[$iterm isOutputSignal] && $net ne ""
            && ($net ne $tie || [spare_tie_reaches_out $block $tie $cluster])} {
            return 1
        }
    }
    return 0
}

proc spare_and_list {names} {
    if {[llength $names] < 2} {
        return [join $names]
    }
    return "[join [lrange $names 0 end-1] {, }] and [lindex $names end]"
}

# A used flop must be clocked, enabled and stitched like any other, so a clock, scan enable or scan input
# still on the tie net, or open, is a fault.
proc spare_flop_fault {inst tie} {
    set tied {}
    set open {}
    foreach pin {CLK SE SI} {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            continue
        }
        set net [spare_net_name $iterm]
        if {$net eq $tie} {
            lappend tied $pin
        } elseif {$net eq ""} {
            lappend open $pin
        }
    }
    set parts {}
    if {[llength $tied]} {
        lappend parts "[spare_and_list $tied] on its tie net $tie"
    }
    if {[llength $open]} {
        lappend parts "[spare_and_list $open] open"
    }
    if {![llength $parts]} {
        return ""
    }
    return "used spare flop [$inst getName] has [join $parts { and }]"
}

proc spare_is_flop {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}

# the block's spare cells as {unused {name inst ..} used {name inst ..} faults {text ..}}
proc spare_census {block} {
    set unused [dict create]
    set used [dict create]
    set faults {}
    foreach inst [$block getInsts] {
        if {![regexp {^(spare_c[0-9]+)_[a-z0-9]+$} [$inst getName] -> cluster]} {
            continue
        }
        set tie ${cluster}_low
        if {![spare_is_used $block $inst $cluster $tie]} {
            dict set unused [$inst getName] $inst
            continue
        }
        dict set used [$inst getName] $inst
        if {[spare_is_flop $inst]} {
            set fault [spare_flop_fault $inst $tie]
            if {$fault ne ""} {
                lappend faults $fault
            }
        }
    }
    dict create unused $unused used $used faults $faults
}

# the first fault, and how many more, for a verdict line
proc spare_fault_summary {faults} {
    set text [lindex $faults 0]
    if {[llength $faults] > 1} {
        append text " ([expr {[llength $faults] - 1}] more used spare flops alike)"
    }
    return $text
}
