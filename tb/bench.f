models/fakeram7_2048x39.sv
models/fakeram_256x64.sv
models/fakeregfile_128x64.sv
models/fakeregfile_64x64.sv
rtl/common/attr_ram.sv
rtl/common/clock_gate.sv
rtl/common/hold_low.sv
rtl/common/cnt_ram.sv
rtl/common/ctx_ram.sv
rtl/common/resp_fifo_ram.sv
rtl/common/sync_cell.sv
rtl/pipe/command_slot.sv
rtl/pipe/context_lookup.sv
rtl/pipe/counter_update.sv
rtl/pipe/descriptor_build.sv
rtl/pipe/drop_counters.sv
rtl/pipe/eic_pipe.sv
rtl/pipe/header_realign.sv
rtl/pipe/ingress_check.sv
rtl/pipe/pipe_input.sv
rtl/pipe/pipe_output.sv
rtl/pipe/tag_parser.sv
rtl/top/attr_stage.sv
rtl/top/axis_out.sv
rtl/top/cfg_collect.sv
rtl/top/cfg_engine.sv
rtl/top/cmd_broadcast.sv
rtl/top/eic_top.sv
rtl/top/reset_sync.sv
rtl/top/resp_builder.sv
rtl/top/resp_fifo.sv
model/eic_model.sv
tb/eic_tb_pkg.sv
tb/eic_tb.sv
