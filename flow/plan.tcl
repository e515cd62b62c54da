# memory placement plan, shared by the floorplan, pin, macro and check steps
#
# Release 2.2's block: the column beside the logic holds both context banks at the top, where the
# tag bytes enter, and counter bank 0 at the bottom. The inner column, flush with the inner edge,
# holds counter bank 3 at the bottom and banks 1 and 2 at the top, with the inner pins in the gap
# between. Every memory is R0, so all pin edges face west.
#
# The derivative's shorter partition: three columns. Both context banks stand at the top of the
# column beside the logic, facing it. Counter banks 0 and 1 stand back to back with them, mirrored,
# and face banks 2 and 3 across the counter channel. Banks 2 and 3 stand at the top and bottom of the
# inner edge, with the inner pins in the gap between.

proc memories {master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend found $inst
        }
    }
    lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found
}

proc microns {value} {
    expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

# the inner pins and the gap that they need, in microns
proc inner_pin_gap {pin_count} {
    expr {$pin_count * $::env(INNER_PIN_PITCH) + 2 * $::env(PIN_GAP_MARGIN)}
}

# {instance x y orientation} for every memory, and the span of the pin gap, in microns
proc memory_plan {} {
    set contexts [memories fakeram_256x64]
    set counters [memories fakeregfile_128x64]
    if {[llength $contexts] != 2 || [llength $counters] != 4} {
        error "memory plan: expected 2 context and 4 counter banks, found [llength $contexts] and [llength $counters]"
    }
    set core [[ord::get_db_block] getCoreArea]
    set left [microns [$core xMin]]
    set bottom [microns [$core yMin]]
    set right [microns [$core xMax]]
    set top [microns [$core yMax]]
    set context_master [[lindex $contexts 0] getMaster]
    set counter_master [[lindex $counters 0] getMaster]
    set context_width [microns [$context_master getWidth]]
    set context_height [microns [$context_master getHeight]]
    set counter_width [microns [$counter_master getWidth]]
    set counter_height [microns [$counter_master getHeight]]

    if {$::env(PRODUCT) eq "wide"} {
        return [three_column_plan $contexts $counters $left $bottom $right $top $context_width $context_height \
            $counter_width $counter_height]
    }

    set inner_x [expr {$right - $counter_width}]
    set outer_x [expr {$inner_x - $::env(MACRO_CHANNEL) - $context_width}]
    set outer_x [expr {$left + floor(($outer_x - $left) / $::env(SITE_WIDTH)) * $::env(SITE_WIDTH)}]

    # The context banks stand two M4 pitches apart. Flush, the upper bank's lowest pin lies 0.048 um
    # from the lower bank's M4 obstruction, where wide metal needs 0.072 um.
    set context_gap 0.096

    set plan {}
    lappend plan [lindex $contexts 0] $outer_x [expr {$top - $context_height}] R0
    lappend plan [lindex $contexts 1] $outer_x [expr {$top - 2 * $context_height - $context_gap}] R0
    lappend plan [lindex $counters 0] $outer_x $bottom R0
    lappend plan [lindex $counters 1] $inner_x [expr {$top - $counter_height}] R0
    lappend plan [lindex $counters 2] $inner_x [expr {$top - 2 * $counter_height}] R0
    lappend plan [lindex $counters 3] $inner_x $bottom R0

    if {$bottom + $counter_height > $top - 2 * $context_height - $context_gap} {
        error "memory plan: the outer column does not fit the core height"
    }
    if {$outer_x - $left < $::env(MACRO_CHANNEL)} {
        error "memory plan: no room for logic west of the memories"
    }
    set gap [list [expr {$bottom + $counter_height}] [expr {$top - 2 * $counter_height}]]
    return [list $plan $gap]
}

proc on_site {x left} {
    expr {$left + floor(($x - $left) / $::env(SITE_WIDTH) + 1e-9) * $::env(SITE_WIDTH)}
}

proc three_column_plan {contexts counters left bottom right top context_width context_height counter_width counter_height} {
    set context_gap 0.096
    set inner_x [on_site [expr {$right - $counter_width}] $left]
    set middle_x [on_site [expr {$inner_x - $::env(MACRO_CHANNEL) - $counter_width}] $left]
    set outer_x [on_site [expr {$middle_x - $::env(COLUMN_GAP) - $context_width}] $left]

    set plan {}
    lappend plan [lindex $contexts 0] $outer_x [expr {$top - $context_height}] R0
    lappend plan [lindex $contexts 1] $outer_x [expr {$top - 2 * $context_height - $context_gap}] R0
    lappend plan [lindex $counters 0] $middle_x [expr {$top - $counter_height}] MY
    lappend plan [lindex $counters 1] $middle_x [expr {$top - 2 * $counter_height}] MY
    lappend plan [lindex $counters 2] $inner_x [expr {$top - $counter_height}] R0
    lappend plan [lindex $counters 3] $inner_x $bottom R0

    if {$bottom + $counter_height > $top - $counter_height} {
        error "memory plan: the inner column does not fit the core height"
    }
    if {$outer_x - $left < $::env(MACRO_CHANNEL)} {
        error "memory plan: no room for logic west of the memories"
    }
    set gap [list [expr {$bottom + $counter_height}] [expr {$top - $counter_height}]]
    return [list $plan $gap]
}
