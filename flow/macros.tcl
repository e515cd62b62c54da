source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] plan.tcl]
load_stage 2_2_pins

lassign [memory_plan] plan gap
foreach {inst x y orientation} $plan {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
}

# Soft blockages in front of every pin edge keep the placer off the room that the hold buffers will need.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach {inst x y orientation} $plan {
    set box [$inst getBBox]
    if {$orientation eq "MY"} {
        set x1 [expr {[$box xMax] / double($dbu)}]
        set x2 [expr {$x1 + $env(HOLD_ROOM)}]
    } else {
        set x2 [expr {[$box xMin] / double($dbu)}]
        set x1 [expr {$x2 - $env(HOLD_ROOM)}]
    }
    create_blockage -region [list $x1 [expr {[$box yMin] / double($dbu)}] $x2 [expr {[$box yMax] / double($dbu)}]] -soft
}

puts [format "macros: pin gap from %.3f to %.3f um" {*}$gap]
save_stage 2_3_macros
