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

estimate_parasitics -placement
buffer_ports -buffer_cell BUFx2_ASAP7_75t_R
repair_design

save_stage 3_4_place_resized
