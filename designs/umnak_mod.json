{
  "top": "umnak_mod",
  "files": [
    "rtl/common/sync_2ff.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/clock_gate.sv",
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
    "rtl/lane/umnak_lane.sv",
    "rtl/top/top_axil.sv",
    "rtl/top/top_beam_track.sv",
    "rtl/top/top_feed.sv",
    "rtl/top/top_ingress.sv",
    "rtl/top/top_out_fifo.sv",
    "rtl/top/top_pipe.sv",
    "rtl/top/top_regs.sv",
    "rtl/top/top_sequencer.sv",
    "rtl/top/top_skid.sv",
    "rtl/top/top_slot_ctrl.sv",
    "rtl/top/umnak_mod.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.9042,
      "target_ns": 0.9042
    },
    {
      "port": "axi_clk",
      "period_ns": 1.8084,
      "target_ns": 1.8084
    },
    {
      "port": "dac_clk0",
      "period_ns": 8.138,
      "target_ns": 8.138
    },
    {
      "port": "dac_clk1",
      "period_ns": 8.138,
      "target_ns": 8.138
    },
    {
      "port": "dac_clk2",
      "period_ns": 8.138,
      "target_ns": 8.138
    },
    {
      "port": "dac_clk3",
      "period_ns": 8.138,
      "target_ns": 8.138
    },
    {
      "port": "dac_clk4",
      "period_ns": 8.138,
      "target_ns": 8.138
    },
    {
      "port": "dac_clk5",
      "period_ns": 8.138,
      "target_ns": 8.138
    },
    {
      "port": "dac_clk6",
      "period_ns": 8.138,
      "target_ns": 8.138
    },
    {
      "port": "dac_clk7",
      "period_ns": 8.138,
      "target_ns": 8.138
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "dac_rst_n0",
      "active": "low",
      "sync": false
    },
    {
      "port": "dac_rst_n1",
      "active": "low",
      "sync": false
    },
    {
      "port": "dac_rst_n2",
      "active": "low",
      "sync": false
    },
    {
      "port": "dac_rst_n3",
      "active": "low",
      "sync": false
    },
    {
      "port": "dac_rst_n4",
      "active": "low",
      "sync": false
    },
    {
      "port": "dac_rst_n5",
      "active": "low",
      "sync": false
    },
    {
      "port": "dac_rst_n6",
      "active": "low",
      "sync": false
    },
    {
      "port": "dac_rst_n7",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "umnak_tb",
    "files": [
      "tb/axis_source.sv",
      "tb/axil_master.sv",
      "tb/umnak_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=underrun",
      "+test=header_late",
      "+test=delay_clamp",
      "+test=framing",
      "+test=drift",
      "+test=registers",
      "+test=reset_core",
      "+test=reset_axi",
      "+test=reset_dac",
      "+test=fifo_slip",
      "+test=loads"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/umnak_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32",
    "fakeram7_128x64",
    "umnak_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/umnak_mod.func.sdc"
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
