{
  "top": "saic_eq",
  "files": [
    "rtl/saic_pkg.sv",
    "rtl/qr_schedule_pkg.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_64x64.sv",
    "rtl/sram_256x16.sv",
    "rtl/sbuf_ram.sv",
    "rtl/sample_in.sv",
    "rtl/correlator.sv",
    "rtl/row_builder.sv",
    "rtl/r_regfile.sv",
    "rtl/qr_boundary.sv",
    "rtl/qr_rotator.sv",
    "rtl/qr_sequencer.sv",
    "rtl/back_subst.sv",
    "rtl/st_filter.sv",
    "rtl/eq_solver.sv",
    "rtl/viterbi.sv",
    "rtl/soft_out.sv",
    "rtl/axil_regs.sv",
    "rtl/eq_control.sv",
    "rtl/saic_eq.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 6.993,
      "target_ns": 6.993
    },
    {
      "port": "axi_clk",
      "period_ns": 13.986,
      "target_ns": 13.986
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
    }
  ],
  "bench": {
    "top": "saic_eq_tb",
    "files": [
      "tb/saic_eq_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stalls",
      "+test=regs",
      "+test=core_reset",
      "+test=axi_reset",
      "+test=lengths",
      "+test=edges",
      "+test=config",
      "+test=irq",
      "+test=tsc",
      "+test=drops",
      "+test=axil_port"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/saic_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_burst_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
