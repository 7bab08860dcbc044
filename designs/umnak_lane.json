{
  "top": "umnak_lane",
  "files": [
    "rtl/common/sram_256x128.sv",
    "rtl/common/sram_256x32.sv",
    "rtl/common/sram_128x64.sv",
    "rtl/lane/lane_butterfly.sv",
    "rtl/lane/lane_config.sv",
    "rtl/lane/lane_feed_writer.sv",
    "rtl/lane/lane_interpolator.sv",
    "rtl/lane/lane_mac.sv",
    "rtl/lane/lane_pointer.sv",
    "rtl/lane/lane_rotator.sv",
    "rtl/lane/lane_symbol_buffers.sv",
    "rtl/lane/lane_transform.sv",
    "rtl/lane/umnak_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.9042,
      "target_ns": 0.9042
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": null,
  "spec": "doc/plan.rst",
  "model": "model/umnak_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/umnak_lane.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sample_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
