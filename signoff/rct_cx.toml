# ------------------------------------------------------------------
# rct_cx.toml
# Sign-off configuration of the switched-rail bank partition
# ------------------------------------------------------------------

include = "signoff/rct_cx.limits.toml"
design  = "designs/rct_cx.json"

[files]
synth = "build/rct_cx/synth.v"
def   = "build/rct_cx/final.def"
gds   = "build/rct_cx/final.gds"

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/rct_cx.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rct_cx.shift.sdc"]

# ------------------------------------------------------------------
# Port budgets, from the top's P1 and P3 stages
# ------------------------------------------------------------------

[[timing.port]]
name      = "*"
input_ns  = [0.0, 0.75]
output_ns = [0.0, 0.60]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

# The macros are clocked ahead of the bank registers for hold at
# the fast corner, so their outputs leave the partition at another
# clock arrival than its registers.
[[timing.offset]]
name   = ["u_bank*.u_ctx.u_macro", "u_bank*.u_rpt.u_macro"]
reason = "SRAM macros clocked ahead of the bank registers for hold; their read data go straight to the ports"

# ------------------------------------------------------------------
# Partition bench
# ------------------------------------------------------------------

# At the top, read-valid of banks 2 and 3 feeds only an assertion, which
# the mutant runs leave out, so this bench checks read-valid and read data
# at the partition's own ports, through resets in mid-traffic.
[[extra_bench]]
top       = "rct_cx_tb"
files     = ["tb/rct_cx_tb.sv"]
plusargs  = ["+seed=1", "+seed=2"]
timescale = "1ns/1ps"

# ------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------

# The committed abstract and timing models equal those that make
# handoff has just made from the signed-off database
[[rebuilt]]
committed = "release/rct_cx.lef"
built     = "build/handoff/rct_cx.lef"

[[rebuilt]]
committed = "release/rct_cx.*.lib"
built     = "build/handoff/rct_cx.*.lib"

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["rtl/sram_models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["rtl/sram_models/fakeram_256x64.sv"]

# In the top's testbench around the partition
[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/sram_models/fakeregfile_128x64.sv"]

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in", "scan_out"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# ------------------------------------------------------------------
# Power
# ------------------------------------------------------------------

# Averaged over the workload's traffic, the peak of the specification,
# and not over the register set-up ahead of it
[power]
from_ns = "traffic_start_ns"
to_ns   = "traffic_end_ns"
