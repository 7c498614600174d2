{
  "top": "aspp_head",
  "files": [
    "rtl/aspp_pkg.sv",
    "rtl/aspp_clock_gate.sv",
    "rtl/aspp_sync.sv",
    "rtl/aspp_reset_sync.sv",
    "rtl/aspp_sram_256x128.sv",
    "rtl/aspp_sram_256x256.sv",
    "rtl/aspp_sram_64x256.sv",
    "rtl/aspp_axis_in.sv",
    "rtl/aspp_line_writer.sv",
    "rtl/aspp_line_buffer.sv",
    "rtl/aspp_tap_fetcher.sv",
    "rtl/aspp_depthwise.sv",
    "rtl/aspp_sequencer.sv",
    "rtl/aspp_weight_mem.sv",
    "rtl/aspp_column.sv",
    "rtl/aspp_dot_array.sv",
    "rtl/aspp_requant.sv",
    "rtl/aspp_branch_buffer.sv",
    "rtl/aspp_pool.sv",
    "rtl/aspp_row_store.sv",
    "rtl/aspp_upsampler.sv",
    "rtl/aspp_axis_out.sv",
    "rtl/aspp_apb_bridge.sv",
    "rtl/aspp_regs.sv",
    "rtl/aspp_head.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.709,
      "target_ns": 0.709
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "aspp_head_tb",
    "files": [
      "tb/models/fakeram_256x128.v",
      "tb/models/fakeram7_256x256.v",
      "tb/models/fakeram7_64x256.v",
      "tb/aspp_reference.sv",
      "tb/aspp_head_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=full_frame",
      "+test=sizes",
      "+test=malformed",
      "+test=frame_starts",
      "+test=backpressure",
      "+test=apb",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=reset_sweep",
      "+test=pooling",
      "+test=model_case +case=two_cameras"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/aspp_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x256",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/aspp_head.sdc"
    ]
  },
  "goal": {
    "figure": "pixel_cycles",
    "claimed": 384
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}