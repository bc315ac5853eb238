{
  "top": "amarante_rct",
  "files": [
    "build/eco/src/rtl/rct_pkg.sv",
    "build/eco/src/rtl/rct_clock_gate.sv",
    "build/eco/src/rtl/rct_sync.sv",
    "build/eco/src/rtl/rct_reset_sync.sv",
    "build/eco/src/rtl/rct_sram_ctx.sv",
    "build/eco/src/rtl/rct_sram_rpt.sv",
    "build/eco/src/rtl/rct_rf_128x64.sv",
    "build/eco/src/rtl/rct_fifo.sv",
    "build/eco/src/rtl/rct_bank.sv",
    "build/eco/src/rtl/rct_cx.sv",
    "build/eco/src/rtl/rct_cx_clamp.sv",
    "build/eco/src/rtl/rct_cx_ctrl.sv",
    "build/eco/src/rtl/rct_clear.sv",
    "build/eco/src/rtl/rct_rx_check.sv",
    "build/eco/src/rtl/rct_tx.sv",
    "build/eco/src/rtl/rct_ack_gen.sv",
    "build/eco/src/rtl/rct_replay.sv",
    "build/eco/src/rtl/rct_timers.sv",
    "build/eco/src/rtl/rct_ring.sv",
    "build/eco/src/rtl/rct_revision.sv",
    "build/eco/src/rtl/rct_regs.sv",
    "build/eco/src/rtl/rct_arbiter.sv",
    "build/eco/src/rtl/rct_ctx_cache.sv",
    "build/eco/src/rtl/rct_ctx_update.sv",
    "build/eco/src/rtl/amarante_rct.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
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
      "build/eco/src/tb/rct_ref_model.sv",
      "build/eco/src/tb/amarante_rct_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=nak_latency,trimmed_nak,nak_burst,nak_wait_burst,nak_ready_late,nak_refuse_once,nak_ready_low,nak_run",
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
  "model": "build/eco/src/tb/rct_ref_model.sv",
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
