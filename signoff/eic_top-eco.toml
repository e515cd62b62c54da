include = ["signoff/eic_top.limits.toml", "signoff/eic_top.setup.toml"]
design = "designs/eic_top-eco.json"

[files]
synth = "build/eic_top/1_synth.v"
def = "build/eco/eic_top/6_eco.def"
gds = "build/eco/eic_top/6_eco.gds"

[frozen]
start = "build/eic_top/6_final.def"
keep = ["netlist", "placement", "pins", "outline"]
reason = "the top's RTL is that of release 1.0, so its layout stays and only the partition's views change"

[[macro]]
name = "eic_pipe"
lef = "build/eco/eic_pipe/views/eic_pipe.lef"
gds = "build/eco/eic_pipe/6_eco.gds"
lib = { slow = "build/eco/eic_pipe/views/eic_pipe_slow.lib", fast = "build/eco/eic_pipe/views/eic_pipe_fast.lib", typical = "build/eco/eic_pipe/views/eic_pipe_typical.lib" }
report = "build/signoff/eic_pipe-eco/report.json"

# the top's layout is release 1.0's
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 0
