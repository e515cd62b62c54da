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

# the bench runs the whole block, so the top's memories need their models too
[[macro]]
name = "fakeram7_2048x39"
model = ["models/fakeram7_2048x39.sv"]
lib = { slow = "build/sram_views/fakeram7_2048x39.lib", typical = "build/sram_views/fakeram7_2048x39.lib", fast = "build/sram_views/fakeram7_2048x39.lib" }

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]
lib = { slow = "build/sram_views/fakeregfile_64x64.lib", typical = "build/sram_views/fakeregfile_64x64.lib", fast = "build/sram_views/fakeregfile_64x64.lib" }

# Power and IR drop are taken over the workload's full-load window, where every pipe takes a header
# each cycle, and not averaged over the whole run with its reset sweep and idle window.
[power]
from_ns = "load_start_ns"
to_ns = "load_end_ns"

[[mode]]
name = "func"
sdc = ["constraints/eic_pipe_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/eic_pipe_shift.sdc"]

# partition budgets, from the block's port budgets less the top's share, kept in shift as at the block
[[timing.port]]
name = ["hdr_in*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.461]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["hdr_out*"]
modes = ["func", "shift"]
output_ns = [0.0, 0.555]
load_ff = 5

# Scan and test inputs come straight from the block's ports. At the functional clock the top times only
# their hold, so the maximum stays at the boundary buses' figure.
[[timing.port]]
name = ["scan_in*", "scan_en", "test_mode"]
modes = ["func"]
input_ns = [0.0, 0.4554]
driver = "BUFx4_ASAP7_75t_R"

# In shift the tester's 470 ps at the block's pins, plus the top's scan route between those pins and the
# partition (budgeted 1000 ps each way) and the 25 ps offset between the levels
[[timing.port]]
name = ["scan_in*", "scan_en", "test_mode"]
modes = ["shift"]
input_ns = [0.0, 1.495]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 1.495]
load_ff = 5

# boundary buses, control and scan: half of the spine-to-partition cycle each side; the command bus
# and the reset come from the top's registers, which hold them at least 15 ps at FF
[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
input_ns = [0.015, 0.4554]
output_ns = [0.0, 0.4554]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chains stitched after global placement"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition has no test-mode logic; the port keeps one test interface for every partition and the top"
