source [file join [file dirname [info script]] setup.tcl]

# partition abstract and its timing view at each corner
read_lef $env(PIPE_LEF)
foreach corner {slow fast} {
    set view $env(PIPE_[string toupper $corner]_LIB)
    if {![file exists $view]} {
        error "setup: no $corner timing view of the partition at $view"
    }
    read_liberty -corner $corner $view
}

# The top routes up to M7, and its clock trunks run on M6 and M7.
proc apply_top_settings {} {
    set_routing_layers -signal M2-M7 -clock M2-M7
    set_wire_rc -clock -layer M6
}

proc load_top_stage {name} {
    load_stage $name
    apply_top_settings
}

proc microns {value} {
    expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc database_units {value} {
    expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}
}

# the clock port behind a clock pin, through clock gates and buffers
proc clock_root {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        set ports [$net getBTerms]
        if {[llength $ports] > 0} {
            return [[lindex $ports 0] getName]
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
            error "scan: [$inst getName] drives a clock but is no gate or buffer"
        }
    }
    error "scan: no clock port within $depth cells"
}

# instances of a master, sorted by name
proc instances_of {master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend found $inst
        }
    }
    lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found
}

# the rising edge's arrival at each pin, midway between early and late, at one corner
proc clock_arrivals {pins corner clock} {
    set head "($clock ^) r "
    set found {}
    foreach pin $pins {
        with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
        set at [string first $head $text]
        if {$at >= 0 && [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] == 2} {
            lappend found [expr {($early + $late) / 2}]
        }
    }
    return $found
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# the spine's register clock pins on clk_core, clock gates left out
proc spine_clock_pins {} {
    set pins {}
    foreach pin [get_pins -of_objects [all_registers -edge_triggered -clock [get_clocks clk_core]] -filter "is_clock"] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_macro] || [string match ICG* [get_property $cell ref_name]]} {
            continue
        }
        lappend pins $pin
    }
    return $pins
}

# the partition's own mean arrival behind its clock pin, by corner, as {slew mean} pairs
proc partition_latency {} {
    set file [open $::env(PIPE_LATENCY_FILE)]
    set latency [dict create]
    foreach {corner slew mean} [read $file] {
        dict lappend latency $corner [list $slew $mean]
    }
    close $file
    return $latency
}

# that arrival at the slew that the top's tree gives the pin, by linear interpolation
proc pipe_latency {latency pin corner} {
    with_output_to_variable text [list report_slews -scenes $corner -digits 3 $pin]
    if {![regexp {\^ [0-9.]+:([0-9.]+)} $text -> slew]} {
        error "clock balance: no slew at [get_full_name $pin] in $corner"
    }
    set table [dict get $latency $corner]
    set low [lindex $table 0]
    foreach high [lrange $table 1 end] {
        if {$slew <= [lindex $high 0] || $high eq [lindex $table end]} {
            break
        }
        set low $high
    }
    lassign $low s1 m1
    lassign $high s2 m2
    expr {$m1 + ($slew - $s1) * ($m2 - $m1) / ($s2 - $s1)}
}

# each partition's mean register arrival against the spine's, at both corners
proc report_clock_offsets {} {
    set spine_pins [spine_clock_pins]
    set latency [partition_latency]
    foreach corner {slow fast} {
        set spine [clock_arrivals $spine_pins $corner clk_core]
        set line [format "clock offset %s: spine mean %.1f ps over %d registers, %.1f to %.1f;" $corner [mean $spine] \
            [llength $spine] [tcl::mathfunc::min {*}$spine] [tcl::mathfunc::max {*}$spine]]
        foreach pin [get_pins u_pipe*/clk_core] {
            set at [lindex [clock_arrivals [list $pin] $corner clk_core] 0]
            set offset [expr {$at + [pipe_latency $latency $pin $corner] - [mean $spine]}]
            append line [format " %s pin %.1f offset %+.1f" [get_full_name $pin] $at $offset]
        }
        puts $line
    }
}

