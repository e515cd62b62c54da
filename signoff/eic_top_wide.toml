include = ["signoff/eic_top_wide.limits.toml", "signoff/eic_top.setup.toml", "signoff/eic_top_wide.sources.toml"]
design = "designs/eic_top.json"

[files]
synth = "build/eic_top_wide/1_synth.v"
def = "build/eic_top_wide/6_final.def"
gds = "build/eic_top_wide/6_final.gds"

[[macro]]
name = "eic_pipe"
lef = "build/eic_pipe_wide/views/eic_pipe.lef"
gds = "build/eic_pipe_wide/6_final.gds"
lib = { slow = "build/eic_pipe_wide/views/eic_pipe_slow.lib", fast = "build/eic_pipe_wide/views/eic_pipe_fast.lib", typical = "build/eic_pipe_wide/views/eic_pipe_typical.lib" }
report = "build/signoff/eic_pipe_wide/report.json"

# the derivative's outline, 292.896 x 216.000 um
[[goal]]
figure = "die_area_um2"
max = 63265.54

# Only wires and trees change against release 2.2, so its 93.96 mW at full load may grow by 2%.
[[goal]]
figure = "power_mw"
max = 95.8

# the bench must see the lost-request flag set, kept and cleared as the Interface specification gives it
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
