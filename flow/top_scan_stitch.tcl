source [file join [file dirname [info script]] top_setup.tcl]
load_top_stage 3_1_place_gp_skip_scan

set block [ord::get_db_block]
set core_chains [lrange $env(TOP_SCAN_CHAINS) 0 end-1]
set cpu_chain [lindex $env(TOP_SCAN_CHAINS) end]

proc port_net {name} {
    set term [$::block findBTerm $name]
    if {$term eq "NULL"} {
        error "scan: no port $name"
    }
    set net [$term getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        $term connect $net
    }
    return $net
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# scan flops by clock domain, spares left off the chains
set domains [dict create clk_core {} clk_cpu {}]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
        continue
    }
    set root [clock_root [$inst findITerm CLK]]
    if {![dict exists $domains $root]} {
        error "scan: [$inst getName] is clocked by '$root'"
    }
    lassign [centre $inst] x y
    dict lappend domains $root [list $inst $x $y]
}

# A chain runs south along the west half of its flops and back north along the east half, in
# bands of rows, so that both ends lie near the scan pins on the north edge.
proc chain_order {flops} {
    set flops [lsort -integer -index 1 $flops]
    set half [expr {[llength $flops] / 2}]
    set west [lrange $flops 0 [expr {$half - 1}]]
    set east [lrange $flops $half end]
    set band [database_units $::env(TOP_SCAN_BAND)]
    set order {}
    foreach {side direction} [list $west -decreasing $east -increasing] {
        set rows [dict create]
        foreach flop $side {
            dict lappend rows [expr {[lindex $flop 2] / $band}] $flop
        }
        set turn 0
        foreach row [lsort -integer $direction [dict keys $rows]] {
            set sense [expr {$turn % 2 ? "-decreasing" : "-increasing"}]
            lappend order {*}[lsort -integer $sense -index 1 [dict get $rows $row]]
            incr turn
        }
    }
    return $order
}

# The clk_core flops go to the core chains in strips from west to east, the clk_cpu flops to the last chain.
set chains [dict create]
set core_flops [lsort -integer -index 1 [dict get $domains clk_core]]
set count [llength $core_flops]
set share [llength $core_chains]
for {set index 0} {$index < $share} {incr index} {
    set strip [lrange $core_flops [expr {$index * $count / $share}] [expr {($index + 1) * $count / $share - 1}]]
    dict set chains [lindex $core_chains $index] [chain_order $strip]
}
dict set chains $cpu_chain [chain_order [dict get $domains clk_cpu]]

# The outputs are tied low in the RTL until the chains drive them. The tie cell and the buffers
# behind it go once nothing reads them.
proc remove_unread {net} {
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
    odb::dbNet_destroy $net
    foreach inst $drivers {
        if {![regexp {^(TIE|BUF)} [[$inst getMaster] getName]]} {
            error "scan: [$inst getName] on a tied scan output is no tie or buffer"
        }
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                lappend inputs [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        foreach input $inputs {
            remove_unread $input
        }
    }
}

foreach chain [dict keys $chains] {
    set out [$block findBTerm "scan_out\[$chain\]"]
    set old [$out getNet]
    if {$old ne "NULL"} {
        $out disconnect
        remove_unread $old
    }
}

set report [open $results/3_2_scan_chains.txt w]
dict for {chain members} $chains {
    set previous [port_net "scan_in\[$chain\]"]
    foreach member $members {
        set inst [lindex $member 0]
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$inst getName]_scan"]
            [$inst findITerm QN] connect $previous
        }
        puts $report "$chain [$inst getName]"
    }
    if {[llength [$previous getBTerms]] > 0} {
        error "scan: chain $chain ends on a net that already drives a port"
    }
    [$block findBTerm "scan_out\[$chain\]"] connect $previous
    puts "scan: chain $chain of [llength $members] flops"
}
close $report

save_stage 3_2_scan
