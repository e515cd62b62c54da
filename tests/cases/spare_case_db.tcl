foreach variable {CASE_DEF CASE_DB CASE_SPEF CASE_LIBS CASE_LEFS CASE_RC} {
    if {![info exists env($variable)] || $env($variable) eq ""} {
        puts "spare case: $variable is not set"
        exit 1
    }
}
if {[info exists env(CHECK_THREADS)]} {
    set_thread_count $env(CHECK_THREADS)
}

foreach file $env(CASE_LIBS) {
    read_liberty $file
}
foreach file $env(CASE_LEFS) {
    read_lef $file
}
read_def $env(CASE_DEF)
write_db $env(CASE_DB)

# placement parasitics, for the checks that time the case
source $env(CASE_RC)
estimate_parasitics -placement -spef_file $env(CASE_SPEF)