# Trunk nets keep to M6 and M7 in both routers. The clock layer range would hold the leaves there too,
# so each trunk net gets its range by the router's own command.
proc keep_trunk_layers {} {
    set trunks {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getNonDefaultRule] ne "NULL" && [[$net getNonDefaultRule] getName] eq "clock_trunk"} {
            lappend trunks [$net getName]
        }
    }
    {*}$::env(TOP_TRUNK_LAYERS_COMMAND) $trunks
    puts "clock: [llength $trunks] trunk nets kept to M6 and M7"
}

# Hold on the header paths, from the block's ports to the partitions' pins, is the partitions' to
# repair, so the top's repair leaves those nets alone and adds its cells on its own paths only.
proc repair_hold {args} {
    set header_nets {}
    foreach pin [get_pins u_pipe*/hdr_in_*] {
        set net [get_nets -of_objects $pin]
        lappend header_nets $net
        foreach driver [get_pins -of_objects $net -filter "direction == output"] {
            lappend header_nets {*}[get_nets -of_objects [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]]
        }
    }
    set_dont_touch $header_nets
    unset_dont_use $::env(HOLD_CELLS)
    repair_timing -hold -hold_margin $::env(TOP_HOLD_MARGIN) {*}$args
    set_dont_use $::env(HOLD_CELLS)
    unset_dont_touch $header_nets
    puts "hold: [llength $header_nets] header nets left to the partitions"
}

# Sign-off's shift mode holds test_mode at 1, which bypasses the reset synchronizers, and times the
# resets against both clocks. The flow's own constraints hold test_mode at 0, so the shift constraints
# are loaded beside them as a second mode, which repairs and reports then cover too.
proc read_mode_constraints {} {
    read_sdc -mode func $::env(SDC_FILE)
    read_sdc -mode shift $::env(SHIFT_SDC)

    # The shift constraints leave their periods and test state behind, which the next reading would take.
    foreach name {clk_core_period clk_cpu_period test_state} {
        unset -nocomplain ::$name
    }
    set_mode func
}

proc read_modes {} {
    read_mode_constraints
    define_scene shift_slow -mode shift -liberty [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS) $::env(PIPE_SLOW_LIB)]
    define_scene shift_fast -mode shift -liberty [concat $::env(FAST_LIBS) $::env(MACRO_LIBS) $::env(PIPE_FAST_LIB)]
    set_mode func
}

proc report_mode_slack {} {
    foreach scene {slow fast shift_slow shift_fast} {
        puts [format "scene %s: setup %.1f ps, hold %.1f ps" $scene [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
    }
}

# Balance of the trees. The partitions' tree and the spine's start side by side at the clk_core port,
# and clk_cpu's at its own. Each is judged by the offset of mean register arrivals, the partitions' being
# their clock pin's arrival plus their own latency, and a chain of buffers ahead of the later tree's
# first buffer takes up the difference. Parasitics come from placement, global routes or extraction,
# as ::balance_parasitics says, and are estimated again after each trial where they are not extracted.
set ::balance_parasitics placement

proc balance_update {} {
    if {$::balance_parasitics ne "extracted"} {
        estimate_parasitics -$::balance_parasitics
    }
}

proc balance_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "clock balance: no cell $name"
    }
    return $inst
}

# The spine's mean moves with the arrival behind its first buffer, so it is read in full and then followed
# at a load of that buffer. A new size of that buffer also changes the slew below it, so the mean is read
# again once its size and the chains ahead of it are settled.
proc spine_reference {} {
    set net [[[balance_inst clkbuf_0_clk_core] findITerm Y] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        }
    }
    error "clock balance: clkbuf_0_clk_core drives nothing"
}

proc read_spine_mean {} {
    set ::spine_reference [spine_reference]
    set ::spine_base [dict create]
    set ::spine_root [dict create]
    foreach corner {slow fast} {
        dict set ::spine_base $corner [mean [clock_arrivals [spine_clock_pins] $corner clk_core]]
        dict set ::spine_root $corner [lindex [clock_arrivals [list $::spine_reference] $corner clk_core] 0]
    }
}

proc spine_mean {corner} {
    set root [lindex [clock_arrivals [list $::spine_reference] $corner clk_core] 0]
    expr {[dict get $::spine_base $corner] + $root - [dict get $::spine_root $corner]}
}

