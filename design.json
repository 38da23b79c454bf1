{
  "top": "primula_cde",
  "files": [
    "rtl/cde_sync.sv",
    "rtl/cde_toggle_sync.sv",
    "rtl/cde_reset_sync.sv",
    "rtl/cde_clock_gate.sv",
    "rtl/cde_clock_mux.sv",
    "rtl/cde_sram.sv",
    "rtl/cde_apb.sv",
    "rtl/cde_ctrl.sv",
    "rtl/cde_capture.sv",
    "rtl/cde_fetch_stream.sv",
    "rtl/cde_fetch.sv",
    "rtl/cde_csa_layer.sv",
    "rtl/cde_csa_tree.sv",
    "rtl/cde_dot_product.sv",
    "rtl/cde_prefix_adder.sv",
    "rtl/cde_lane.sv",
    "rtl/cde_fit_booth_digits.sv",
    "rtl/cde_fit_det_tree.sv",
    "rtl/cde_fit_cordic_step.sv",
    "rtl/cde_fit.sv",
    "rtl/primula_cde.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "apb_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "primula_cde_tb",
    "files": [
      "tb/primula_cde_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 5,
    "plusargs": [
      "+test=workload",
      "+test=windows",
      "+test=operands",
      "+test=registers +sram_idle_edges=100",
      "+test=freeze_sweep",
      "+test=freeze_phases",
      "+test=irq",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=saturation"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/primula_cde_model.py",
  "macros": [
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_frame_interval_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "doc/specification.rst",
      "doc/interface.rst"
    ]
  }
}
