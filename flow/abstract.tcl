set_thread_count $env(THREADS)
read_lef $env(TECH_LEF)
foreach file $env(CELL_LEFS) {
    read_lef $file
}
read_db $env(VIEW_DB)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Every layer that the partition uses is closed over the whole die.
set closed $env(VIEW_DIR)/eic_pipe_closed.lef
write_abstract_lef -bloat_occupied_layers $closed

# The reserved M6 tracks stay open for the chip's buses: the M6 obstruction becomes strips between
# them, each kept a wire and a spacing (0.048 um) from the reserved track's centre.
set m6_offset 0.016
set reserved_pitch 0.256
set clearance 0.048
set strips {}
set bottom 0.0
set height [expr {[$die dy] / double($dbu)}]
set width [expr {[$die dx] / double($dbu)}]
for {set y $m6_offset} {$y - $clearance < $height} {set y [expr {$y + $reserved_pitch}]} {
    if {$y - $clearance > $bottom} {
        lappend strips [format "     RECT  0 %.3f %.3f %.3f ;" $bottom $width [expr {$y - $clearance}]]
    }
    set bottom [expr {$y + $clearance}]
}
if {$bottom < $height} {
    lappend strips [format "     RECT  0 %.3f %.3f %.3f ;" $bottom $width $height]
}

set input [open $closed]
set lines [split [read $input] "\n"]
close $input
set output [open $env(VIEW_DIR)/eic_pipe.lef w]
set in_obstruction 0
set layer ""
set replaced 0
foreach line $lines {
    if {[regexp {^\s+OBS\s*$} $line]} {
        set in_obstruction 1
    } elseif {$in_obstruction && [regexp {^\s+END\s*$} $line]} {
        set in_obstruction 0
    } elseif {$in_obstruction && [regexp {^\s+LAYER (\S+) ;} $line -> layer]} {
        puts $output $line
        if {$layer eq "M6"} {
            puts $output [join $strips "\n"]
            incr replaced
        }
        continue
    } elseif {$in_obstruction && $layer eq "M6" && [regexp {^\s+RECT } $line]} {
        continue
    }
    puts $output $line
}
close $output
file delete $closed
if {$replaced != 1} {
    error "abstract: expected one M6 obstruction, found $replaced"
}
puts "abstract: M6 obstruction in [llength $strips] strips, reserved tracks open"

# no M6 obstruction may reach into a reserved track's clearance
set input [open $env(VIEW_DIR)/eic_pipe.lef]
set text [read $input]
close $input
set obstruction [string range $text [string first "\n  OBS" $text] end]
set layer ""
foreach line [split $obstruction "\n"] {
    regexp {^\s+LAYER (\S+) ;} $line -> layer
    if {$layer ne "M6" || ![regexp {^\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> x1 y1 x2 y2]} {
        continue
    }
    for {set y $m6_offset} {$y < $height} {set y [expr {$y + $reserved_pitch}]} {
        if {$y1 < $y + $clearance - 0.0005 && $y2 > $y - $clearance + 0.0005} {
            error "abstract: M6 obstruction $y1 to $y2 um covers the reserved track at $y um"
        }
    }
}