# The derivative aims its partitions' arrival at SS a set amount early (PARTITION_SLOW_LEAD, ps, negative
# for early), since its partitions' branch scales less between the corners than the spine's tree, and an
# even split left them 11 to 15 ps late at FF, where the header inputs' hold pays for it.
set ::slow_lead [expr {[info exists ::env(PARTITION_SLOW_LEAD)] ? $::env(PARTITION_SLOW_LEAD) : ""}]

proc offset_target {corner} {
    if {$corner eq "slow" && $::slow_lead ne ""} {
        return $::slow_lead
    }
    return 0.0
}

proc pipe_offset {pin} {
    set worst 0.0
    foreach corner {slow fast} {
        set at [lindex [clock_arrivals [list $pin] $corner clk_core] 0]
        set offset [expr {$at + [pipe_latency $::pipe_latency_table $pin $corner] - [spine_mean $corner]}]
        if {$::slow_lead ne ""} {
            set offset [expr {$offset - [offset_target $corner]}]
        }
        set worst [expr {max($worst, abs($offset))}]
    }
    return $worst
}

proc partition_offset {} {
    set worst 0.0
    foreach pin [get_pins u_pipe*/clk_core] {
        set worst [expr {max($worst, [pipe_offset $pin])}]
    }
    return $worst
}

# signed mean offset of the partitions at the corner where it is largest
proc partition_lead {} {
    set lead 0.0
    foreach corner {slow fast} {
        set offsets {}
        foreach pin [get_pins u_pipe*/clk_core] {
            set at [lindex [clock_arrivals [list $pin] $corner clk_core] 0]
            set offset [expr {$at + [pipe_latency $::pipe_latency_table $pin $corner] - [spine_mean $corner]}]
            if {$::slow_lead ne ""} {
                set offset [expr {$offset - [offset_target $corner]}]
            }
            lappend offsets $offset
        }
        set value [mean $offsets]
        if {abs($value) > abs($lead)} {
            set lead $value
        }
    }
    return $lead
}

