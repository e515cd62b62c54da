# deliberate test bug: the edits move a placed cell by one site and add a buffer, which the metal-only
# stage must refuse
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![[$inst getMaster] isBlock]} {
        lassign [$inst getLocation] x y
        $inst setLocation [expr {$x + 54}] $y
        break
    }
}
odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] eco_added_buffer
