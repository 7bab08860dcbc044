{
  "top": "umnak_mod",
  "files": [
    "build/eco/mute/src/rtl/common/sync_2ff.sv",
    "build/eco/mute/src/rtl/common/reset_sync.sv",
    "build/eco/mute/src/rtl/common/clock_gate.sv",
    "build/eco/mute/src/rtl/common/sram_256x128.sv",
    "build/eco/mute/src/rtl/common/sram_256x32.sv",
    "build/eco/mute/src/rtl/common/sram_128x64.sv",
    "build/eco/mute/src/rtl/lane/lane_butterfly.sv",
    "build/eco/mute/src/rtl/lane/lane_config.sv",
    "build/eco/mute/src/rtl/lane/lane_feed_writer.sv",
    "build/eco/mute/src/rtl/lane/lane_interpolator.sv",
    "build/eco/mute/src/rtl/lane/lane_mac.sv",
    "build/eco/mute/src/rtl/lane/lane_pointer.sv",
    "build/eco/mute/src/rtl/lane/lane_rotator.sv",
    "build/eco/mute/src/rtl/lane/lane_symbol_buffers.sv",
    "build/eco/mute/src/rtl/lane/lane_transform.sv",
    "build/eco/mute/src/rtl/lane/umnak_lane.sv",
    "build/eco/mute/src/rtl/top/top_axil.sv",
    "build/eco/mute/src/rtl/top/top_beam_track.sv",
    "build/eco/mute/src/rtl/top/top_feed.sv",
    "build/eco/mute/src/rtl/top/top_ingress.sv",
    "build/eco/mute/src/rtl/top/top_out_fifo.sv",
    "build/eco/mute/src/rtl/top/top_pipe.sv",
    "build/eco/mute/src/rtl/top/top_regs.sv",
    "build/eco/mute/src/rtl/top/top_sequencer.sv",
    "build/eco/mute/src/rtl/top/top_skid.sv",
    "build/eco/mute/src/rtl/top/top_slot_ctrl.sv",
    "build/eco/mute/src/rtl/top/umnak_mod.sv"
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
      "build/eco/mute/src/tb/axis_source.sv",
      "build/eco/mute/src/tb/axil_master.sv",
      "build/eco/mute/src/tb/umnak_tb.sv"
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
  "model": "build/eco/mute/src/model/umnak_model.py",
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
