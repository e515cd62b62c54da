set clk_core_period 888.8
set clk_cpu_period 4000.0
set test_state 0
source [file join [file dirname [info script]] eic_top.sdc]
