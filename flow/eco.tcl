source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1

# released routed partition
read_db $env(ECO_START)
read_sdc $env(SDC_FILE)
apply_layout_settings
set block [ord::get_db_block]
set database [ord::get_db]

# routing state of the released layout, so that only changed nets are routed again
global_route
global_route -start_incremental

# released cells held in place
remove_fillers
set released {}
foreach inst [$block getInsts] {
    lappend released $inst [$inst getPlacementStatus]
    if {[$inst getPlacementStatus] ne "FIRM" && ![$inst isFixed]} {
        $inst setPlacementStatus LOCKED
    }
}
puts "eco: [expr {[llength $released] / 2}] released cells held"

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "eco: no instance $name"
    }
    return $inst
}

proc pin_net {inst_name pin} {
    set net [[[find_inst $inst_name] findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "eco: $inst_name/$pin is not connected"
    }
    return $net
}

# net of an endpoint of the patch: a new net, an output of a released cell, or a port
set touched {}
proc endpoint_net {endpoint} {
    global block touched
    lassign $endpoint kind name pin
    switch $kind {
        net {
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block $name]
            }
        }
        pin {
            set net [pin_net $name $pin]
            dict set touched [$net getName] 1
        }
        port {
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                error "eco: no port net $name"
            }
            dict set touched [$net getName] 1
        }
        default {
            error "eco: endpoint $endpoint"
        }
    }
    return $net
}

proc make_inst {name master_name} {
    global block database
    set master [$database findMaster $master_name]
    if {$master eq "NULL"} {
        error "eco: no cell $master_name"
    }
    if {[$block findInst $name] ne "NULL"} {
        error "eco: $name exists already"
    }
    return [odb::dbInst_create $block $master $name]
}

# changed logic from the new synthesis
source $env(ECO_PATCH)
set added {}
foreach cell $eco_cells {
    lassign $cell name master_name pins
    set inst [make_inst $name $master_name]
    foreach {pin endpoint} $pins {
        [$inst findITerm $pin] connect [endpoint_net $endpoint]
    }
    lappend added $inst
}

# New registers are scan flops of the same drive from the start.
set new_flops {}
foreach register $eco_registers {
    lassign $register name master_name pins siblings
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_([RLS]+)$} $master_name -> drive vt]} {
        error "eco: register $name is a $master_name"
    }
    set inst [make_inst $name SDFHx${drive}_ASAP7_75t_$vt]
    foreach {pin endpoint} $pins {
        [$inst findITerm $pin] connect [endpoint_net $endpoint]
    }
    lappend added $inst
    lappend new_flops $inst $siblings
}

# Edits that the synthesized cones alone do not make, such as a new signal's entry into released
# logic, are written for each change and see the cells added so far and the nets touched.
if {$env(ECO_EDITS) ne ""} {
    source $env(ECO_EDITS)
}
puts "eco: [llength $added] cells added"

# start places: the mean of the released cells that each new cell connects to, then of its neighbours
proc cell_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set placed {}
for {set pass 0} {$pass < 4} {incr pass} {
    foreach inst $added {
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                continue
            }
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour eq $inst || [[$neighbour getMaster] getType] ne "CORE"} {
                    continue
                }
                if {$neighbour ni $added || [dict exists $placed [$neighbour getName]]} {
                    lassign [cell_centre $neighbour] x y
                    lappend xs $x
                    lappend ys $y
                }
            }
        }
        if {[llength $xs] > 0} {
            set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
            set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            dict set placed [$inst getName] 1
        }
    }
}
foreach inst $added {
    if {![dict exists $placed [$inst getName]]} {
        error "eco: no start place for [$inst getName]"
    }
}

# clock, scan enable and chain of each new flop, from the nearest released flop of its clock
proc distance {first second} {
    lassign [cell_centre $first] x1 y1
    lassign [cell_centre $second] x2 y2
    return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}
