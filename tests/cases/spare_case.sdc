create_clock -name clk_core -period 888.8 [get_ports clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks clk_core]
}
set_input_delay -clock clk_core 0 [get_ports {scan_en scan_in[*]}]
set_output_delay -clock clk_core 0 [get_ports {scan_out[*]}]