proc cpu_offset {} {
    set pins {}
    foreach pin [get_pins -of_objects [all_registers -edge_triggered -clock [get_clocks clk_cpu]] -filter "is_clock"] {
        if {![string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
            lappend pins $pin
        }
    }
    set worst 0.0
    foreach corner {slow fast} {
        set gap [expr {[mean [clock_arrivals $pins $corner clk_cpu]] - [spine_mean $corner]}]
        set worst [expr {max($worst, abs($gap))}]
    }
    return $worst
}

# the master among those given at which the metric is least, left on the cell
proc best_master {inst masters metric} {
    set best ""
    foreach master $masters {
        $inst swapMaster [[ord::get_db] findMaster $master]
        balance_update
        set value [{*}$metric]
        if {$best eq "" || $value < [lindex $best 1]} {
            set best [list $master $value]
        }
    }
    $inst swapMaster [[ord::get_db] findMaster [lindex $best 0]]
    balance_update
    return $best
}

# the chain of buffers named clkdelay_NAME ahead of a load pin, first shortened and then lengthened for as
# long as the metric falls
proc tune_chain {load name metric} {
    set block [ord::get_db_block]
    set best [{*}$metric]
    while 1 {
        set driver_term [[$load getNet] getFirstOutput]
        if {$driver_term eq "NULL" || ![string match clkdelay_${name}* [[$driver_term getInst] getName]]} {
            break
        }
        set driver [$driver_term getInst]
        set input [[$driver findITerm A] getNet]
        set output [$load getNet]
        $driver setDoNotTouch 0
        $load connect $input
        balance_update
        set value [{*}$metric]
        if {$value >= $best} {
            $load connect $output
            $driver setDoNotTouch 1
            balance_update
            break
        }
        set best $value
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $output
    }
    set pin [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]
    set location [lmap value [[$load getInst] getLocation] {microns $value}]
    set owner [$load getInst]
    set held [$owner isDoNotTouch]
    $owner setDoNotTouch 0
    while {[llength [get_cells -quiet clkdelay_${name}*]] < $::env(CLOCK_DELAY_LIMIT)} {
        set buffer [insert_buffer -buffer_cell [lindex $::env(CLOCK_DELAY_BUFFERS) 0] -load_pins $pin \
            -buffer_name clkdelay_$name -net_name clkdelay_net_$name -location $location]
        set inst [$block findInst [get_full_name $buffer]]
        set value [lindex [best_master $inst $::env(CLOCK_DELAY_BUFFERS) $metric] 1]
        if {$value >= $best} {
            set output [[$inst findITerm Y] getNet]
            $load connect [[$inst findITerm A] getNet]
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $output
            balance_update
            break
        }
        set best $value
        [[$inst findITerm Y] getNet] setSigType CLOCK
        $inst setPlacementStatus PLACED
        $inst setDoNotTouch 1
    }
    $owner setDoNotTouch $held
    return $best
}

proc balance_clocks {} {
    set block [ord::get_db_block]
    set ::pipe_latency_table [partition_latency]
    balance_update
    read_spine_mean
    set head [balance_inst clkbuf_partitions]
    set spine [balance_inst clkbuf_0_clk_core]

    # the partitions' head buffer and the spine's first, then a chain ahead of whichever tree comes early
    foreach inst [list $head $spine] {
        set held [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        lassign [best_master $inst $::env(PIPE_CLOCK_BUFFERS) partition_offset] master
        $inst setDoNotTouch $held
    }
    read_spine_mean
    set master [[$head getMaster] getName]
    if {[partition_lead] < 0 || [llength [get_cells -quiet clkdelay_partitions*]]} {
        tune_chain [$head findITerm A] partitions partition_offset
    }
    if {[partition_lead] > 0 || [llength [get_cells -quiet clkdelay_spine*]]} {
        tune_chain [$spine findITerm A] spine partition_offset
    }
    read_spine_mean

    # the buffer in front of each partition's pin, for its own partition
    foreach pin [get_pins u_pipe*/clk_core] {
        set driver [[[[$block findInst [get_full_name [get_cells -of_objects $pin]]] findITerm clk_core] getNet] getFirstOutput]
        set inst [$driver getInst]
        $inst setDoNotTouch 0
        lassign [best_master $inst $::env(PIPE_CLOCK_BUFFERS) [list pipe_offset $pin]] pin_master worst
        $inst setDoNotTouch 1
        puts [format "clock balance: %s behind %s, offset %.1f ps at worst" [get_full_name $pin] $pin_master $worst]
    }
    puts [format "clock balance: partitions behind %s, %d buffers ahead of them and %d ahead of the spine, offset %.1f ps at worst" \
        $master [llength [get_cells -quiet clkdelay_partitions*]] [llength [get_cells -quiet clkdelay_spine*]] [partition_offset]]

    # In shift mode the tester runs both clocks in step and times the resets against both, so the clk_cpu
    # tree is delayed at its root until its registers' mean arrival meets the spine's.
    set cpu_head [balance_inst clkbuf_0_clk_cpu]
    set offset [tune_chain [$cpu_head findITerm A] clk_cpu cpu_offset]
    puts [format "clock balance: clk_cpu behind %d buffers, mean arrival %.1f ps from the spine's at worst" \
        [llength [get_cells -quiet clkdelay_clk_cpu*]] $offset]
}

# Balance of the spine's branches by size. Each buffer of the tree, from the top level down, takes the
# size at which its registers' and memories' mean arrival lies closest to the spine's at both corners,
# within the slew limit. A level is judged once the one above it has settled. The buffers ahead of the
# whole spine and the partitions' tree are left to balance_clocks. Two registers of each leaf net stand
# for it, weighted by its register count.
proc branch_samples {net} {
    set samples {}
    foreach {child leaf} [clock_nets $net] {
        set pins {}
        foreach iterm [$child getITerms] {
            set master [[$iterm getInst] getMaster]
            if {![$iterm isInputSignal] || [$master getName] eq "eic_pipe"} {
                continue
            }
            if {[$master isBlock] || ([$master isSequential] && ![string match ICG* [$master getName]])} {
                lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            }
        }
        set shown [lrange $pins 0 1]
        foreach pin $shown {
            lappend samples $pin [expr {[llength $pins] / double([llength $shown])}]
        }
    }
    return $samples
}

proc branch_mean {samples corner} {
    set sum 0.0
    set weight 0.0
    foreach {pin count} $samples {
        set at [lindex [clock_arrivals [list $pin] $corner clk_core] 0]
        if {$at ne ""} {
            set sum [expr {$sum + $count * $at}]
            set weight [expr {$weight + $count}]
        }
    }
    expr {$sum / max($weight, 1.0)}
}

proc branch_offset {samples targets} {
    expr {abs([branch_mean $samples slow] - [dict get $targets slow]) + abs([branch_mean $samples fast] - [dict get $targets fast])}
}

proc balance_branches {root masters slew_limit} {
    set levels {}
    set queue [list [list $root 0]]
    while {[llength $queue]} {
        lassign [lindex $queue 0] net depth
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|ICG)} $master]} {
                continue
            }
            set output [$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]]
            if {$output eq "NULL" || [$output getNet] eq "NULL"} {
                continue
            }
            if {[string match BUF* $master] && $depth > 0} {
                dict lappend levels $depth $inst
            }
            lappend queue [list [$output getNet] [expr {$depth + 1}]]
        }
    }
    set all [branch_samples $root]
    set changed 0
    foreach depth [lsort -integer [dict keys $levels]] {
        set targets [dict create slow [branch_mean $all slow] fast [branch_mean $all fast]]
        foreach inst [dict get $levels $depth] {
            set samples [branch_samples [[$inst findITerm Y] getNet]]
            if {![llength $samples] || [llength $samples] == [llength $all]} {
                continue
            }
            set slew_pin [get_pins [$inst getName]/Y]
            set before [[$inst getMaster] getName]
            set best [list $before [branch_offset $samples $targets]]
            foreach master $masters {
                $inst swapMaster [[ord::get_db] findMaster $master]
                if {[get_property $slew_pin slew_max] > $slew_limit} {
                    continue
                }
                set offset [branch_offset $samples $targets]
                if {$offset < [lindex $best 1] - 0.5} {
                    set best [list $master $offset]
                }
            }
            $inst swapMaster [[ord::get_db] findMaster [lindex $best 0]]
            if {[lindex $best 0] ne $before} {
                puts [format "clock tree: %s from %s to %s, %.1f ps from the spine's mean at SS and FF together" \
                    [$inst getName] $before [lindex $best 0] [lindex $best 1]]
                incr changed
            }
        }
        balance_update
    }
    puts "clock tree: $changed buffers resized to balance the spine's branches"
}

