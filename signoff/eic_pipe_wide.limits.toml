# eic_pipe_wide: the partition of the derivative for a slot of 300 x 216 um, hardened once and placed
# four times in eic_top_wide
kind = "block"
kit = "asap7"
cells = 48000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"

[[timing.clock]]
# release 2.0 speed grade: 1.125 GHz at SS (releases 1.0 to 1.3: 0.9411 ns)
name = "clk_core"
modes = ["func"]
period_ns = 0.8888
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[power.macro_mw]
fakeram_256x64 = 1.5
fakeregfile_128x64 = 1.2

# at most the area of the partition of eic_top; the outline is fixed at the derivative's floorplan freeze
[[goal]]
figure = "die_area_um2"
max = 6607
