source [file join [file dirname [info script]] setup.tcl]
load_stage 3_1_place_gp_skip_scan

set block [ord::get_db_block]
set chains $env(SCAN_CHAINS)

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

# Spare flops stay off the chains. A later ECO that uses one joins it to a chain in metal.
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
        lassign [centre $inst] x y
        lappend flops [list $inst $x $y]
    }
}
set flops [lsort -integer -index 2 $flops]
set total [llength $flops]

# Each chain takes a band of rows. It runs west along the upper half of its band and back east
# along the lower half, so that both ends lie near the scan pins on the inner edge.
set order {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set band [lrange $flops [expr {$chain * $total / $chains}] [expr {($chain + 1) * $total / $chains - 1}]]
    set half [expr {[llength $band] / 2}]
    set lower [lsort -integer -index 1 [lrange $band 0 [expr {$half - 1}]]]
    set upper [lsort -integer -decreasing -index 1 [lrange $band $half end]]
    lappend order [concat $upper $lower]
}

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

for {set chain 0} {$chain < $chains} {incr chain} {
    set out [$block findBTerm "scan_out\[$chain\]"]
    set old [$out getNet]
    if {$old ne "NULL"} {
        $out disconnect
        remove_unread $old
    }
}

set report [open $results/3_2_scan_chains.txt w]
set chain 0
foreach members $order {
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
    [$block findBTerm "scan_out\[$chain\]"] connect $previous
    incr chain
}
close $report
puts "scan: $total flops in $chains chains"

save_stage 3_2_scan
