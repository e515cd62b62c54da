# The change's paths that the edits named, timed on the changed top with the sign-off's own extraction
# (SIGNOFF_PARASITICS holds its SS and FF files), for the run record beside the flow's own reports.
source [file join [file dirname [info script]] top_setup.tcl]
set ::clock_tree_built 1
read_db $env(ECO_DB)
read_modes
foreach {scene corner} {slow SS fast FF shift_slow SS shift_fast FF} {
    read_spef -corner $scene $env(SIGNOFF_PARASITICS)/$corner.spef
}
source $env(ECO_REPORTS)
file delete $env(ECO_PATHS)
foreach arguments $::trial_reports {
    set options {}
    foreach {option value} $arguments {
        if {$option in {-from -through -to}} {
            set value [get_pins $value]
        }
        lappend options $option $value
    }
    report_checks {*}$options -format full_clock_expanded -fields {slew capacitance} -digits 1 >> $env(ECO_PATHS)
}
report_mode_slack