# clock nets below a root, with whether each reaches a register, memory or partition; with gates 0 the
# search stops at clock gates and keeps to the free-running tree
proc clock_nets {root {gates 1}} {
    set found {}
    set queue [list $root]
    set passed [expr {$gates ? {^(BUF|INV|CKINV|HB|ICG)} : {^(BUF|INV|CKINV|HB)}}]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        set leaf 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set master [[$iterm getInst] getMaster]
            if {[regexp $passed [$master getName]]} {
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

# Trunk nets, above the last buffer level and into the partitions, keep to M6 and M7 with double spacing.
proc mark_trunk_nets {} {
    set block [ord::get_db_block]
    set rule [$block findNonDefaultRule clock_trunk]
    if {$rule eq "NULL"} {
        create_ndr -name clock_trunk -spacing {M6:M7 *2}
        set rule [$block findNonDefaultRule clock_trunk]
    }
    set trunks 0
    foreach root {clk_core clk_cpu} {
        foreach {net leaf} [clock_nets [$block findNet $root]] {
            set into_partition 0
            foreach iterm [$net getITerms] {
                if {[[[$iterm getInst] getMaster] getName] eq "eic_pipe"} {
                    set into_partition 1
                }
            }
            if {!$leaf || $into_partition} {
                $net setNonDefaultRule $rule
                incr trunks
            }
        }
    }
    puts "clock tree: $trunks trunk nets"
}
