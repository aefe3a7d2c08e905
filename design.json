{
  "top": "frame_builder",
  "files": [
    "rtl/frame_builder_pkg.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/synchronizer.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_256x256.sv",
    "rtl/crc32_64.sv",
    "rtl/segment_stager.sv",
    "rtl/capacity_table.sv",
    "rtl/capacity_unit.sv",
    "rtl/turbo_encoder.sv",
    "rtl/channel_interleaver.sv",
    "rtl/encoder_lane.sv",
    "rtl/tone_map_sum.sv",
    "rtl/tone_map_store.sv",
    "rtl/lane_reader.sv",
    "rtl/frame_loader.sv",
    "rtl/flit_packer.sv",
    "rtl/bit_loader.sv",
    "rtl/register_bridge.sv",
    "rtl/frame_builder.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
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
    "top": "frame_builder_tb",
    "files": [
      "model/fb_model_pkg.sv",
      "tb/frame_builder_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=power_up",
      "+test=workload",
      "+test=interleaved",
      "+test=interleaved +seed=2",
      "+test=segments",
      "+test=tone_maps",
      "+test=tables",
      "+test=requests",
      "+test=reset_segment",
      "+test=reset_apb_write",
      "+test=reset_credits",
      "+test=reset_apb"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/fb_model_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_256x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_mbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}