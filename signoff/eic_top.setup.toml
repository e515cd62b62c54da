# The memories' Liberty is the kit's with its power left out (flow/sram_views.py), so each memory counts
# at its [power.macro_mw] figure alone.
[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]
lib = { slow = "build/sram_views/fakeram_256x64.lib", typical = "build/sram_views/fakeram_256x64.lib", fast = "build/sram_views/fakeram_256x64.lib" }

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]
lib = { slow = "build/sram_views/fakeregfile_128x64.lib", typical = "build/sram_views/fakeregfile_128x64.lib", fast = "build/sram_views/fakeregfile_128x64.lib" }

[[macro]]
name = "fakeram7_2048x39"
model = ["models/fakeram7_2048x39.sv"]
lib = { slow = "build/sram_views/fakeram7_2048x39.lib", typical = "build/sram_views/fakeram7_2048x39.lib", fast = "build/sram_views/fakeram7_2048x39.lib" }

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]
lib = { slow = "build/sram_views/fakeregfile_64x64.lib", typical = "build/sram_views/fakeregfile_64x64.lib", fast = "build/sram_views/fakeregfile_64x64.lib" }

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

# Power and IR drop are taken over the workload's full-load window, where every pipe takes a header
# each cycle, and not averaged over the whole run with its reset sweep and idle window.
#
# The top's drop is fed at the bumps that the specification assumes (Power grid and IR drop). Each
# product's points are a file of its own, generated from its own final DEF.
[power]
from_ns = "load_start_ns"
to_ns = "load_end_ns"
