include = "signoff/eic_top.limits.toml"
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

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_2048x39"
model = ["models/fakeram7_2048x39.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/eic_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/eic_top_shift.sdc"]

# clocks
[[timing.port]]
name = ["clk_core", "clk_cpu"]
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_R"

# resets are asynchronous in functional operation and bounded by the synchronizers
[[timing.port]]
name = ["rst_*"]
modes = ["func"]
input_ns = [0.0, 0.0]
driver = "BUFx4_ASAP7_75t_R"

# resets and test inputs
[[timing.port]]
name = ["rst_*", "scan_en", "test_mode", "scan_in*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.47]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["scan_out*"]
modes = ["func", "shift"]
output_ns = [0.0, 0.47]
load_ff = 5

# shift mode keeps the functional budgets
[[timing.port]]
name = ["hdr_in*"]
modes = ["shift"]
input_ns = [0.0, 0.376]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["hdr_out*", "desc_out*"]
modes = ["shift"]
output_ns = [0.0, 0.470]
load_ff = 5

[[timing.port]]
name = ["cpu_t*"]
modes = ["shift"]
input_ns = [0.0, 1.8]
output_ns = [0.0, 1.8]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# crossings
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_cpu_n"]
modes = ["func"]
reason = "both resets are sampled by two-flop synchronizers in each clock domain"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_cpu_n"]
modes = ["shift"]
reason = "test mode bypasses the reset synchronizers so that the tester drives reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.write_gray", "u_fifo.read_gray"]
reason = "Gray-coded response FIFO pointers, one bit changing per response"

# The partitions' scan inputs come straight from the top's pins and are read only by scan flops in
# test mode, so in functional operation they are constant.
[[crossing]]
scheme = "static"
from = ["scan_in"]
modes = ["func"]
reason = "scan inputs are held in functional operation and shift only in test mode"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chains stitched after global placement"
