foreach variable {CHECK_DB CHECK_LIBS CHECK_RC CHECK_NETLIST CHECK_SPEF} {
    if {![info exists env($variable)] || $env($variable) eq ""} {
        puts "level parasitics: $variable is not set"
        exit 1
    }
}
foreach file [concat $env(CHECK_DB) $env(CHECK_RC) $env(CHECK_LIBS)] {
    if {![file readable $file]} {
        puts "level parasitics: cannot read $file"
        exit 1
    }
}

if {[info exists env(CHECK_THREADS)]} {
    set_thread_count $env(CHECK_THREADS)
}
foreach file $env(CHECK_LIBS) {
    read_liberty $file
}
read_db $env(CHECK_DB)
source $env(CHECK_RC)

estimate_parasitics -placement -spef_file $env(CHECK_SPEF)
write_verilog $env(CHECK_NETLIST)
