# times in ps, loads in fF
if {![info exists clk_core_period]} {
    set clk_core_period 888.8
}
if {![info exists clk_cpu_period]} {
    set clk_cpu_period 4000.0
}

# clk_core
create_clock -name clk_core -period $clk_core_period [get_ports clk_core]
set_clock_uncertainty -setup 28 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# clk_cpu
create_clock -name clk_cpu -period $clk_cpu_period [get_ports clk_cpu]
set_clock_uncertainty -setup 28 [get_clocks clk_cpu]
set_clock_uncertainty -hold 8 [get_clocks clk_cpu]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks {clk_core clk_cpu}]
}

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The memory views are typical only, so their delays carry 10% each way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_2048x39 */fakeregfile_64x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram7_2048x39 */fakeregfile_64x64}]

# test mode
if {[info exists test_state]} {
    # Sign-off modes hold the test inputs.
    set_case_analysis $test_state [get_ports {scan_en test_mode}]
} else {
    # The flow leaves scan_en free, so shift paths get hold repair too. It holds test_mode at 0,
    # because the reset bypass that test_mode selects is timed in the shift mode alone.
    set_case_analysis 0 [get_ports test_mode]
}

# port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# port budgets, from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set cpu_outside [at_mean_arrival clk_cpu]

# header interface
set header_inputs [get_ports {hdr_in*_valid hdr_in*_data[*] hdr_in*_len[*] hdr_in*_port[*]}]
set header_outputs [get_ports {hdr_out*_valid hdr_out*_data[*]}]
set_input_delay {*}$core_outside -max 376 $header_inputs
set_input_delay {*}$core_outside -min 0 $header_inputs
set_output_delay {*}$core_outside -max 470 $header_outputs
set_output_delay {*}$core_outside -min 0 $header_outputs

# descriptor outputs
set descriptor_outputs [get_ports {desc_out*_valid desc_out*_data[*]}]
set_output_delay {*}$core_outside -max 470 $descriptor_outputs
set_output_delay {*}$core_outside -min 0 $descriptor_outputs

# cpu response stream
set_input_delay {*}$cpu_outside -max 1800 [get_ports cpu_tready]
set_input_delay {*}$cpu_outside -min 0 [get_ports cpu_tready]
set cpu_outputs [get_ports {cpu_tvalid cpu_tdata[*] cpu_tlast}]
set_output_delay {*}$cpu_outside -max 1800 $cpu_outputs
set_output_delay {*}$cpu_outside -min 0 $cpu_outputs

# scan and test
# Chain 35 holds the clk_cpu flops, so its ends are timed against clk_cpu.
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < 35} {incr chain} {
    lappend core_scan_inputs "scan_in\[$chain\]"
    lappend core_scan_outputs "scan_out\[$chain\]"
}
set core_scan_inputs [get_ports [concat scan_en test_mode $core_scan_inputs]]
set core_scan_outputs [get_ports $core_scan_outputs]
set_input_delay {*}$core_outside -max 470 $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max 470 $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$cpu_outside -max 470 [get_ports {scan_in[35]}]
set_input_delay {*}$cpu_outside -min 0 [get_ports {scan_in[35]}]
set_output_delay {*}$cpu_outside -max 470 [get_ports {scan_out[35]}]
set_output_delay {*}$cpu_outside -min 0 [get_ports {scan_out[35]}]

if {![info exists test_state] || !$test_state} {
    # The chains carry data only while they shift, which the shift mode times at 100 MHz. At
    # the core clock their pins cross the block from the north edge, so only hold is kept.
    set_false_path -setup -from [get_ports {scan_in[*]}]
    set_false_path -setup -to [get_ports {scan_out[*]}]
}
if {![info exists test_state]} {
    # Sign-off holds scan_en constant in every mode, so the flow times only its hold, and
    # against clk_core alone.
    set_false_path -setup -from [get_ports scan_en]
    set_false_path -from [get_ports scan_en] -to [get_clocks clk_cpu]
}

# resets
set reset_inputs [get_ports {rst_core_n rst_cpu_n}]
set first_stages [get_pins -hierarchical {u_core_reset_sync.u_*_sync.first_stage*/D u_cpu_reset_sync.u_*_sync.first_stage*/D}]
if {[info exists test_state] && $test_state} {
    # The tester drives both resets past the synchronizers, into registers of both clocks.
    set_input_delay {*}$core_outside -max 470 $reset_inputs
    set_input_delay {*}$core_outside -min 0 $reset_inputs
    set_input_delay {*}$cpu_outside -max 470 -add_delay $reset_inputs
    set_input_delay {*}$cpu_outside -min 0 -add_delay $reset_inputs
} else {
    set_input_delay {*}$core_outside 0 [get_ports rst_core_n]
    set_input_delay {*}$cpu_outside 0 [get_ports rst_cpu_n]
    # Both resets are asynchronous and enter only the two-flop synchronizers of each domain.
    # One core period bounds the wire to the first stages, and the second stage takes any metastability.
    set_max_delay -ignore_clock_latency 888.8 -from $reset_inputs -to $first_stages
    set_false_path -hold -from $reset_inputs -to $first_stages
}

# response fifo pointers
set write_pointer [get_pins -hierarchical {u_fifo.write_gray*/CLK}]
set write_first_stages [get_pins -hierarchical {u_fifo.g_write_sync*first_stage*/D}]
set read_pointer [get_pins -hierarchical {u_fifo.read_gray*/CLK}]
set read_first_stages [get_pins -hierarchical {u_fifo.g_read_sync*first_stage*/D}]

# The write pointer is Gray coded and moves at most once in two core cycles. One core period
# bounds the skew between its bits at the clk_cpu synchronizers, so they see one step at a time.
set_max_delay -ignore_clock_latency 888.8 -from $write_pointer -to $write_first_stages
set_false_path -hold -from $write_pointer -to $write_first_stages

# The read pointer is Gray coded and moves at most once in two cpu cycles. One core period
# bounds the skew between its bits at the clk_core synchronizers, so they see one step at a time.
set_max_delay -ignore_clock_latency 888.8 -from $read_pointer -to $read_first_stages
set_false_path -hold -from $read_pointer -to $read_first_stages

# The fifo memory is written on clk_core and read on clk_cpu. Its view times each port against its
# own clock, so no path crosses inside it, and a read follows the synchronized write pointer.
