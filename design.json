{
  "top": "rundu_vst",
  "files": [
    "rtl/rvst_skid_buffer.sv",
    "rtl/rvst_output_register.sv",
    "rtl/rvst_fifo.sv",
    "rtl/rvst_lowest_set.sv",
    "rtl/rvst_rmw_queue.sv",
    "rtl/rvst_sram_256x128.sv",
    "rtl/rvst_sram_256x64.sv",
    "rtl/rvst_sram_64x256.sv",
    "rtl/rvst_clock_gate.sv",
    "rtl/rvst_sync.sv",
    "rtl/rvst_reset_sync.sv",
    "rtl/rvst_regs.sv",
    "rtl/rvst_req_decoder.sv",
    "rtl/rvst_tag_alloc.sv",
    "rtl/rvst_ctx_store.sv",
    "rtl/rvst_frame_builder.sv",
    "rtl/rvst_cpl_matcher.sv",
    "rtl/rundu_vst.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "reg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "rundu_vst_tb",
    "files": [
      "tb/rvst_model.sv",
      "tb/rvst_stream_checker.sv",
      "tb/rvst_virtqueue.sv",
      "tb/rvst_port_layer.sv",
      "tb/rvst_register_master.sv",
      "tb/rundu_vst_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=sdb",
      "+test=sense",
      "+test=errors",
      "+test=backpressure",
      "+test=core_reset",
      "+test=reg_reset",
      "+test=registers",
      "+test=apply",
      "+test=backpressure +input_delay",
      "+test=errors +input_delay"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/rvst_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_command_interval_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Low Power DFT by Scan Chain Reordering"
    ]
  }
}
