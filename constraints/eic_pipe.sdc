# times in ps, loads in fF
if {![info exists clk_core_period]} {
    set clk_core_period 888.8
}

# clk_core
create_clock -name clk_core -period $clk_core_period [get_ports clk_core]
set_clock_uncertainty -setup 28 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks clk_core]
}

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The memory views are typical only, so their delays carry 10% each way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]

# test mode
if {[info exists test_state]} {
    # Sign-off modes hold the test inputs. The flow leaves them free, so shift paths get hold repair too.
    set_case_analysis $test_state [get_ports {scan_en test_mode}]
}

# port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# port budgets, from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]

# header interface
set header_inputs [get_ports {hdr_in_valid hdr_in_data[*] hdr_in_len[*] hdr_in_port[*]}]
set header_outputs [get_ports {hdr_out_valid hdr_out_data[*]}]
set_input_delay {*}$outside -max 461 $header_inputs
set_input_delay {*}$outside -min 0 $header_inputs
set_output_delay {*}$outside -max 555 $header_outputs
set_output_delay {*}$outside -min 0 $header_outputs

# descriptor and command buses
set boundary_inputs [get_ports {cmd_valid cmd_target[*] cmd_opcode[*] cmd_index[*] cmd_tag[*] cmd_data[*]}]
set boundary_outputs [get_ports {desc_valid desc_kind[*] desc_data[*]}]
set_input_delay {*}$outside -max 455.4 $boundary_inputs
set_output_delay {*}$outside -max 455.4 $boundary_outputs
set_output_delay {*}$outside -min 0 $boundary_outputs

# The command bus and the reset come from the top's registers, which hold them for at least 15 ps
# at FF, so hold on them is repaired here only beyond that. Header and scan inputs come straight
# from the block's ports and are repaired here from 0.
set_input_delay {*}$outside -min 15 $boundary_inputs
set_input_delay {*}$outside -max 455.4 [get_ports rst_core_n]
set_input_delay {*}$outside -min 15 [get_ports rst_core_n]

# test
set test_inputs [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$outside -max 455.4 $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs
set_output_delay {*}$outside -max 455.4 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
