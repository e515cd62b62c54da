set clk_core_period 10000.0
set clk_cpu_period 10000.0
set test_state 1
source [file join [file dirname [info script]] eic_top.sdc]
