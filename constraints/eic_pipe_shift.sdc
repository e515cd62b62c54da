set clk_core_period 10000.0
set test_state 1
source [file join [file dirname [info script]] eic_pipe.sdc]

# scan ports in shift
# The tester's 470 ps at the block's pins reaches the partition through the top's scan route, budgeted
# 1000 ps each way, and the 25 ps offset between the levels.
set_input_delay {*}$outside -max 1495 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 1495 [get_ports {scan_out[*]}]
