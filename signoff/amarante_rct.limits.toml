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

# The specification gives 2.0 mW per 256x128 macro and 1.2 mW per
# other macro at 800 MHz. Release 4.0 runs at 1 GHz, so both are
# scaled with the clock.
[power]
macro_mw = { fakeram_256x128 = 2.5, fakeram_256x64 = 1.5, fakeregfile_128x64 = 1.5 }

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------

# Release 4.0 is the 1 GHz speed grade.
[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 1.0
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

# Each interface keeps the share of the core clock period that the
# specification gives it at 800 MHz: 44.8% for receive headers, 50%
# for transmit, 40% for ACK/NAK and 54.4% for replay requests. The
# ready of each interface takes its interface's budget, and stands
# first because the first match binds.
[[timing.port]]
name      = "rx_hdr_ready"
modes     = ["func"]
output_ns = [0.0, 0.448]

[[timing.port]]
name      = "ack_ready"
modes     = ["func"]
input_ns  = [0.0, 0.400]

[[timing.port]]
name      = "rpl_ready"
modes     = ["func"]
input_ns  = [0.0, 0.544]

[[timing.port]]
name      = "rx_hdr_*"
modes     = ["func"]
input_ns  = [0.0, 0.448]

[[timing.port]]
name      = "tx_*"
modes     = ["func"]
input_ns  = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name      = "ack_*"
modes     = ["func"]
output_ns = [0.0, 0.400]

[[timing.port]]
name      = "rpl_*"
modes     = ["func"]
output_ns = [0.0, 0.544]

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

# Received NAKs on distinct connections, one a cycle, per 1,000
# cycles: no fewer than release 3.1 takes.
[[goal]]
figure = "bench_nak_run_events_per_kcycle"
min    = 585

# ------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------

# Release 4.0 keeps release 3.0's outline of 234.09 x 156.06 um,
# sized for 52% utilization at placement, so that it takes the same
# place in the chip.
[[goal]]
figure = "die_area_um2"
min    = 36532
max    = 36533

# ------------------------------------------------------------------
# Standard-cell energy
# ------------------------------------------------------------------

# The top's energy less its SRAM macros and rct_cx over the workload,
# in nJ. The bound of 10.10 mW over release 3.1's 6,250 ns window is
# 63.1 nJ, and release 3.1 used 60.84 nJ.
[[goal]]
figure = "cell_energy_nj"
value  = "(power_mw - macro_power_mw) * workload_ns / 1000.0"
max    = 63.1
