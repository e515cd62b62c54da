include = ["signoff/eic_pipe.limits.toml", "signoff/eic_pipe.setup.toml"]
design = "designs/eic_pipe-eco.json"

# Release 1.3 changes release 1.2's routed partition in metal only, on its spare cells. The new wires
# may use M1 to M3 and V1 and V2, as the Design specification fixes it (Release 1.3).
[files]
synth = "build/eco/eic_pipe/1_synth.v"
def = "build/eco/eic_pipe/6_eco.def"
gds = "build/eco/eic_pipe/6_eco.gds"

[frozen]
start = "build/eic_pipe/6_final.def"
keep = ["base_layers", "placement", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9"]
reason = "release 1.3 is a metal-only change of release 1.2's routed partition on its spare cells"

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

# the five nets that the change connects, and release 1.1's 16 neighbours moved aside
[[goal]]
figure = "nets_rerouted"
max = 21

# the bench must see the exemption, both where bit 15 permits it and where it does not
[[fault]]
patch = "tests/cases/eco_exemption_ignored.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/eco_exemption_always.patch"
fails = "bench"
