# Header pins on two layers for the derivative's shorter partition. Each input bit is on M4 with an
# empty track either side, and each output bit just below its input on an M6 track that is neither
# reserved (n = 4k) nor under a supply strap. Pins on neighbouring M4 tracks would break the kit's M4
# end-of-line rule at the die edge.

set m6_offset 0.016
set m6_pitch 0.064
set m6_pin_width 0.032

# the supply straps' M6 tracks, as flow/pdn.tcl draws them
set core_bottom [expr {[[$block getCoreArea] yMin] / double([$block getDbUnitsPerMicron])}]
set strap_base [expr {int(ceil(($core_bottom - $m6_offset) / (4 * $m6_pitch))) * 4}]
set strap_period [expr {4 * $env(M6_STRAP_PERIOD)}]

proc m4_y {k} {
    expr {$::track_offset + $k * $::track_pitch}
}

proc m6_y {n} {
    expr {$::m6_offset + $n * $::m6_pitch}
}

proc m6_free {n} {
    set strap [expr {($n - $::strap_base) % $::strap_period}]
    expr {$n % 4 != 0 && $n % 2 == 1 && $strap != 1 && $strap != 2}
}

# tracks from the top of the band down, as {name layer track} for every pin: an input alone takes the
# next free M4 track, an input and its output the next free M6 track and the M4 track just above it
proc header_tracks {names top_y} {
    set k [expr {int(floor(($top_y - $::track_offset) / $::track_pitch)) + 2}]
    set last_y [expr {$top_y + 1.0}]
    set placed {}
    for {set i 0} {$i < [llength $names]} {incr i} {
        set name [lindex $names $i]
        set limit [expr {$k - 2}]
        while {[m4_y $limit] >= $last_y} {
            incr limit -1
        }
        set output [lindex $names [expr {$i + 1}]]
        if {![string match hdr_out* $output]} {
            set k $limit
            set last_y [m4_y $k]
            lappend placed [list $name M4 $k]
            continue
        }
        set n [expr {int(floor(($last_y - $::m6_offset) / $::m6_pitch))}]
        while {[m6_y $n] >= [m4_y $limit] || ![m6_free $n]} {
            incr n -1
        }
        set k $limit
        while {[m4_y [expr {$k - 1}]] > [m6_y $n]} {
            incr k -1
        }
        lappend placed [list $name M4 $k] [list $output M6 $n]
        set last_y [m6_y $n]
        incr i
    }
    return $placed
}

# the pins, centred on y at the edge x
proc place_header {names x centre} {
    set first [header_tracks $names $centre]
    set span [expr {$centre - [m6_y [lindex $first end 2]]}]
    set tracks [header_tracks $names [expr {$centre + $span / 2}]]
    foreach entry $tracks {
        lassign $entry name layer track
        if {$layer eq "M4"} {
            place_pin -pin_name $name -layer M4 -location [list $x [m4_y $track]] -pin_size [list $::pin_length 0.024]
        } else {
            place_pin -pin_name $name -layer M6 -location [list $x [m6_y $track]] -pin_size [list $::pin_length $::m6_pin_width]
        }
    }
    set bottom [lindex $tracks end]
    puts [format "pins: header from %.3f to %.3f um" [m4_y [lindex $tracks 0 2]] [m6_y [lindex $bottom 2]]]
}
