set clk_core_period 888.8
set test_state 0
source [file join [file dirname [info script]] eic_pipe.sdc]
