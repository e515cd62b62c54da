# the flow's constraints with 30 ps of hold uncertainty in place of 8, more than the repaired partition holds
source constraints/eic_pipe.sdc
set_clock_uncertainty -hold 30 [get_clocks clk_core]
