{
  "top": "bpp_port",
  "files": [
    "rtl/bpp_pkg.sv",
    "rtl/bpp_capture.sv",
    "rtl/bpp_clock_gate.sv",
    "rtl/bpp_fetch.sv",
    "rtl/bpp_fifo.sv",
    "rtl/bpp_lane.sv",
    "rtl/bpp_lanes.sv",
    "rtl/bpp_peak.sv",
    "rtl/bpp_port.sv",
    "rtl/bpp_port_result.sv",
    "rtl/bpp_reset_sync.sv",
    "rtl/bpp_sync.sv",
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
      "port": "clk_port",
      "period_ns": 1.28,
      "target_ns": 1.28
    }
  ],
  "reset": {
    "port": "port_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "core_rst",
      "active": "high"
    }
  ],
  "bench": {
    "top": "antalya_bpp_tb",
    "files": [
      "rtl/antalya_bpp.sv",
      "rtl/bpp_axil.sv",
      "rtl/bpp_axis_slice.sv",
      "rtl/bpp_band.sv",
      "rtl/bpp_clkrst.sv",
      "rtl/bpp_regs.sv",
      "rtl/bpp_result_arb.sv",
      "rtl/bpp_sequencer.sv",
      "rtl/bpp_sram_128x64.sv",
      "rtl/bpp_sram_64x256.sv",
      "rtl/bpp_tmpl_store.sv",
      "tb/models/fakeram7_64x256.sv",
      "tb/models/fakeram7_128x64.sv",
      "tb/antalya_bpp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 7,
    "instance": "dut.u_port0",
    "plusargs": [
      "+test=workload",
      "+test=counters"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/bpp_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/bpp_port/config.mk",
    "sdc": [
      "flow/bpp_port/func.sdc",
      "flow/bpp_port/shift.sdc"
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
