{
  "top": "rct_cx",
  "files": [
    "rtl/rct_sram_ctx.sv",
    "rtl/rct_sram_rpt.sv",
    "rtl/rct_bank.sv",
    "rtl/rct_cx.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "bank_rst",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "amarante_rct_tb",
    "files": [
      "rtl/cell_models/ICGx2_ASAP7_75t_R.sv",
      "rtl/cell_models/tie_cells.sv",
      "rtl/rct_pkg.sv",
      "rtl/rct_clock_gate.sv",
      "rtl/rct_sync.sv",
      "rtl/rct_reset_sync.sv",
      "rtl/rct_rf_128x64.sv",
      "rtl/rct_fifo.sv",
      "rtl/rct_cx_clamp.sv",
      "rtl/rct_cx_ctrl.sv",
      "rtl/rct_clear.sv",
      "rtl/rct_rx_check.sv",
      "rtl/rct_tx.sv",
      "rtl/rct_ack_gen.sv",
      "rtl/rct_replay.sv",
      "rtl/rct_timers.sv",
      "rtl/rct_ring.sv",
      "rtl/rct_revision.sv",
      "rtl/rct_regs.sv",
      "rtl/rct_arbiter.sv",
      "rtl/rct_ctx_cache.sv",
      "rtl/rct_ctx_update.sv",
      "rtl/amarante_rct.sv",
      "tb/rct_ref_model.sv",
      "tb/amarante_rct_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_cx",
    "plusargs": [
      "+test=workload",
      "+test=bank_words"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": null,
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rct_cx.tcl",
    "sdc": [
      "constraints/rct_cx.func.sdc"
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
