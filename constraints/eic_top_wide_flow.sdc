# the derivative's layout flow: the block's constraints, with the descriptor outputs held 45 ps tighter
source [file join [file dirname [info script]] eic_top.sdc]

# The derivative's partitions lead the spine by about 20 ps at SS, and flat timing takes the port
# budgets against the register nearest the mean arrival of all the block's registers at both corners,
# a partition register about 50 ps before the spine's mean at SS. Flat timing missed the descriptor
# outputs by 13.4 ps where the top's own timing met them, and by 4.4 ps with the flow's budget 20 ps
# tighter, so the flow repairs them against a budget 45 ps tighter. The sign-off and the views keep
# 470 ps.
set_output_delay {*}$core_outside -max 515 $descriptor_outputs
