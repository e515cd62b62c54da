# bit 15 of the selected context entry: the one gate that reads bit 15 of both context banks
set banks {}
foreach bank {0 1} {
    set memory [find_inst "u_context.g_bank\[$bank\].u_ram.u_macro"]
    lappend banks [[$memory findITerm "rd_out\[15\]"] getNet]
}
set selectors {}
foreach load [[lindex $banks 0] getITerms] {
    set inst [$load getInst]
    foreach other [[lindex $banks 1] getITerms] {
        if {[$other getInst] eq $inst && [$inst getMaster] ne [[find_inst "u_context.g_bank\[0\].u_ram.u_macro"] getMaster]} {
            lappend selectors $inst
        }
    }
}
set selectors [lsort -unique $selectors]
if {[llength $selectors] != 1} {
    error "eco: [llength $selectors] gates select bit 15 of the context entry"
}
set bit15 [[[lindex $selectors 0] findITerm Y] getNet]
puts "eco: bit 15 of the selected entry is [$bit15 getName], from [[lindex $selectors 0] getName]"

# the Ingress_E-CID term: the gates that combine the chosen offset with the parser's nonzero flags
set chosen {}
set nonzero {}
foreach inst [$block getInsts] {
    # register names keep the netlist's escaped brackets
    if {[regexp {^u_parser\.chosen\\?\[} [$inst getName]]} {
        lappend chosen [[$inst findITerm QN] getNet]
    } elseif {[regexp {^u_parser\.ingress_nonzero\\?\[} [$inst getName]]} {
        lappend nonzero [[$inst findITerm QN] getNet]
    }
}
set terms {}
foreach net $nonzero {
    foreach load [$net getITerms] {
        set inst [$load getInst]
        if {![$load isInputSignal] || [[$inst getMaster] isSequential]} {
            continue
        }
        set reads_chosen 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] in $chosen} {
                set reads_chosen 1
            }
        }
        if {$reads_chosen} {
            lappend terms [[$inst findITerm Y] getNet]
        }
    }
}
set terms [lsort -unique $terms]

# the match gate, which ANDs those terms with GRP and is their only load
set match ""
foreach net $terms {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] != 1 || ($match ne "" && [[lindex $loads 0] getInst] ne $match)} {
        error "eco: the Ingress_E-CID term [$net getName] does not end on one match gate"
    }
    set match [[lindex $loads 0] getInst]
}
if {[llength $terms] != 2} {
    error "eco: the Ingress_E-CID term is [llength $terms] nets, the change is written for two"
}
puts "eco: Ingress_E-CID terms [lmap net $terms {$net getName}] into [$match getName] ([[$match getMaster] getName])"

# before the change, at both corners: the accept path through the match gate, and bit 15's path from
# the context memories
set match_output [get_pins -of_objects [get_cells [$match getName]] -filter "direction == output"]
set bit15_outputs [get_pins -of_objects [get_nets [lmap net $banks {$net getName}]] -filter "direction == output"]
file delete $results/$env(ECO_NAME)_before.rpt
foreach through [list $match_output $bit15_outputs] {
    foreach corner {slow fast} {
        foreach delay {max min} {
            report_checks -through $through -path_delay $delay -corner $corner -format full_clock_expanded \
                -fields {slew capacitance} -digits 1 >> $results/$env(ECO_NAME)_before.rpt
        }
    }
}

# The released selector takes late copies of the bank select, which leave bit 15 about 730 ps into the
# cycle at SS while only the descriptor reads it. On the accept path bit 15 is selected again by a second
# AO22, from both banks' read data and the earliest copy of each polarity of the bank select whose
# driver lies within 10 um of the released selector, as the match takes it. Adding loads to those nets,
# and none taken off, leaves their released wires whole.
set selector [lindex $selectors 0]
set bank_flop [find_inst "u_context.index\\\[8\\\]\$_DFFE_PP_"]
set copies [dict create [[$bank_flop findITerm QN] getNet] 0]
set queue [list [[$bank_flop findITerm QN] getNet]]
while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    foreach load [$net getITerms] {
        set inst [$load getInst]
        if {![$load isInputSignal] || ![regexp {^(BUF|INV)} [[$inst getMaster] getName] -> kind]} {
            continue
        }
        set output [[$inst findITerm Y] getNet]
        if {$output eq "NULL" || [dict exists $copies $output]} {
            continue
        }
        dict set copies $output [expr {[dict get $copies $net] ^ ($kind eq "INV")}]
        lappend queue $output
    }
}
lassign [pin_centre [$selector findITerm Y]] sx sy
set reach [expr {10 * [$block getDbUnitsPerMicron]}]
set earliest [dict create]
dict for {copy polarity} $copies {
    set driver ""
    foreach pin [$copy getITerms] {
        if {[$pin isOutputSignal]} {
            set driver $pin
        }
    }
    lassign [pin_centre $driver] dx dy
    if {abs($dx - $sx) + abs($dy - $sy) > $reach} {
        continue
    }
    set sta_pin [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
    set arrival [tcl::mathfunc::max [get_property $sta_pin arrival_max_rise] [get_property $sta_pin arrival_max_fall]]
    if {![dict exists $earliest $polarity] || $arrival < [lindex [dict get $earliest $polarity] 1]} {
        dict set earliest $polarity [list $copy $arrival $driver]
    }
}
if {[dict size $earliest] != 2} {
    error "eco: no copy of each polarity of the bank select within 10 um of [$selector getName]"
}

# polarity 1 is index bit 8 itself, since the register's QN starts the tree
lassign [dict get $earliest 1] bank_high high_arrival high_driver
lassign [dict get $earliest 0] bank_low low_arrival low_driver
puts [format "eco: bank select copies %s (%.0f ps) and its complement %s (%.0f ps)" [$bank_high getName] $high_arrival \
    [$bank_low getName] $low_arrival]

# the OR into the match first, then the selector nearest to its inputs and to the OR
set match_pins {}
foreach iterm [$match getITerms] {
    if {[$iterm getNet] in $terms} {
        lappend match_pins $iterm
    }
}
set bit15_sources [list [[find_inst "u_context.g_bank\[0\].u_ram.u_macro"] findITerm "rd_out\[15\]"] \
    [[find_inst "u_context.g_bank\[1\].u_ram.u_macro"] findITerm "rd_out\[15\]"] $high_driver $low_driver]
set selected [new_net eco_bit15]
set clear [new_net eco_ingress_clear]
set anchors [list {*}$match_pins {*}$bit15_sources]
foreach net $terms {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend anchors $iterm
        }
    }
}
set gate [take_spare mux [list A1 [lindex $terms 0] A2 [lindex $terms 1] B1 $selected B2 $selected Y $clear] $anchors]
foreach iterm $match_pins {
    move_pin $iterm $clear
}
take_spare mux [list A1 [lindex $banks 1] A2 $bank_high B1 [lindex $banks 0] B2 $bank_low Y $selected] \
    [list {*}$bit15_sources [$gate findITerm B1]]
