# ------------------------------------------------------------------
# amarante_rct.limits.toml
# Sign-off limits of the Amarante-RCT top level
# ------------------------------------------------------------------

kind  = "block"
kit   = "asap7"

# Ceiling at twice the estimate of 49,000 cells, because synthesis
# settings alone move the count by half.
cells = 98000

# The top level's share of 3% at 1.25 times the workload's power.
# Drop is linear in current, so 3% / 1.25 = 2.4%, of which rct_cx
# takes 0.4%.
[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"

[power]
macro_mw = { fakeram_256x128 = 2.0, fakeram_256x64 = 1.2, fakeregfile_128x64 = 1.2 }

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 1.25
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name           = "ring_clk"
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.300]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.300]

# ------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------

[[timing.port]]
name      = "rx_hdr_*"
modes     = ["func"]
input_ns  = [0.0, 0.560]

[[timing.port]]
name      = "tx_*"
modes     = ["func"]
input_ns  = [0.0, 0.625]
output_ns = [0.0, 0.625]

[[timing.port]]
name      = "ack_*"
modes     = ["func"]
output_ns = [0.0, 0.500]

[[timing.port]]
name      = "rpl_*"
modes     = ["func"]
output_ns = [0.0, 0.680]

[[timing.port]]
name      = "ring_in_*"
modes     = ["func"]
input_ns  = [0.0, 4.0]

[[timing.port]]
name      = "ring_out_*"
modes     = ["func"]
output_ns = [0.0, 4.0]

# ------------------------------------------------------------------
# Throughput and latency
# ------------------------------------------------------------------

# Events per 1,000 cycles on the sustained all-connection workload.
[[goal]]
figure = "bench_events_per_kcycle"
min    = 900

# Receive header accepted to NAK valid, without contention.
[[goal]]
figure = "bench_nak_latency_cycles"
max    = 12

# ------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------

# Release 3.0 sizes the outline again for 52% utilization, counted
# flat over both levels against the core less the PLL keep-out, with
# release 2.0's gated cells. The bounds take the 3:2 outlines on the
# site and row grids from 233.28 x 155.52 to 234.90 x 156.60 um.
[[goal]]
figure = "die_area_um2"
min    = 36279
max    = 36786

# ------------------------------------------------------------------
# Standard-cell power
# ------------------------------------------------------------------

# The top's power less its SRAM macros and rct_cx, on the workload,
# stays within 5% of release 2.0's 9.62 mW. SRAM clocks stay
# ungated, so the macros are left out.
[[goal]]
figure = "cell_power_mw"
value  = "power_mw - macro_power_mw"
max    = 10.10
