source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] plan.tcl]
load_stage 2_1_floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_left [expr {[$die xMin] / double($dbu)}]
set die_right [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]

# M4 tracks run at 0.012 + k * 0.048 from the die's corner
set track_offset 0.012
set track_pitch 0.048

proc on_track {y} {
    set k [expr {round(($y - $::track_offset) / $::track_pitch)}]
    expr {$::track_offset + $k * $::track_pitch}
}

proc bits {name width} {
    set names {}
    for {set i 0} {$i < $width} {incr i} {
        lappend names "$name\[$i\]"
    }
    return $names
}

# pins of 0.192 x 0.024 um, inside the die and touching its edge
set pin_length 0.192

proc place_column {pins x top pitch} {
    set y $top
    foreach pin $pins {
        place_pin -pin_name $pin -layer M4 -location [list $x [on_track $y]] -pin_size [list $::pin_length 0.024]
        set y [expr {$y - $pitch}]
    }
}

# outer edge: the header, byte 0 at the top, each input bit beside its output bit
set outer {hdr_in_valid hdr_out_valid}
set outer [concat $outer [bits hdr_in_len 16] [bits hdr_in_port 16]]
for {set byte 0} {$byte < 64} {incr byte} {
    for {set bit [expr {8 * $byte}]} {$bit < 8 * $byte + 8} {incr bit} {
        lappend outer "hdr_in_data\[$bit\]" "hdr_out_data\[$bit\]"
    }
}
if {$env(PRODUCT) eq "wide"} {
    source [file join [file dirname [info script]] header_pins.tcl]
    place_header $outer [expr {$die_left + $pin_length / 2}] [expr {$die_height / 2}]
} else {
    set outer_pitch [expr {$track_pitch * max(2, int(($die_height - 2 * [lindex $env(CORE_MARGIN) 1]) / [llength $outer] / $track_pitch))}]
    set outer_span [expr {([llength $outer] - 1) * $outer_pitch}]
    place_column $outer [expr {$die_left + $pin_length / 2}] [expr {$die_height / 2 + $outer_span / 2}] $outer_pitch
}

# inner edge: descriptor above clock, reset and test, commands below
set inner [concat [bits scan_out 8] [lreverse [bits desc_data 96]] [bits desc_kind 2] desc_valid]
set inner [concat $inner scan_en test_mode clk_core rst_core_n]
set inner [concat $inner cmd_valid [bits cmd_target 2] [bits cmd_opcode 2] [bits cmd_index 11] [bits cmd_tag 8] [bits cmd_data 64] [bits scan_in 8]]

# every port is placed exactly once
set listed [concat $outer $inner]
if {[llength $listed] != [llength [lsort -unique $listed]]} {
    error "pins: a port is listed twice"
}
foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} {
        continue
    }
    if {[$term getName] ni $listed} {
        error "pins: port [$term getName] has no place"
    }
}

set inner_pitch $env(INNER_PIN_PITCH)
set inner_span [expr {([llength $inner] - 1) * $inner_pitch}]
lassign [lindex [memory_plan] 1] gap_bottom gap_top
if {$inner_span > $gap_top - $gap_bottom} {
    error "pins: $inner_span um of inner pins do not fit the $gap_bottom to $gap_top um gap"
}
set inner_centre [expr {($gap_bottom + $gap_top) / 2}]
place_column $inner [expr {$die_right - $pin_length / 2}] [expr {$inner_centre + $inner_span / 2}] $inner_pitch

save_stage 2_2_pins
