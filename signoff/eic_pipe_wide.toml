include = ["signoff/eic_pipe_wide.limits.toml", "signoff/eic_pipe.setup.toml"]
design = "designs/eic_pipe.json"

[files]
synth = "build/eic_pipe_wide/1_synth.v"
def = "build/eic_pipe_wide/6_final.def"
gds = "build/eic_pipe_wide/6_final.gds"

# the derivative's outline, 66.204 x 99.36 um
[[goal]]
figure = "die_area_um2"
max = 6578.03

# the bench must see the Ingress_E-CID rule, on which no mutant of the draw falls
[[fault]]
patch = "tests/cases/ingress_ecid_ignored.patch"
fails = "bench"

# and bit 15's exemption, both where the bit permits a nonzero Ingress_E-CID and where it does not
[[fault]]
patch = "tests/cases/ecid_exemption_ignored.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/ecid_exemption_always.patch"
fails = "bench"
