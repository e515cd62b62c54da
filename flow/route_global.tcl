source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
load_stage 4_1_cts

# The floorplan puts an M6 strap via on every M5 stripe's line, also where the stripe ends short of
# the strap, beside a memory or below the first rail. Those vias stand alone and break the M5 minimum
# area, so they are taken out here.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set m5 [$tech findLayer M5]
set strap_via [$tech findVia VIA56]
foreach box [$strap_via getBoxes] {
    if {[$box getTechLayer] eq $m5} {
        set enclosure [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
lassign $enclosure left bottom right top
set removed 0
foreach net_name {VDD VSS} {
    set swires [[$block findNet $net_name] getSWires]
    set stripes {}
    foreach swire $swires {
        foreach box [$swire getWires] {
            if {![$box isVia] && [$box getTechLayer] eq $m5} {
                lappend stripes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    foreach swire $swires {
        foreach box [$swire getWires] {
            if {![$box isVia] || [$box getTechVia] ne $strap_via} {
                continue
            }
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            set landed 0
            foreach stripe $stripes {
                lassign $stripe x1 y1 x2 y2
                if {$x1 <= $x + $left && $x2 >= $x + $right && $y1 <= $y + $bottom && $y2 >= $y + $top} {
                    set landed 1
                    break
                }
            }
            if {!$landed} {
                odb::dbSBox_destroy $box
                incr removed
            }
        }
    }
}

# A strap left with no via at all would float, so it goes too, with its pin.
set m6 [$tech findLayer M6]
set removed_straps 0
foreach net_name {VDD VSS} {
    set swires [[$block findNet $net_name] getSWires]
    set vias {}
    foreach swire $swires {
        foreach box [$swire getWires] {
            if {[$box isVia] && [$box getTechVia] eq $strap_via} {
                lappend vias [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
            }
        }
    }
    foreach swire $swires {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $m6} {
                continue
            }
            set held 0
            foreach {x y} $vias {
                if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
                    set held 1
                    break
                }
            }
            if {$held} {
                continue
            }
            foreach pin [[$block findBTerm $net_name] getBPins] {
                foreach shape [$pin getBoxes] {
                    if {[$shape getTechLayer] eq $m6 && [$shape yMin] == [$box yMin] && [$shape yMax] == [$box yMax]} {
                        odb::dbBPin_destroy $pin
                        break
                    }
                }
            }
            odb::dbSBox_destroy $box
            incr removed_straps
        }
    }
}
puts "supply: removed $removed strap vias without an M5 stripe under them, and $removed_straps straps left without a via"

# Trunk nets keep to M5 and M6 in both routers. The clock layer range leaves out the nets into the clock
# gates, and the detailed router may leave a guide's layers for timing, so each trunk net gets its range
# by the router's own command.
set trunks {}
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL" && [[$net getNonDefaultRule] getName] eq "clock_trunk"} {
        lappend trunks [$net getName]
    }
}
{*}$env(TRUNK_LAYERS_COMMAND) $trunks
puts "clock: [llength $trunks] trunk nets kept to M5 and M6"

global_route -congestion_report_file $results/5_1_grt_congestion.rpt -verbose

# setup, hold and limits again on the routes, with the tree held
global_route -start_incremental
estimate_parasitics -global_routing
keep_clock_tree
repair_design
repair_timing -setup
unset_dont_use $env(HOLD_CELLS)
repair_timing -hold -hold_margin $env(HOLD_MARGIN) {*}$env(ROUTE_HOLD_ARGS)
set_dont_use $env(HOLD_CELLS)
repair_design

# The last sizing for slew can swap a hold cell back to a buffer, so the ends that it takes under the
# margin are repaired once more.
hand_back_hold
unset_dont_use $env(HOLD_CELLS)
repair_timing -hold -hold_margin $env(HOLD_MARGIN) {*}$env(ROUTE_HOLD_ARGS)
set_dont_use $env(HOLD_CELLS)
detailed_placement
check_placement
free_clock_tree
global_route -end_incremental -congestion_report_file $results/5_1_grt_congestion.rpt

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {fanout slew capacitance} > $results/5_1_grt_setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded > $results/5_1_grt_hold.rpt
report_design_area

save_stage 5_1_grt
write_guides $results/5_1_grt.guide
