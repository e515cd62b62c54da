source [file join [file dirname [info script]] setup.tcl]
load_stage 3_3_spares

estimate_parasitics -placement
buffer_ports -buffer_cell BUFx2_ASAP7_75t_R

# An output buffer behind a register's inverter spends power for nothing: the inverter drives the pin and
# the top's port buffer within the output budget. The scan outputs keep theirs, since the chains are
# stitched again after the tree and their last register then drives the buffer.
set unneeded {}
foreach port [all_outputs] {
    if {[string match scan_out* [get_name $port]]} {
        continue
    }
    set driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port] -filter "direction == output"]
    if {[llength $driver] != 1 || ![string match output* [get_name [get_cells -of_objects $driver]]]} {
        continue
    }
    set buffer [get_cells -of_objects $driver]
    set source [get_pins -quiet -of_objects [get_nets -quiet -of_objects [get_pins [get_name $buffer]/A]] -filter "direction == output"]
    if {[llength $source] == 1 && [string match INV* [get_property [get_cells -of_objects $source] ref_name]]} {
        lappend unneeded [get_name $buffer]
    }
}
puts "output buffers behind an inverter, removed: [llength $unneeded]"
if {[llength $unneeded]} {
    remove_buffers {*}$unneeded
}
repair_design

save_stage 3_4_place_resized
