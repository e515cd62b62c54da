# the changed block, from the spliced wires
set top_level [expr {[info exists env(ECO_LEVEL)] && $env(ECO_LEVEL) eq "top"}]
if {$top_level} {
    source [file join [file dirname [info script]] top_setup.tcl]
    set ::clock_tree_built 1
    read_def $env(ECO_SPLICED_DEF)
    read_modes
    apply_layout_settings
    apply_top_settings
} else {
    source [file join [file dirname [info script]] setup.tcl]
    set ::clock_tree_built 1
    read_def $env(ECO_SPLICED_DEF)
    read_sdc $env(SDC_FILE)
    apply_layout_settings
}
set block [ord::get_db_block]

# The DEF holds no dont_touch, so every spare still free takes it again: gates, tie cells and flops, told
# free by their connections.
source [file join [file dirname [info script]] spare_use.tcl]
set held 0
dict for {name inst} [dict get [spare_census $block] unused] {
    $inst setDoNotTouch 1
    incr held
}
puts "eco final: $held free spares dont_touch"

# checks of the changed layout
check_placement
drt::check_drc -output_file $results/$env(ECO_NAME)_drc.rpt

save_stage $env(ECO_NAME)
write_verilog -remove_cells $env(FILL_CELLS) $results/$env(ECO_NAME).v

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
puts "eco final: $linked flops on $chain chains"

# timing on extracted wires, the used spares' paths too
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/$env(ECO_NAME).spef
read_spef $results/$env(ECO_NAME).spef
if {$top_level} {
    read_mode_constraints
    read_spef $results/$env(ECO_NAME).spef
} else {
    read_sdc $env(SDC_FILE)
}
report_worst_slack -max
report_worst_slack -min
report_tns
if {$top_level} {
    report_mode_slack
    report_clock_skew
    report_clock_skew -hold
    report_clock_offsets
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {fanout slew capacitance} > $results/$env(ECO_NAME)_setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded > $results/$env(ECO_NAME)_hold.rpt
set report [open $results/$env(ECO_NAME)_spares.txt]
set used [lmap line [split [string trim [read $report]] "\n"] {lindex $line 0}]
close $report
file delete $results/$env(ECO_NAME)_change.rpt
foreach name $used {
    set outputs [get_pins -of_objects [get_cells $name] -filter "direction == output"]
    set scenes [expr {$top_level ? {slow fast shift_slow shift_fast} : {slow fast}}]
    set scene_option [expr {$top_level ? "-scene" : "-corner"}]
    foreach corner $scenes {
        report_checks -through $outputs -path_delay max $scene_option $corner -format full_clock_expanded \
            -fields {slew capacitance} -digits 1 >> $results/$env(ECO_NAME)_change.rpt
        report_checks -through $outputs -path_delay min $scene_option $corner -format full_clock_expanded \
            -fields {slew capacitance} -digits 1 >> $results/$env(ECO_NAME)_change.rpt
    }
}
# the change's own reports, where the edits named them
if {[file exists $results/$env(ECO_NAME)_reports.tcl]} {
    source $results/$env(ECO_NAME)_reports.tcl
    file delete $results/$env(ECO_NAME)_after.rpt
    foreach arguments $::trial_reports {
        set options {}
        foreach {option value} $arguments {
            if {$option in {-from -through -to}} {
                set value [get_pins $value]
            }
            lappend options $option $value
        }
        report_checks {*}$options -format full_clock_expanded -fields {slew capacitance} -digits 1 >> $results/$env(ECO_NAME)_after.rpt
    }
}
report_design_area
