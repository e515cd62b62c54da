# every free spare of the case dont_touch but the one named, as a bad final database
read_db $env(CASE_DB)
set block [ord::get_db_block]
source [file join [file dirname [info script]] .. .. flow spare_use.tcl]
set unused [dict get [spare_census $block] unused]
if {![dict exists $unused $env(CASE_CLEARED)]} {
    puts "spares dont_touch case: $env(CASE_CLEARED) is no free spare"
    exit 1
}
dict for {name inst} $unused {
    $inst setDoNotTouch [expr {$name ne $env(CASE_CLEARED)}]
}
write_db $env(CASE_OUT)
