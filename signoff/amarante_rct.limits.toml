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

# The outline fixed at RTL freeze: 243 x 162 um, a 3:2 rectangle
# sized for 52% utilization counted flat over both levels against
# the core less the PLL keep-out. The bounds allow only the rounding
# of database units.
[[goal]]
figure = "die_area_um2"
min    = 39365
max    = 39367

# ------------------------------------------------------------------
# Standard-cell power
# ------------------------------------------------------------------

# Release 2.0 gates the clocks. The top's power less its SRAM macros
# and rct_cx, on the workload, is at most 70% of release 1.1's
# 19.68 mW. SRAM clocks stay ungated, so the macros are left out.
[[goal]]
figure = "cell_power_mw"
value  = "power_mw - macro_power_mw"
max    = 13.77
