{
  "top": "amarante_rct",
  "files": [
    "rtl/rct_pkg.sv",
    "rtl/rct_clock_gate.sv",
    "rtl/rct_sync.sv",
    "rtl/rct_reset_sync.sv",
    "rtl/rct_sram_ctx.sv",
    "rtl/rct_sram_rpt.sv",
    "rtl/rct_rf_128x64.sv",
    "rtl/rct_fifo.sv",
    "rtl/rct_bank.sv",
    "rtl/rct_cx.sv",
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
    "rtl/amarante_rct.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ring_clk",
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
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "amarante_rct_tb",
    "files": [
      "tb/rct_ref_model.sv",
      "tb/amarante_rct_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=nak_latency,trimmed_nak,nak_burst,nak_wait_burst,nak_ready_late,nak_refuse_once,nak_ready_low,nak_run,nak_model_trace",
      "+test=back_to_back",
      "+test=rx_window",
      "+test=tx_replay",
      "+test=timers",
      "+test=clk_reset,ring_reset",
      "+test=isolation",
      "+test=back_pressure",
      "+test=registers,bank_words",
      "+test=mixed +seed=3",
      "+test=stream"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "tb/rct_ref_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeregfile_128x64",
    "rct_cx"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/amarante_rct.tcl",
    "sdc": [
      "constraints/amarante_rct.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_events_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
