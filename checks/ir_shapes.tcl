foreach variable {SHAPES_DB SHAPES_NET SHAPES_FILE} {
    if {![info exists env($variable)] || $env($variable) eq ""} {
        puts "ir_shapes: $variable is not set"
        exit 1
    }
}
read_db $env(SHAPES_DB)
set block [ord::get_db_block]
set net [$block findNet $env(SHAPES_NET)]
if {$net eq "NULL"} {
    puts "ir_shapes: no net $env(SHAPES_NET)"
    exit 1
}
set out [open $env(SHAPES_FILE) w]
puts $out "DBU [$block getDefUnits]"

# wires and vias of the grid
foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
        if {[$box isVia]} {
            set via [$box getBlockVia]
            if {$via eq "NULL"} {
                set via [$box getTechVia]
            }
            set cuts 0
            foreach shape [$via getBoxes] {
                if {[[$shape getTechLayer] getType] eq "CUT"} {
                    incr cuts
                }
            }
            puts $out "V [[$via getBottomLayer] getName] [[$via getTopLayer] getName] $cuts [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
        } else {
            puts $out "W [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
        }
    }
}

# supply pins of memories and partitions, placed
foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set transform [$inst getTransform]
    lassign [$transform getOffset] dx dy
    set orient [$transform getOrient]
    foreach pin [[$iterm getMTerm] getMPins] {
        foreach box [$pin getGeometry] {
            set layer [$box getTechLayer]
            if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
                continue
            }
            set corners {}
            foreach {x y} [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
                switch $orient {
                    R0 { lappend corners $x $y }
                    R90 { lappend corners [expr {-$y}] $x }
                    R180 { lappend corners [expr {-$x}] [expr {-$y}] }
                    R270 { lappend corners $y [expr {-$x}] }
                    MY { lappend corners [expr {-$x}] $y }
                    MX { lappend corners $x [expr {-$y}] }
                    MXR90 { lappend corners $y $x }
                    MYR90 { lappend corners [expr {-$y}] [expr {-$x}] }
                }
            }
            lassign $corners x0 y0 x1 y1
            puts $out [format "P %s %d %d %d %d %s" [$layer getName] [expr {min($x0, $x1) + $dx}] [expr {min($y0, $y1) + $dy}] \
                [expr {max($x0, $x1) + $dx}] [expr {max($y0, $y1) + $dy}] [$inst getName]]
        }
    }
}
close $out
puts "ir_shapes: done"
