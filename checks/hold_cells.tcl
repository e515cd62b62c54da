set name hold_cells
set limits {eic_pipe 525 eic_top 50}

proc finish {verdict} {
    puts $verdict
    exit [expr {[string match PASS* $verdict] ? 0 : 1}]
}

foreach variable {CHECK_LIBS CHECK_SDC} {
    if {![info exists env($variable)] || $env($variable) eq ""} {
        finish "FAIL $name: $variable is not set"
    }
}
set layout [expr {[info exists env(CHECK_DB)] && $env(CHECK_DB) ne ""}]
if {!$layout && (![info exists env(CHECK_NETLIST)] || ![info exists env(CHECK_TOP)])} {
    finish "FAIL $name: neither CHECK_DB nor CHECK_NETLIST with CHECK_TOP is set"
}
set inputs [concat $env(CHECK_LIBS) $env(CHECK_SDC) [expr {$layout ? $env(CHECK_DB) : $env(CHECK_NETLIST)}]]
foreach file $inputs {
    if {![file readable $file]} {
        finish "FAIL $name: cannot read $file"
    }
}
if {[info exists env(CHECK_THREADS)]} {
    set_thread_count $env(CHECK_THREADS)
}

# one corner is enough to find each cell's path
foreach file $env(CHECK_LIBS) {
    read_liberty $file
}
if {$layout} {
    if {[catch {read_db $env(CHECK_DB)} message]} {
        finish "FAIL $name: $message"
    }
    set design [[ord::get_db_block] getName]
} else {
    read_verilog $env(CHECK_NETLIST)
    if {![link_design $env(CHECK_TOP)]} {
        finish "FAIL $name: $env(CHECK_TOP) does not link"
    }
    set design $env(CHECK_TOP)
}
if {![dict exists $limits $design]} {
    finish "FAIL $name: no limit for $design"
}

# The top repairs hold in the shift mode too, so its constraints are loaded as a second mode.
set ::clock_tree_built 1
set shift [expr {[info exists env(CHECK_SHIFT_SDC)] && $env(CHECK_SHIFT_SDC) ne ""}]
if {$shift} {
    set loaded [catch {
        read_sdc -mode func $env(CHECK_SDC)
        read_sdc -mode shift $env(CHECK_SHIFT_SDC)
        foreach variable {clk_core_period clk_cpu_period test_state} {
            unset -nocomplain ::$variable
        }
        define_scene func -mode func -liberty $env(CHECK_LIBS)
        define_scene shift -mode shift -liberty $env(CHECK_LIBS)
        set_mode func
    } message]
} else {
    set loaded [catch {read_sdc $env(CHECK_SDC)} message]
}
if {$loaded} {
    finish "FAIL $name: the constraints do not load: $message"
}
puts "$name: $design from [expr {$layout ? $env(CHECK_DB) : $env(CHECK_NETLIST)}]"

source [file join [file dirname [info script]] .. flow hold_class_rules.tcl]

# the pin that drives a scan input, through buffers, inverters and hold cells
proc scan_source {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return "nothing"
        }
        if {[llength [$net getBTerms]] > 0} {
            return "port [[lindex [$net getBTerms] 0] getName]"
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return "nothing"
        }
        set inst [$driver getInst]
        if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
            return "[$inst getName]/[[$driver getMTerm] getName]"
        }
        set iterm [$inst findITerm A]
    }
    return "more than $depth buffers"
}

# Hold cells are named hold* by the repair. A used spare hold buffer is one too, while unused spares
# are no hold cells at all.
source [file join [file dirname [info script]] .. flow spare_use.tcl]
set spares [spare_census [ord::get_db_block]]
set hold_cells [get_cells -quiet hold*]
set spare_holds 0
dict for {spare inst} [dict get $spares used] {
    if {[string match HB* [[$inst getMaster] getName]]} {
        lappend hold_cells [get_cells $spare]
        incr spare_holds
    }
}

set counts [dict create]
set areas [dict create]
foreach {class label} $hold_classes {
    dict set counts $class 0
    dict set areas $class 0.0
}
set untimed {}
foreach cell $hold_cells {
    lassign [hold_cell_class $cell] class path
    if {$path eq ""} {
        lappend untimed [get_full_name $cell]
    }
    dict incr counts $class
    dict set areas $class [expr {[dict get $areas $class] + [get_property [get_lib_cells -of_objects $cell] area]}]
}
set total [tcl::mathop::+ {*}[dict values $counts]]
set total_area [tcl::mathop::+ {*}[dict values $areas]]

set lines [list "hold cells by path class, by the worst hold path through each, with their area"]
foreach {class label} $hold_classes {
    lappend lines [format "  %-38s %5d %8.2f um2" $label [dict get $counts $class] [dict get $areas $class]]
}
lappend lines [format "  %-38s %5d %8.2f um2" total $total $total_area]
if {[llength $untimed]} {
    lappend lines "untimed, counted as other: [llength $untimed] ([join [lrange $untimed 0 4] {, }])"
}
lappend lines "spares: $spare_holds used hold buffers among the hold cells, [dict size [dict get $spares unused]] unused spares left out"

# Chain length is the placement's Manhattan distance from each QN to the next SI.
if {[info exists env(CHECK_CHAINS)] && $env(CHECK_CHAINS) ne ""} {
    if {![file readable $env(CHECK_CHAINS)]} {
        finish "FAIL $name: cannot read $env(CHECK_CHAINS)"
    }
    source [file join [file dirname [info script]] .. flow scan_links.tcl]
    set block [ord::get_db_block]
    set length 0.0
    set links 0
    set wrong {}
    dict for {chain flops} [read_chains $env(CHECK_CHAINS)] {
        foreach from [lrange $flops 0 end-1] to [lrange $flops 1 end] {
            if {[$block findInst $from] eq "NULL" || [$block findInst $to] eq "NULL"} {
                lappend wrong "chain $chain names $from or $to, which the layout lacks"
                continue
            }
            set source [scan_source [[$block findInst $to] findITerm SI]]
            if {$source ne "$from/QN"} {
                lappend wrong "chain $chain: $to/SI is driven from $source, not $from/QN"
            }
            set length [expr {$length + [pin_distance $from/QN $to/SI]}]
            incr links
        }
    }
    lappend lines [format "chain length: %.0f um over %d links, placement's Manhattan distance from QN to SI" $length $links]
    lappend lines "chain order: [expr {$links - [llength $wrong]}] of $links links of the report traced in the layout"
}

if {[info exists env(CHECK_REPORT)] && $env(CHECK_REPORT) ne ""} {
    set file [open $env(CHECK_REPORT) w]
    puts $file [join $lines "\n"]
    close $file
}
puts [join $lines "\n"]
if {$total == 0} {
    puts "note: no hold cells in $design"
}
if {![info exists wrong]} {
    set wrong {}
}
foreach line [lrange $wrong 0 9] {
    puts "chain fault: $line"
}
set faults [dict get $spares faults]
foreach fault $faults {
    puts "spare fault: $fault"
}
if {[llength $faults]} {
    finish "FAIL $name: [spare_fault_summary $faults]"
}
if {[llength $wrong]} {
    finish "FAIL $name: [llength $wrong] links of $env(CHECK_CHAINS) are not in the layout's chains"
}
set limit [dict get $limits $design]
set shift [dict get $counts scan_shift]
puts "limit: $limit hold cells on scan shift paths in $design"
if {$shift > $limit} {
    finish "FAIL $name: $shift hold cells on scan shift paths in $design, more than $limit"
}
finish "PASS $name: $shift hold cells on scan shift paths in $design"
