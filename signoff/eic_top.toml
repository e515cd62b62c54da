include = ["signoff/eic_top.limits.toml", "signoff/eic_top.setup.toml", "signoff/eic_top.sources.toml"]
design = "designs/eic_top.json"

[files]
synth = "build/eic_top/1_synth.v"
def = "build/eic_top/6_final.def"
gds = "build/eic_top/6_final.gds"

[[macro]]
name = "eic_pipe"
lef = "build/eic_pipe/views/eic_pipe.lef"
gds = "build/eic_pipe/6_final.gds"
lib = { slow = "build/eic_pipe/views/eic_pipe_slow.lib", fast = "build/eic_pipe/views/eic_pipe_fast.lib", typical = "build/eic_pipe/views/eic_pipe_typical.lib" }
report = "build/signoff/eic_pipe/report.json"

# release 2.2 takes a tenth of release 2.0's 56.5 mW of standard cells back: 50.8 mW, with the SRAMs at
# their assumed 42.0 mW
[[goal]]
figure = "power_mw"
max = 92.8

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
