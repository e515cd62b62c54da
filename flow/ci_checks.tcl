source [file join [file dirname [info script]] setup.tcl]
read_db $results/3_3_place_gp.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}

read_sdc $env(SDC_FILE)
apply_layout_settings

# every endpoint constrained, every port delayed, every register clocked
# The fast library's XOR and XNOR cells have an unconditional arc group beside the conditional ones
# that both libraries have. With both corners in this session the fast corner drops it, which leaves hold
# through those cells a few ps optimistic here, and the first timing update notes it in these reports.
# The note is filtered for those cells alone, because sign-off times each corner in a session of its own.
proc findings {file} {
    set report [open $file]
    set lines [lsearch -all -inline -not -regexp [split [string trim [read $report]] "\n"] \
        {STA-1122\] \S+/XN?OR2x[12]_ASAP7_75t_R }]
    close $report
    return $lines
}
check_setup -verbose -unconstrained_endpoints > $results/ci_unconstrained.txt
if {[llength [findings $results/ci_unconstrained.txt]]} {
    lappend failures "unconstrained endpoints, see ci_unconstrained.txt"
}
check_setup -verbose -no_input_delay -no_output_delay -no_clock -loops > $results/ci_setup.txt
if {[llength [findings $results/ci_setup.txt]]} {
    lappend failures "constraint gaps, see ci_setup.txt"
}

# macros inside the core, on the manufacturing grid, apart from each other
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set name [$inst getName]
    if {![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM"} {
        lappend failures "$name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "$name leaves the core"
    }
    if {$grid > 0 && ([$box xMin] % $grid || [$box yMin] % $grid)} {
        lappend failures "$name is off the manufacturing grid"
    }
    foreach other $macros {
        set b [$other getBBox]
        if {[$box xMin] < [$b xMax] && [$b xMin] < [$box xMax] && [$box yMin] < [$b yMax] && [$b yMin] < [$box yMax]} {
            lappend failures "$name overlaps [$other getName]"
        }
    }
    lappend macros $inst
}
if {[llength $macros] != 6} {
    lappend failures "expected 6 memories, found [llength $macros]"
}

# every supply pin on its net, and both nets whole
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        set want [expr {$type eq "POWER" ? "VDD" : "VSS"}]
        if {$net eq "NULL" || [$net getName] ne $want} {
            lappend failures "[$inst getName]/[[$iterm getMTerm] getName] is not on $want"
        }
    }
}
# Cells are not yet on rows after global placement, so the grid is checked without them.
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
        lappend failures "power grid $net: $message"
    }
}

foreach failure [lrange $failures 0 49] {
    puts "ci check: $failure"
}
if {[llength $failures]} {
    error "ci checks: [llength $failures] failures"
}
puts "ci checks: pass"
