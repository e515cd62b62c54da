source [file join [file dirname [info script]] top_setup.tcl]

read_verilog $env(SYNTH_NETLIST)
link_design $env(DESIGN)
read_sdc $env(SDC_FILE)

set block [ord::get_db_block]
set pipes [instances_of eic_pipe]
if {[llength $pipes] != 4} {
    error "floorplan: expected 4 partitions, found [llength $pipes]"
}
set pipe_master [[lindex $pipes 0] getMaster]
set pipe_width [microns [$pipe_master getWidth]]
set pipe_height [microns [$pipe_master getHeight]]

# Partition origins sit on a grid of 0.576 um, which every track pitch of M1 to M7 divides.
set origin_grid 0.576
proc on_grid {value} {
    expr {round($value / $::origin_grid) * $::origin_grid}
}

# spine: four attribute copies side by side, each with its pin channel
set attribute_master [[ord::get_db] findMaster fakeram7_2048x39]
set attribute_width [microns [$attribute_master getWidth]]
set spine_width [expr {4 * ($attribute_width + $env(ATTRIBUTE_PIN_CHANNEL))}]

set channel $env(TOP_CHANNEL)
set row_height 0.27
if {$env(TOP_DIE) ne ""} {
    # The derivative's die and partition origins are set for its slot, and the copy row's halves stand a
    # channel from the partitions, with the spine's extra width between the inner copies.
    lassign $env(TOP_DIE) die_width die_height
    lassign $env(TOP_PIPE_ORIGINS) west_x east_x south_y north_y
    lassign $env(TOP_SLOT) slot_width slot_height slot_area
    if {$die_width > $slot_width || $die_height > $slot_height || $die_width * $die_height > $slot_area} {
        error "floorplan: die $die_width x $die_height um is outside the slot of $slot_width x $slot_height um and $slot_area um2"
    }
    set spine_left [expr {4 * $env(SITE_WIDTH) * round(($west_x + $pipe_width + $channel) / (4 * $env(SITE_WIDTH)))}]
    set row_width $spine_width
    set spine_width [expr {4 * $env(SITE_WIDTH) * round(($east_x - $channel) / (4 * $env(SITE_WIDTH))) - $spine_left}]
    if {$spine_width < $row_width} {
        error "floorplan: a spine of $spine_width um does not hold the copy row's $row_width um"
    }
} else {
    # across: channel, two partitions and the spine, each with a channel beside it
    set west_x [on_grid $channel]
    set east_x [on_grid [expr {$west_x + $pipe_width + 2 * $channel + $spine_width}]]
    set spine_left [expr {($west_x + $pipe_width + $east_x - $spine_width) / 2}]
    set die_width [expr {4 * $env(SITE_WIDTH) * ceil(($east_x + $pipe_width + $channel) / (4 * $env(SITE_WIDTH)) - 1e-9)}]

    # down: two partitions and three channels, the die a whole number of rows high
    set south_y [on_grid $channel]
    set north_y [on_grid [expr {$south_y + $pipe_height + $channel}]]
    set die_height [expr {$row_height * ceil(($north_y + $pipe_height + $channel) / $row_height - 1e-9)}]
}

lassign $env(TOP_CORE_MARGIN) margin_x margin_y
initialize_floorplan -site $env(PLACE_SITE) \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]
source $platform/openRoad/make_tracks.tcl
apply_layout_settings
apply_top_settings

# pipes 0 and 1 west, 2 and 3 east, mirrored so that every header edge faces the die edge
set quadrants {
    u_pipe0 west north R0
    u_pipe1 west south R0
    u_pipe2 east north MY
    u_pipe3 east south MY
}
foreach {name side level orientation} $quadrants {
    set x [expr {$side eq "west" ? $west_x : $east_x}]
    set y [expr {$level eq "north" ? $north_y : $south_y}]
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    [$block findInst $name] setPlacementStatus FIRM
}

# every partition corner on the grid, and every channel within the limit
foreach {name side level orientation} $quadrants {
    set box [[$block findInst $name] getBBox]
    foreach corner [list [$box xMin] [$box yMin]] {
        set steps [expr {[microns $corner] / $origin_grid}]
        if {abs($steps - round($steps)) > 1e-6} {
            error "floorplan: $name has its corner [microns $corner] um off the track grid"
        }
    }
}
set channels [dict create \
    west $west_x \
    west_spine [expr {$spine_left - $west_x - $pipe_width}] \
    spine_east [expr {$east_x - $spine_left - $spine_width}] \
    east [expr {$die_width - $east_x - $pipe_width}] \
    south $south_y \
    middle [expr {$north_y - $south_y - $pipe_height}] \
    north [expr {$die_height - $north_y - $pipe_height}]]
dict for {name width} $channels {
    puts [format "floorplan: channel %s %.3f um" $name $width]
    if {$width > $env(TOP_CHANNEL_LIMIT) || $width < 0} {
        error "floorplan: channel $name of $width um is outside 0 to $env(TOP_CHANNEL_LIMIT) um"
    }
}
puts [format "floorplan: die %.3f x %.3f um, partitions %.3f x %.3f um at x %.3f and %.3f, y %.3f and %.3f, spine %.3f um from x %.3f" \
    $die_width $die_height $pipe_width $pipe_height $west_x $east_x $south_y $north_y $spine_width $spine_left]

# scan flops in place of the top's plain ones; chains are stitched after global placement
source [file join [file dirname [info script]] top_scan_swap.tcl]

save_stage 2_1_floorplan
