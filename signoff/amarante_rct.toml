# ------------------------------------------------------------------
# amarante_rct.toml
# Sign-off configuration of the Amarante-RCT top level
# ------------------------------------------------------------------

include = "signoff/amarante_rct.limits.toml"
design  = "design.json"

[files]
synth = "build/amarante_rct/synth.v"
def   = "build/amarante_rct/final.def"
gds   = "build/amarante_rct/final.gds"

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/amarante_rct.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/amarante_rct.shift.sdc"]

# ------------------------------------------------------------------
# Port budgets beyond the specification's limits
# ------------------------------------------------------------------

# The ready of each interface keeps the budget of its interface, as
# the specification's port table gives it.
[[timing.port]]
name     = "ack_ready"
modes    = ["func"]
input_ns = [0.0, 0.500]

[[timing.port]]
name     = "rpl_ready"
modes    = ["func"]
input_ns = [0.0, 0.680]

[[timing.port]]
name      = "rx_hdr_ready"
modes     = ["func"]
output_ns = [0.0, 0.560]

# Scan ports carry a fifth of their clock's period in functional mode
[[timing.port]]
name       = "scan_*"
modes      = ["func"]
input_pct  = [0.0, 20.0]
output_pct = [0.0, 20.0]

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 5

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["rtl/sram_models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["rtl/sram_models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/sram_models/fakeregfile_128x64.sv"]

[[macro]]
name = "rct_cx"
lef  = "build/rct_cx/rct_cx.lef"
gds  = "build/rct_cx/final.gds"
lib  = { slow = "build/rct_cx/rct_cx.slow.lib", typical = "build/rct_cx/rct_cx.typical.lib", fast = "build/rct_cx/rct_cx.fast.lib" }

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in", "scan_out"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
