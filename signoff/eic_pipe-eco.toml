include = ["signoff/eic_pipe.limits.toml", "signoff/eic_pipe.setup.toml"]
design = "designs/eic_pipe-eco.json"

[files]
synth = "build/eco/eic_pipe/1_synth.v"
def = "build/eco/eic_pipe/6_eco.def"
gds = "build/eco/eic_pipe/6_eco.gds"

[frozen]
start = "build/eic_pipe/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "release 1.1 changes release 1.0's routed partition by ECO"

# the ECO's size, derived in its run record from the synthesized change
[[goal]]
figure = "cells_added"
max = 54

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
max = 180

# the bench must catch the ingress check without the new condition
[[fault]]
patch = "tests/cases/eco_ingress_check_removed.patch"
fails = "bench"
