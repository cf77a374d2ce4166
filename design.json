{
  "top": "antalya_bpp",
  "files": [
    "rtl/bpp_pkg.sv",
    "rtl/antalya_bpp.sv",
    "rtl/bpp_axil.sv",
    "rtl/bpp_axis_slice.sv",
    "rtl/bpp_band.sv",
    "rtl/bpp_capture.sv",
    "rtl/bpp_clkrst.sv",
    "rtl/bpp_clock_gate.sv",
    "rtl/bpp_fetch.sv",
    "rtl/bpp_fifo.sv",
    "rtl/bpp_lane.sv",
    "rtl/bpp_lanes.sv",
    "rtl/bpp_peak.sv",
    "rtl/bpp_port.sv",
    "rtl/bpp_port_result.sv",
    "rtl/bpp_regs.sv",
    "rtl/bpp_reset_sync.sv",
    "rtl/bpp_result_arb.sv",
    "rtl/bpp_sequencer.sv",
    "rtl/bpp_sram_128x64.sv",
    "rtl/bpp_sram_64x256.sv",
    "rtl/bpp_sync.sv",
    "rtl/bpp_tmpl_store.sv",
    "rtl/bpp_window.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.96,
      "target_ns": 0.96
    },
    {
      "port": "clk_port0",
      "period_ns": 1.28,
      "target_ns": 1.28
    },
    {
      "port": "clk_port1",
      "period_ns": 1.28,
      "target_ns": 1.28
    },
    {
      "port": "clk_port2",
      "period_ns": 1.28,
      "target_ns": 1.28
    },
    {
      "port": "clk_port3",
      "period_ns": 1.28,
      "target_ns": 1.28
    },
    {
      "port": "clk_port4",
      "period_ns": 1.28,
      "target_ns": 1.28
    },
    {
      "port": "clk_port5",
      "period_ns": 1.28,
      "target_ns": 1.28
    },
    {
      "port": "clk_port6",
      "period_ns": 1.28,
      "target_ns": 1.28
    },
    {
      "port": "clk_port7",
      "period_ns": 1.28,
      "target_ns": 1.28
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_cfg_n",
      "active": "low"
    },
    {
      "port": "port0_rst_n",
      "active": "low"
    },
    {
      "port": "port1_rst_n",
      "active": "low"
    },
    {
      "port": "port2_rst_n",
      "active": "low"
    },
    {
      "port": "port3_rst_n",
      "active": "low"
    },
    {
      "port": "port4_rst_n",
      "active": "low"
    },
    {
      "port": "port5_rst_n",
      "active": "low"
    },
    {
      "port": "port6_rst_n",
      "active": "low"
    },
    {
      "port": "port7_rst_n",
      "active": "low"
    }
  ],
  "bench": {
    "top": "antalya_bpp_tb",
    "files": [
      "tb/antalya_bpp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=reset_core",
      "+test=reset_cfg",
      "+test=reset_port",
      "+test=reset_all",
      "+test=port_clock_stop",
      "+test=axil",
      "+test=overflow",
      "+test=backpressure",
      "+test=result_bus",
      "+test=result_reset"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/bpp_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram7_128x64",
    "bpp_port"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/antalya_bpp/config.mk",
    "sdc": [
      "flow/antalya_bpp/func.sdc",
      "flow/antalya_bpp/shift.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
