rtl/rct_pkg.sv
rtl/rct_clock_gate.sv
rtl/rct_sync.sv
rtl/rct_reset_sync.sv
rtl/rct_sram_ctx.sv
rtl/rct_sram_rpt.sv
rtl/rct_rf_128x64.sv
rtl/rct_fifo.sv
rtl/rct_bank.sv
rtl/rct_cx.sv
rtl/rct_cx_clamp.sv
rtl/rct_cx_ctrl.sv
rtl/rct_clear.sv
rtl/rct_rx_check.sv
rtl/rct_tx.sv
rtl/rct_ack_gen.sv
rtl/rct_replay.sv
rtl/rct_timers.sv
rtl/rct_ring.sv
rtl/rct_revision.sv
rtl/rct_regs.sv
rtl/rct_arbiter.sv
rtl/rct_ctx_cache.sv
rtl/rct_ctx_update.sv
rtl/amarante_rct.sv
