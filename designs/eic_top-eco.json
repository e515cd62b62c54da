{
  "top": "eic_top",
  "files": [
    "build/eco/source/tree/rtl/common/attr_ram.sv",
    "build/eco/source/tree/rtl/common/clock_gate.sv",
    "build/eco/source/tree/rtl/common/cnt_ram.sv",
    "build/eco/source/tree/rtl/common/ctx_ram.sv",
    "build/eco/source/tree/rtl/common/resp_fifo_ram.sv",
    "build/eco/source/tree/rtl/common/sync_cell.sv",
    "build/eco/source/tree/rtl/pipe/tag_parser.sv",
    "build/eco/source/tree/rtl/pipe/header_realign.sv",
    "build/eco/source/tree/rtl/pipe/pipe_input.sv",
    "build/eco/source/tree/rtl/pipe/context_lookup.sv",
    "build/eco/source/tree/rtl/pipe/ingress_check.sv",
    "build/eco/source/tree/rtl/pipe/counter_update.sv",
    "build/eco/source/tree/rtl/pipe/descriptor_build.sv",
    "build/eco/source/tree/rtl/pipe/command_slot.sv",
    "build/eco/source/tree/rtl/pipe/drop_counters.sv",
    "build/eco/source/tree/rtl/pipe/pipe_output.sv",
    "build/eco/source/tree/rtl/pipe/eic_pipe.sv",
    "build/eco/source/tree/rtl/top/reset_sync.sv",
    "build/eco/source/tree/rtl/top/cfg_collect.sv",
    "build/eco/source/tree/rtl/top/cfg_engine.sv",
    "build/eco/source/tree/rtl/top/cmd_broadcast.sv",
    "build/eco/source/tree/rtl/top/attr_stage.sv",
    "build/eco/source/tree/rtl/top/resp_builder.sv",
    "build/eco/source/tree/rtl/top/resp_fifo.sv",
    "build/eco/source/tree/rtl/top/axis_out.sv",
    "build/eco/source/tree/rtl/top/eic_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.8888,
      "target_ns": 0.8888
    },
    {
      "port": "clk_cpu",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_cpu_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "eic_tb",
    "files": [
      "build/eco/source/tree/model/eic_model.sv",
      "build/eco/source/tree/tb/eic_tb_pkg.sv",
      "build/eco/source/tree/tb/eic_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/source/tree/tests/cases/tag_sequences.hex"
    ],
    "seconds": 40,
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
  "model": "build/eco/source/tree/model/eic_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64",
    "fakeram7_2048x39",
    "fakeregfile_64x64",
    "eic_pipe"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/eic_top_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
