source [file join [file dirname [info script]] top_setup.tcl]
load_top_stage 3_3_spares

# Each gate that holds a request, a completion or a memory's write data at 0 stands beside the register
# that feeds it, since a descriptor toggles that register in every cycle and the wires beyond the gate
# reach across the spine. Placed anywhere else, the gate leaves those wires toggling.
set block [ord::get_db_block]
set moved 0
foreach inst [$block getInsts] {
    if {![string match *_hold.g_bit* [$inst getName]]} {
        continue
    }
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    while {$driver ne "NULL" && [regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]} {
        set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
    }
    if {$driver eq "NULL" || ![[[$driver getInst] getMaster] isSequential]} {
        error "hold gates: [$inst getName] is not fed by a register"
    }
    lassign [[$driver getInst] getLocation] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr moved
}
puts "hold gates: $moved beside the registers that feed them"
detailed_placement

# In the derivative the gates keep their cells and places from here on, and the buffers that stood
# between a register and its gate before the move go, since they would leave the wire toggling across
# the spine. On release 2.2's layout repair later resized, moved and rebuilt gates up to 23.6 um away.
if {$env(PRODUCT) eq "wide"} {
    set gates {}
    set stranded {}
    foreach inst [$block getInsts] {
        if {![string match *_hold.g_bit* [$inst getName]]} {
            continue
        }
        lappend gates $inst
        set driver [[[$inst findITerm A] getNet] getFirstOutput]
        while {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
            lappend stranded [[$driver getInst] getName]
            set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
        }
    }
    set stranded [lsort -unique $stranded]
    # remove_buffers strips every buffer of the design when a name matches nothing, hence the count
    proc buffer_count {} {
        set count 0
        foreach inst [[ord::get_db_block] getInsts] {
            if {[string match BUF* [[$inst getMaster] getName]]} {
                incr count
            }
        }
        return $count
    }
    if {[llength $stranded]} {
        set before [buffer_count]
        remove_buffers {*}$stranded
        if {$before - [buffer_count] != [llength $stranded]} {
            error "hold gates: removing [llength $stranded] buffers took [expr {$before - [buffer_count]}]"
        }
    }
    foreach inst $gates {
        $inst setDoNotTouch 1
    }
    puts "hold gates: [llength $gates] kept as placed, [llength $stranded] buffers before them removed"
    detailed_placement

    # Repair moves cells that are dont_touch, and moved gates up to 24 um in the tree's stage, so the gates
    # are FIRM from here on as the memories are.
    foreach inst $gates {
        $inst setPlacementStatus FIRM
    }
}

estimate_parasitics -placement
buffer_ports -buffer_cell BUFx2_ASAP7_75t_R
repair_design

save_stage 3_4_place_resized
