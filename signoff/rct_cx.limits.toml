# ------------------------------------------------------------------
# rct_cx.limits.toml
# Sign-off limits of the switched-rail bank partition
# ------------------------------------------------------------------

kind  = "block"
kit   = "asap7"

# Ceiling at twice the estimate of 1,000 cells, because synthesis
# settings alone move the count by half.
cells = 2000

# The partition's share of 3% at 1.25 times the workload's power.
# Its drop adds to the top level's 2.0% on VDD_CX.
[limits]
ir_drop_pct = 0.4

[routing]
top_layer = "M7"

# The specification gives 2.0 mW per 256x128 macro and 1.2 mW per
# other macro at 800 MHz. Release 4.0 runs at 1 GHz, so both are
# scaled with the clock.
[power]
macro_mw = { fakeram_256x128 = 2.5, fakeram_256x64 = 1.5 }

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
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.300]