set stitched {}
foreach {flop siblings} $new_flops {
    set nearest ""
    foreach name $siblings {
        set sibling [find_inst $name]
        if {$nearest eq "" || [distance $flop $sibling] < [distance $flop $nearest]} {
            set nearest $sibling
        }
    }
    [$flop findITerm CLK] connect [[$nearest findITerm CLK] getNet]
    dict set touched [[[$nearest findITerm CLK] getNet] getName] 1

    # nearest chain link: a released scan flop whose output shifts into another
    set link ""
    foreach inst [$block getInsts] {
        if {$inst in $added || ![string match SDFH* [[$inst getMaster] getName]]} {
            continue
        }
        if {$link ne "" && [distance $flop $inst] >= [distance $flop $link]} {
            continue
        }
        foreach load [[[$inst findITerm QN] getNet] getITerms] {
            if {[[$load getMTerm] getName] eq "SI"} {
                set link $inst
                break
            }
        }
    }
    set link_net [[$link findITerm QN] getNet]
    foreach load [$link_net getITerms] {
        if {[[$load getMTerm] getName] eq "SI"} {
            set next $load
        }
    }
    $next disconnect
    $next connect [[$flop findITerm QN] getNet]
    [$flop findITerm SI] connect $link_net
    [$flop findITerm SE] connect [[$link findITerm SE] getNet]
    foreach net [list $link_net [[$link findITerm SE] getNet] [[$flop findITerm QN] getNet]] {
        dict set touched [$net getName] 1
    }
    puts "eco: [$flop getName] clocked with [$nearest getName], shifts after [$link getName]"
}

# legal places in free sites, released cells held
detailed_placement
check_placement
foreach {inst status} $released {
    if {[$inst getPlacementStatus] ne $status} {
        $inst setPlacementStatus $status
    }
}

# nets of the new cells
foreach inst $added {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            dict set touched [$net getName] 1
        }
    }
}
set rerouted 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
}
puts "eco: $rerouted nets to route"
global_route -end_incremental

# routing, then hold on extracted wires for the new ends that miss
detailed_route -output_drc $results/$env(ECO_NAME)_drc.rpt -verbose 1
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/$env(ECO_NAME)_route.spef
read_spef $results/$env(ECO_NAME)_route.spef
read_sdc $env(SDC_FILE)
report_worst_slack -max
report_worst_slack -min
global_route -start_incremental
unset_dont_use $env(HOLD_CELLS)
repair_timing -hold {*}$env(ECO_HOLD_ARGS) -hold_margin $env(HOLD_MARGIN)
set_dont_use $env(HOLD_CELLS)
foreach {inst status} $released {
    if {![$inst isFixed] && $status ne "FIRM"} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach {inst status} $released {
    if {[$inst getPlacementStatus] ne $status} {
        $inst setPlacementStatus $status
    }
}
global_route -end_incremental
detailed_route -output_drc $results/$env(ECO_NAME)_drc.rpt -verbose 1

# fill and supply
filler_placement $env(FILL_CELLS)
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement
drt::check_drc -output_file $results/$env(ECO_NAME)_final_drc.rpt

save_stage $env(ECO_NAME)
write_verilog -remove_cells $env(FILL_CELLS) $results/$env(ECO_NAME).v

# cells that the ECO added, for its record and picture
set held [dict create]
foreach {inst status} $released {
    dict set held [$inst getName] 1
}
set report [open $results/$env(ECO_NAME)_added.txt w]
foreach inst [$block getInsts] {
    if {![dict exists $held [$inst getName]] && ![string match FILLER* [[$inst getMaster] getName]]} {
        puts $report "[$inst getName] [[$inst getMaster] getName]"
    }
}
close $report

# chains as they now run, from each scan input through buffers and hold cells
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
            set inputs 0
            set output ""
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    incr inputs
                } elseif {[$iterm isOutputSignal]} {
                    set output [$iterm getNet]
                }
            }
            if {$inputs == 1 && $output ne "" && $output ne "NULL" && ![[$inst getMaster] isSequential]} {
                lappend nets $output
            }
        }
    }
    return ""
}
set report [open $results/$env(ECO_NAME)_chains.txt w]
set linked 0
for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
    set inst [next_in_chain [[$block findBTerm "scan_in\[$chain\]"] getNet]]
    while {$inst ne ""} {
        puts $report "$chain [$inst getName]"
        incr linked
        set inst [next_in_chain [[$inst findITerm QN] getNet]]
    }
}
close $report
puts "eco: $linked flops on $chain chains"

# timing on extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/$env(ECO_NAME).spef
read_spef $results/$env(ECO_NAME).spef
read_sdc $env(SDC_FILE)
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {fanout slew capacitance} > $results/$env(ECO_NAME)_setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded > $results/$env(ECO_NAME)_hold.rpt
report_design_area
