include = ["signoff/eic_top.limits.toml", "signoff/eic_top.setup.toml"]
design = "designs/eic_top-eco.json"

# Release 1.3 changes the partition only. The top's netlist and layout are release 1.2's, so this level
# has no frozen table and no goals on cells or nets changed. It is signed off with the changed
# partition's LEF, GDS and views, and make check_eco_top_unchanged shows its layout equal to release 1.2's.
[files]
synth = "build/eic_top/1_synth.v"
def = "build/eco/eic_top/6_eco.def"
gds = "build/eco/eic_top/6_eco.gds"

[[macro]]
name = "eic_pipe"
lef = "build/eco/eic_pipe/views/eic_pipe.lef"
gds = "build/eco/eic_pipe/6_eco.gds"
lib = { slow = "build/eco/eic_pipe/views/eic_pipe_slow.lib", fast = "build/eco/eic_pipe/views/eic_pipe_fast.lib", typical = "build/eco/eic_pipe/views/eic_pipe_typical.lib" }
report = "build/signoff/eic_pipe-eco/report.json"
