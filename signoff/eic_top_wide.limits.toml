# eic_top_wide: the derivative of the block for a slot of 300 x 216 um, with four eic_pipe_wide
# partitions around a spine of top logic and SRAMs
kind = "block"
kit = "asap7"
cells = 28000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"

[[timing.clock]]
# release 2.0 speed grade: 1.125 GHz at SS (releases 1.0 to 1.3: 0.9411 ns)
name = "clk_core"
modes = ["func"]
period_ns = 0.8888
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "clk_cpu"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["clk_core", "clk_cpu"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.port]]
name = ["hdr_in*"]
modes = ["func"]
input_ns = [0.0, 0.376]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["hdr_out*", "desc_out*"]
modes = ["func"]
output_ns = [0.0, 0.470]
load_ff = 5

[[timing.port]]
name = ["cpu_t*"]
modes = ["func"]
input_ns = [0.0, 1.8]
output_ns = [0.0, 1.8]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[power.macro_mw]
fakeram7_2048x39 = 2.5
fakeregfile_64x64 = 0.5

[[goal]]
figure = "bench_headers_per_kcycle"
min = 1000

[[goal]]
figure = "bench_hdr_latency_cycles"
max = 8

[[goal]]
figure = "bench_desc_latency_cycles"
max = 13

# at most the area of eic_top; the outline is fixed at the derivative's floorplan freeze
[[goal]]
figure = "die_area_um2"
max = 63305
