# New branches of a metal-only change, routed in a scratch session on the pruned DEF. Every released wire
# is held as a special wire of its own net, which the router neither moves nor reroutes, and only the new
# branches of the touched nets are routed, on the layers that the change may use.
set_thread_count $env(THREADS)
read_lef $env(TECH_LEF)
foreach file $env(CELL_LEFS) {
    read_lef $file
}
read_def $env(ECO_PRUNED_DEF)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# touched nets, each with its pins as the change left them
set touched [dict create]
set handle [open $env(ECO_TOUCHED)]
foreach line [split [read $handle] "\n"] {
    if {$line eq ""} {
        continue
    }
    lassign $line net state pin
    dict lappend touched $net [list $state $pin]
}
close $handle

# every wire held
proc hold_wire {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return 0
    }
    set swire [odb::dbSWire_create $net ROUTED]
    set shapes [odb::new_dbWireShapeItr]
    set shape [odb::new_dbShape]
    odb::dbWireShapeItr_begin $shapes $wire
    set count 0
    while {[odb::dbWireShapeItr_next $shapes $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            lassign [$shape getViaXY] x y
            odb::dbSBox_create $swire $via $x $y NONE
        } else {
            odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
        incr count
    }
    odb::dbWire_destroy $wire
    return $count
}
set held 0
set shapes 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    incr shapes [hold_wire $net]
    if {![dict exists $touched [$net getName]]} {
        $net setSpecial
        incr held
    }
}
puts "eco route: $held nets and $shapes shapes held"

# Each touched net keeps only its new pins and the point where the new branch joins the held wire: an
# open end left by the pruning, as a pin of its own, or the kept pin nearest to the new pins.
set handle [open $env(ECO_ATTACH)]
set attach [dict create]
foreach line [split [read $handle] "\n"] {
    if {$line ne ""} {
        dict lappend attach [lindex $line 0] [lrange $line 1 end]
    }
}
close $handle

# A net with many kept pins (a clock leaf, a scan enable) is routed in a pass of its own after the
# others, which are then held as well: the scratch session cannot connect its kept pins to its held
# wire, and the router's repair of those pins would otherwise spread over the other new branches.
set wide_limit 8
set first_pass {}
set later_passes {}
dict for {name pins} $touched {
    set kept 0
    foreach entry $pins {
        incr kept [expr {[lindex $entry 0] eq "kept"}]
    }
    if {$kept > $wide_limit} {
        lappend later_passes $name
    } else {
        lappend first_pass $name
    }
}

# a touched net keeps only its new pins and its joins, as pins of its own
proc open_net {name} {
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    set net [$block findNet $name]
    set joins [expr {[dict exists $::attach $name] ? [dict get $::attach $name] : {}}]
    set added 0
    foreach entry [dict get $::touched $name] {
        lassign $entry state pin
        if {$state eq "added"} {
            incr added
            continue
        }
        if {$state ne "kept"} {
            continue
        }
        set keep 0
        foreach join $joins {
            if {[lindex $join 0] eq "pin" && [lindex $join 1] eq $pin} {
                set keep 1
            }
        }
        if {!$keep} {
            lassign [split $pin /] inst_name term
            set iterm [[$block findInst $inst_name] findITerm $term]
            $iterm disconnect
            dict lappend ::opened $name $iterm
        }
    }
    if {$added == 0} {
        return 0
    }
    set index 0
    foreach join $joins {
        lassign $join kind layer_name x y
        if {$kind ne "end"} {
            continue
        }
        set layer [$tech findLayer $layer_name]
        set half [expr {[$layer getWidth] / 2}]
        set box [list [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]]
        set term [odb::dbBTerm_create $net "${name}_join[incr index]"]
        $term setIoType INOUT
        set pin [odb::dbBPin_create $term]
        odb::dbBox_create $pin $layer {*}$box
        $pin setPlacementStatus FIRM
    }
    return 1
}

source $env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $env(ECO_LAYERS)
lassign [split $env(ECO_LAYERS) -] bottom top
set opened [dict create]
set passes [list $first_pass {*}[lmap name $later_passes {list $name}]]
set pass 0
set outputs {}
foreach nets $passes {
    set routed 0
    foreach name $nets {
        incr routed [open_net $name]
    }
    foreach name [dict keys $touched] {
        set net [$block findNet $name]
        if {$name in $nets} {
            $net clearSpecial
        } else {
            $net setSpecial
        }
    }
    puts "eco route: pass $pass, $routed nets to route: [join $nets {, }]"
    if {$routed > 0} {
        global_route -verbose
        detailed_route -output_drc [file rootname $env(ECO_ROUTE_DRC)]_$pass.rpt -verbose 1 \
            -bottom_routing_layer $bottom -top_routing_layer $top
    }
    set output [file rootname $env(ECO_ROUTED_DEF)]_$pass.def
    write_def $output
    lappend outputs $output

    # this pass's branches are held from here on, as the released wires are, with their kept pins back
    foreach name $nets {
        set net [$block findNet $name]
        hold_wire $net
        if {[dict exists $opened $name]} {
            foreach iterm [dict get $opened $name] {
                $iterm connect $net
            }
        }
    }
    incr pass
}
set handle [open $env(ECO_ROUTED_DEF) w]
puts $handle [join $outputs "\n"]
close $handle
