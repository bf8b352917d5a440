{
  "top": "kawarau_dpd",
  "files": [
    "rtl/dpd_adapt.sv",
    "rtl/dpd_adapt_align.sv",
    "rtl/dpd_adapt_booth.sv",
    "rtl/dpd_adapt_divider.sv",
    "rtl/dpd_adapt_error.sv",
    "rtl/dpd_adapt_multiplier.sv",
    "rtl/dpd_adapt_operand.sv",
    "rtl/dpd_adapt_pivot.sv",
    "rtl/dpd_adapt_ring.sv",
    "rtl/dpd_basis.sv",
    "rtl/dpd_capture.sv",
    "rtl/dpd_clock_gate.sv",
    "rtl/dpd_clock_mux.sv",
    "rtl/dpd_csr.sv",
    "rtl/dpd_fabric.sv",
    "rtl/dpd_fb_rx.sv",
    "rtl/dpd_input.sv",
    "rtl/dpd_lane_clock.sv",
    "rtl/dpd_output.sv",
    "rtl/dpd_sram_256x128.sv",
    "rtl/dpd_sram_256x64.sv",
    "rtl/dpd_sync.sv",
    "rtl/kawarau_dpd.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "fb_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "kawarau_dpd_tb",
    "files": [
      "tb/kawarau_dpd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tb/vectors"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=registers",
      "+test=iteration",
      "+test=resets",
      "+test=feedback",
      "+test=capture_faults",
      "+test=tones",
      "+test=collisions",
      "+test=pa_gain_range",
      "+test=link_slip"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/datapath.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}