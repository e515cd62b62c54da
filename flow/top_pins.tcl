source [file join [file dirname [info script]] top_setup.tcl]
load_top_stage 2_1_floorplan

set block [ord::get_db_block]
set die [$block getDieArea]
set die_left [microns [$die xMin]]
set die_right [microns [$die xMax]]
set die_bottom [microns [$die yMin]]
set die_top [microns [$die yMax]]

# Pin shapes are 0.084 um long and end flush with the die edge.
set pin_length 0.084
set pin_width 0.024
set half_length [expr {$pin_length / 2}]

# M5 tracks run at 0.012 + k * 0.048 from the die's corner
set m5_offset 0.012
set m5_pitch 0.048
proc on_m5_track {x} {
    expr {$::m5_offset + round(($x - $::m5_offset) / $::m5_pitch) * $::m5_pitch}
}

# the top port on the same net as a partition pin, or none
proc port_of {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return ""
    }
    set terms [$net getBTerms]
    if {[llength $terms] != 1} {
        return ""
    }
    return [[lindex $terms 0] getName]
}

set placed {}

# header pins, each level with its partition's pin on the same layer and track
foreach pipe [instances_of eic_pipe] {
    set orientation [$pipe getOrient]
    set box [$pipe getBBox]
    set west [expr {$orientation eq "R0"}]
    set x [expr {$west ? $die_left + $half_length : $die_right - $half_length}]
    foreach iterm [$pipe getITerms] {
        set name [[$iterm getMTerm] getName]
        if {![string match hdr_* $name]} {
            continue
        }
        set port [port_of $iterm]
        if {$port eq ""} {
            error "pins: [$pipe getName]/$name reaches no top port"
        }
        set pin_box [$iterm getBBox]
        set y [microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
        set layer [[[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer] getName]
        if {$layer eq "M4"} {
            place_pin -pin_name $port -layer M4 -location [list $x $y] -pin_size [list $pin_length $pin_width]
        } elseif {$layer eq "M6"} {
            place_pin -pin_name $port -layer M6 -location [list $x $y] -pin_size [list $pin_length 0.032]
        } else {
            error "pins: [$pipe getName]/$name is on $layer, where the top has no header pins"
        }
        lappend placed $port
    }
}

# a row of M5 pins along the south or north edge, centred on x
proc place_row {pins edge centre pitch} {
    set span [expr {([llength $pins] - 1) * $pitch}]
    set x [on_m5_track [expr {$centre - $span / 2}]]
    set y [expr {$edge eq "south" ? $::die_bottom + $::half_length : $::die_top - $::half_length}]
    foreach pin $pins {
        place_pin -pin_name $pin -layer M5 -location [list $x $y] -pin_size [list $::pin_width $::pin_length]
        set x [expr {$x + $pitch}]
    }
    lappend ::placed {*}$pins
}

proc bits {name width} {
    set names {}
    for {set i 0} {$i < $width} {incr i} {
        lappend names "$name\[$i\]"
    }
    return $names
}

set spine_centre [expr {($die_left + $die_right) / 2}]

# south edge: descriptors, in the order of the attribute copies from west to east
set south {}
foreach pipe {0 1 3 2} {
    lappend south desc_out${pipe}_valid {*}[bits desc_out${pipe}_data 135]
}
place_row $south south $spine_centre $env(TOP_SOUTH_PIN_PITCH)

# north edge: the west partitions' chains, clocks, resets and test, the top's chains, the cpu stream, the east partitions' chains
proc chain_pins {first last} {
    set names {}
    for {set chain $first} {$chain <= $last} {incr chain} {
        lappend names "scan_in\[$chain\]" "scan_out\[$chain\]"
    }
    return $names
}
set north [chain_pins 0 15]
lappend north scan_en test_mode rst_core_n clk_core
lappend north {*}[chain_pins 32 35]
lappend north clk_cpu rst_cpu_n cpu_tready cpu_tvalid cpu_tlast {*}[bits cpu_tdata 64]
lappend north {*}[chain_pins 16 31]
place_row $north north $spine_centre $env(TOP_NORTH_PIN_PITCH)

# every port placed exactly once, inside the die
if {[llength $placed] != [llength [lsort -unique $placed]]} {
    error "pins: a port is placed twice"
}
foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} {
        continue
    }
    if {[$term getName] ni $placed} {
        error "pins: port [$term getName] has no place"
    }
    foreach pin [$term getBPins] {
        set box [$pin getBBox]
        if {[$box xMin] < [$die xMin] || [$box xMax] > [$die xMax] || [$box yMin] < [$die yMin] || [$box yMax] > [$die yMax]} {
            error "pins: port [$term getName] lies outside the die"
        }
    }
}
puts "pins: [llength $placed] ports"

save_stage 2_2_pins
