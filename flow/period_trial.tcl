# Times a placed stage of either level at the period of its constraints, without repair, so that a
# released placement can be read at a new clock. TRIAL_STAGE names the stage, TRIAL_LEVEL pipe or top.
if {$env(TRIAL_LEVEL) eq "top"} {
    source [file join [file dirname [info script]] top_setup.tcl]
    load_top_stage $env(TRIAL_STAGE)
} else {
    source [file join [file dirname [info script]] setup.tcl]
    load_stage $env(TRIAL_STAGE)
}

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay max -group_path_count 1 -format full_clock_expanded
