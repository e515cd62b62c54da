set name check_spares_dont_touch

proc finish {verdict} {
    puts $verdict
    exit [expr {[string match PASS* $verdict] ? 0 : 1}]
}

if {![info exists env(CHECK_DB)] || ![file readable $env(CHECK_DB)]} {
    finish "FAIL $name: cannot read the layout (CHECK_DB)"
}
if {[catch {read_db $env(CHECK_DB)} message]} {
    finish "FAIL $name: $message"
}
set block [ord::get_db_block]
set design [$block getName]

# free spares by their connections, sorted by kind
source [file join [file dirname [info script]] .. flow spare_use.tcl]
set census [spare_census $block]
set unused [dict get $census unused]
set kinds [dict create gate 0 tie 0 flop 0]
set bare {}
foreach spare [lsort [dict keys $unused]] {
    set inst [dict get $unused $spare]
    set master [[$inst getMaster] getName]
    if {[string match TIE* $master]} {
        set kind tie
    } elseif {[spare_is_flop $inst]} {
        set kind flop
    } else {
        set kind gate
    }
    dict incr kinds $kind
    if {![$inst isDoNotTouch]} {
        lappend bare "$spare ($master)"
    }
}
set free [dict size $unused]
set used [dict size [dict get $census used]]
puts [format "%s: %s from %s, %d free spares (gates %d, tie cells %d, flops %d) and %d used" $name $design \
    $env(CHECK_DB) $free [dict get $kinds gate] [dict get $kinds tie] [dict get $kinds flop] $used]

if {$free + $used == 0} {
    finish "FAIL $name: $design has no spare cells"
}
foreach spare $bare {
    puts "$name: free spare $spare has no dont_touch"
}
if {[llength $bare]} {
    finish "FAIL $name: [llength $bare] of $free free spares of $design without dont_touch, the first [lindex $bare 0]"
}
finish "PASS $name: all $free free spares of $design are dont_touch"
