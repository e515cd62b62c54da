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
set routed 0
dict for {name pins} $touched {
    set net [$block findNet $name]
    set joins [expr {[dict exists $attach $name] ? [dict get $attach $name] : {}}]
    set added 0
    foreach entry $pins {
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
            [[$block findInst $inst_name] findITerm $term] disconnect
        }
    }
    if {$added == 0} {
        continue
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
    incr routed
}
puts "eco route: $routed nets to route"

# the new branches, on the change's layers alone
source $env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $env(ECO_LAYERS)
global_route -verbose
detailed_route -output_drc $env(ECO_ROUTE_DRC) -verbose 1 -bottom_routing_layer [lindex [split $env(ECO_LAYERS) -] 0] \
    -top_routing_layer [lindex [split $env(ECO_LAYERS) -] 1]
write_def $env(ECO_ROUTED_DEF)
