include = ["signoff/eic_top.limits.toml", "signoff/eic_top.setup.toml"]
design = "designs/eic_top-eco.json"

# Release 2.1 changes release 2.0's routed top in metal only, on its spare cells, and takes release
# 2.0's partition as it is. The new wires may use M1 to M3 and V1 and V2, as the Design specification
# fixes it (Release 2.1).
[files]
synth = "build/eco/eic_top/1_synth.v"
def = "build/eco/eic_top/6_eco.def"
gds = "build/eco/eic_top/6_eco.gds"

[[macro]]
name = "eic_pipe"
lef = "build/eic_pipe/views/eic_pipe.lef"
gds = "build/eic_pipe/6_final.gds"
lib = { slow = "build/eic_pipe/views/eic_pipe_slow.lib", fast = "build/eic_pipe/views/eic_pipe_fast.lib", typical = "build/eic_pipe/views/eic_pipe_typical.lib" }
report = "build/signoff/eic_pipe/report.json"

[frozen]
start = "build/eic_top/6_final.def"
keep = ["base_layers", "placement", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9"]
except = ["spare_c12_flop"]
reason = "release 2.1 is a metal-only change of release 2.0's routed top on its spare cells; the used spare flop spare_c12_flop is the clock tree's one new sink, on the existing leaf clknet_leaf_21_clk_core of the drop count's branch"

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

# the 18 nets that the change connects, and two for neighbours moved aside
[[goal]]
figure = "nets_rerouted"
max = 20

# the bench must see the flag set, kept and cleared as the specification gives it
[[fault]]
patch = "tests/cases/lost_flag_never_set.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/lost_flag_never_cleared.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/lost_flag_clear_drop_lost.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/lost_flag_cpu_reset.patch"
fails = "bench"
