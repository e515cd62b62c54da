{
  "top": "eic_pipe",
  "files": [
    "rtl/common/clock_gate.sv",
    "rtl/common/ctx_ram.sv",
    "rtl/common/cnt_ram.sv",
    "rtl/pipe/tag_parser.sv",
    "rtl/pipe/header_realign.sv",
    "rtl/pipe/pipe_input.sv",
    "rtl/pipe/context_lookup.sv",
    "rtl/pipe/ingress_check.sv",
    "rtl/pipe/counter_update.sv",
    "rtl/pipe/descriptor_build.sv",
    "rtl/pipe/command_slot.sv",
    "rtl/pipe/drop_counters.sv",
    "rtl/pipe/pipe_output.sv",
    "rtl/pipe/eic_pipe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.8888,
      "target_ns": 0.8888
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "eic_tb",
    "files": [
      "models/AND2x2_ASAP7_75t_R.sv",
      "rtl/common/hold_low.sv",
      "rtl/common/sync_cell.sv",
      "rtl/common/attr_ram.sv",
      "rtl/common/resp_fifo_ram.sv",
      "rtl/top/reset_sync.sv",
      "rtl/top/cfg_collect.sv",
      "rtl/top/cfg_engine.sv",
      "rtl/top/cmd_broadcast.sv",
      "rtl/top/attr_stage.sv",
      "rtl/top/resp_builder.sv",
      "rtl/top/resp_fifo.sv",
      "rtl/top/axis_out.sv",
      "rtl/top/eic_top.sv",
      "model/eic_model.sv",
      "tb/eic_tb_pkg.sv",
      "tb/eic_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/tag_sequences.hex"
    ],
    "seconds": 40,
    "instance": "dut.u_pipe0",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=counters +seed=2",
      "+test=parser +seed=3",
      "+test=config +seed=4",
      "+test=fifo +seed=5",
      "+test=reset_traffic +seed=6",
      "+test=reset_min +seed=7",
      "+test=reset_cdc +seed=8",
      "+test=reset_cdc +seed=11",
      "+test=random +seed=9",
      "+test=ingress_ecid +seed=14",
      "+test=ecid_exempt +seed=15"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/eic_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/eic_pipe_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
