source [file join [file dirname [info script]] top_setup.tcl]
load_top_stage 2_2_pins

set block [ord::get_db_block]
set die [$block getDieArea]
set die_height [microns [$die dy]]

# the spine lies between the west and east partitions
set west_edge 0.0
set east_edge [microns [$die xMax]]
foreach pipe [instances_of eic_pipe] {
    set box [$pipe getBBox]
    if {[$pipe getOrient] eq "R0"} {
        set west_edge [expr {max($west_edge, [microns [$box xMax]])}]
    } else {
        set east_edge [expr {min($east_edge, [microns [$box xMin]])}]
    }
}

set attributes [instances_of fakeram7_2048x39]
if {[llength $attributes] != 4} {
    error "macros: expected 4 attribute copies, found [llength $attributes]"
}
set attribute_master [[lindex $attributes 0] getMaster]
set attribute_width [microns [$attribute_master getWidth]]
set attribute_height [microns [$attribute_master getHeight]]
set pin_channel $env(ATTRIBUTE_PIN_CHANNEL)
set spine_width [expr {4 * ($attribute_width + $pin_channel)}]
set spine_left [expr {($west_edge + $east_edge - $spine_width) / 2}]

# Pins are on the left edge, so the west copies stay R0 and the east ones are mirrored. Each copy
# faces a pin channel on its own partition's side, and the two inner copies stand back to back.
set site $env(SITE_WIDTH)
proc on_site {x} {
    expr {round($x / $::site) * $::site}
}
if {$env(ATTRIBUTE_ROW_Y) ne ""} {
    # The derivative's row is split: each half stands a channel from its partitions, and the spine's
    # extra width lies between the inner copies.
    set row_y $env(ATTRIBUTE_ROW_Y)
    set west_start [on_site [expr {$west_edge + $env(TOP_CHANNEL)}]]
    set east_end [on_site [expr {$east_edge - $env(TOP_CHANNEL)}]]
    set copy_x [dict create \
        0 [on_site [expr {$west_start + $pin_channel}]] \
        1 [on_site [expr {$west_start + 2 * $pin_channel + $attribute_width}]] \
        2 [on_site [expr {$east_end - $pin_channel - $attribute_width}]] \
        3 [on_site [expr {$east_end - 2 * $pin_channel - 2 * $attribute_width}]]]
} else {
    set row_y [expr {round(($die_height - $attribute_height) / 2 / 0.576) * 0.576}]
    set copy_x [dict create]
    set x $spine_left
    foreach {pipe orientation} {0 R0 1 R0 3 MY 2 MY} {
        if {$orientation eq "R0"} {
            set x [on_site [expr {$x + $pin_channel}]]
        }
        dict set copy_x $pipe $x
        set x [expr {$x + $attribute_width}]
        if {$orientation eq "MY"} {
            set x [on_site [expr {$x + $pin_channel}]]
        }
    }
}
foreach {pipe orientation} {0 R0 1 R0 3 MY 2 MY} {
    set inst [$block findInst u_attr$pipe.u_ram.u_macro]
    if {$inst eq "NULL"} {
        error "macros: no attribute copy for pipe $pipe"
    }
    place_macro -macro_name [$inst getName] -location [list [dict get $copy_x $pipe] $row_y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
}

# response fifo memory at the north end of the spine, pins facing the spine's centre line
set fifo [lindex [instances_of fakeregfile_64x64] 0]
set fifo_master [$fifo getMaster]
if {$env(ATTRIBUTE_ROW_Y) ne ""} {
    set fifo_x [on_site [expr {[dict get $copy_x 3] + $pin_channel / 2}]]
} else {
    set fifo_x [on_site [expr {$spine_left + $spine_width / 2 + $pin_channel / 2}]]
}
set fifo_y [expr {round(($die_height - $env(FIFO_NORTH_GAP) - [microns [$fifo_master getHeight]]) / 0.576) * 0.576}]
place_macro -macro_name [$fifo getName] -location [list $fifo_x $fifo_y] -orientation R0 -exact
$fifo setPlacementStatus FIRM

# Soft blockages in front of every memory's pin edge keep the placer off the room that the hold buffers will need.
foreach inst [concat $attributes [list $fifo]] {
    set box [$inst getBBox]
    if {[$inst getOrient] eq "MY"} {
        set x1 [microns [$box xMax]]
        set x2 [expr {$x1 + $env(HOLD_ROOM)}]
    } else {
        set x2 [microns [$box xMin]]
        set x1 [expr {$x2 - $env(HOLD_ROOM)}]
    }
    create_blockage -region [list $x1 [microns [$box yMin]] $x2 [microns [$box yMax]]] -soft
    puts [format "macros: %s %s at %.3f %.3f" [$inst getName] [$inst getOrient] [microns [$box xMin]] [microns [$box yMin]]]
}

save_stage 2_3_macros
