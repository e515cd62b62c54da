set_thread_count $env(THREADS)
read_lef $env(TECH_LEF)
foreach file $env(CELL_LEFS) {
    read_lef $file
}
read_lef $env(PIPE_LEF)
read_db $env(VIEW_DB)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {[$die dx] / double($dbu)}]
set height [expr {[$die dy] / double($dbu)}]

# Every layer that the top uses is closed over the whole die.
set closed $env(VIEW_FILE).closed
write_abstract_lef -bloat_occupied_layers $closed

# reserved tracks, each kept a wire and a spacing (0.048 um) from its centre
set reserved_offset 0.016
set reserved_pitch 0.256
set clearance 0.048

# M7: one track in four over the whole die
set m7_holes {}
for {set x $reserved_offset} {$x - $clearance < $width} {set x [expr {$x + $reserved_pitch}]} {
    lappend m7_holes [list [expr {max(0.0, $x - $clearance)}] 0.0 [expr {min($width, $x + $clearance)}] $height]
}

# M6: one track in four of each partition's own grid, across the partition's width
set partitions {}
set m6_holes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] ne "eic_pipe"} {
        continue
    }
    if {[$inst getOrient] ni {R0 MY}} {
        error "abstract: [$inst getName] stands [$inst getOrient], and its M6 tracks would not follow its origin"
    }
    set box [$inst getBBox]
    lassign [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}] x1 y1 x2 y2
    lappend partitions [list $x1 $y1 $x2 $y2]
    for {set y [expr {$y1 + $reserved_offset}]} {$y - $clearance < $y2} {set y [expr {$y + $reserved_pitch}]} {
        lappend m6_holes [list $x1 [expr {max($y1, $y - $clearance)}] $x2 [expr {min($y2, $y + $clearance)}]]
    }
}
if {[llength $partitions] != 4} {
    error "abstract: [llength $partitions] partitions in the top, expected 4"
}

# the die less the holes, as rectangles: the die is cut into slabs at the holes' x edges, and each slab
# is closed outside the holes that span it
proc obstruction_rects {holes width height} {
    set edges [list 0.0 $width]
    foreach hole $holes {
        lappend edges [lindex $hole 0] [lindex $hole 2]
    }
    set edges [lsort -real -unique $edges]
    set rects {}
    foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
        set spans {}
        foreach hole $holes {
            lassign $hole x1 y1 x2 y2
            if {$x1 <= $left && $x2 >= $right} {
                lappend spans [list $y1 $y2]
            }
        }
        set bottom 0.0
        foreach span [lsort -real -index 0 $spans] {
            lassign $span y1 y2
            if {$y1 > $bottom} {
                lappend rects [list $left $bottom $right $y1]
            }
            set bottom [expr {max($bottom, $y2)}]
        }
        if {$bottom < $height} {
            lappend rects [list $left $bottom $right $height]
        }
    }
    return $rects
}

proc rect_lines {rects} {
    lmap rect $rects {format "     RECT  %.3f %.3f %.3f %.3f ;" {*}$rect}
}

set replacement [dict create \
    M6 [rect_lines [obstruction_rects $m6_holes $width $height]] \
    M7 [rect_lines [obstruction_rects $m7_holes $width $height]] \
    M8 {} M9 {}]

# M8 straps of each supply, which join its M9 pins
set straps [dict create VDD {} VSS {}]
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M8"} {
                continue
            }
            dict lappend straps $net_name [format "        RECT  %.3f %.3f %.3f %.3f ;" \
                {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}]]
        }
    }
    if {![llength [dict get $straps $net_name]]} {
        error "abstract: no M8 straps on $net_name"
    }
}

# M6 and M7 obstructions rewritten, M8 and M9 left open but for the supply pins
set input [open $closed]
set lines [split [string trimright [read $input] "\n"] "\n"]
close $input
set output [open $env(VIEW_FILE) w]
set pin ""
set in_port 0
set in_obstruction 0
set layer ""
set replaced {}
set supplied {}
foreach line $lines {
    regexp {^  PIN (\S+)} $line -> pin
    if {[dict exists $straps $pin] && $pin ni $supplied && [regexp {^    PORT\s*$} $line]} {
        set in_port 1
    } elseif {$in_port && [regexp {^    END\s*$} $line]} {
        puts $output "      LAYER M8 ;"
        puts $output [join [dict get $straps $pin] "\n"]
        lappend supplied $pin
        set in_port 0
    } elseif {[regexp {^\s+OBS\s*$} $line]} {
        set in_obstruction 1
    } elseif {$in_obstruction && [regexp {^\s+END\s*$} $line]} {
        set in_obstruction 0
    } elseif {$in_obstruction && [regexp {^\s+LAYER (\S+) ;} $line -> layer]} {
        if {[dict exists $replacement $layer]} {
            if {[llength [dict get $replacement $layer]]} {
                puts $output $line
                puts $output [join [dict get $replacement $layer] "\n"]
            }
            lappend replaced $layer
        } else {
            puts $output $line
        }
        continue
    } elseif {$in_obstruction && [dict exists $replacement $layer] && [regexp {^\s+RECT } $line]} {
        continue
    }
    puts $output $line
}
close $output
file delete $closed
if {[lsort $replaced] ne {M6 M7 M8 M9}} {
    error "abstract: obstructions on [lsort $replaced] were rewritten, expected M6 to M9"
}
if {[lsort $supplied] ne {VDD VSS}} {
    error "abstract: M8 straps went into [lsort $supplied], expected VDD and VSS"
}
puts [format "abstract: %d M7 and %d M6 reserved tracks open, %d and %d M8 straps on VDD and VSS" \
    [llength $m7_holes] [llength $m6_holes] [llength [dict get $straps VDD]] [llength [dict get $straps VSS]]]

# no M6 or M7 obstruction may reach into a reserved track's clearance
set input [open $env(VIEW_FILE)]
set text [read $input]
close $input
set obstruction [string range $text [string first "\n  OBS" $text] end]
set layer ""
foreach line [split $obstruction "\n"] {
    regexp {^\s+LAYER (\S+) ;} $line -> layer
    if {$layer ni {M6 M7} || ![regexp {^\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> x1 y1 x2 y2]} {
        continue
    }
    foreach hole [expr {$layer eq "M6" ? $m6_holes : $m7_holes}] {
        lassign $hole h1 v1 h2 v2
        if {$x1 < $h2 - 0.0005 && $x2 > $h1 + 0.0005 && $y1 < $v2 - 0.0005 && $y2 > $v1 + 0.0005} {
            error "abstract: $layer obstruction $x1 $y1 $x2 $y2 covers the reserved track at $hole"
        }
    }
}
