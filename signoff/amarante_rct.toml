# ------------------------------------------------------------------
# amarante_rct.toml
# Sign-off configuration of the Amarante-RCT top level
# ------------------------------------------------------------------

include = "signoff/amarante_rct.limits.toml"
design  = "design.json"

[files]
synth = "build/amarante_rct/synth.v"
def   = "build/amarante_rct/9_eco.def"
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
# Hand-off views
# ------------------------------------------------------------------

# The committed abstract and timing models equal those that make
# handoff has just made from the signed-off database. The manifest's
# sums are compared by make handoff-compare, since its commit line
# moves with every later commit outside the release folder.
[[rebuilt]]
committed = "release/amarante_rct.lef"
built     = "build/handoff/amarante_rct.lef"

[[rebuilt]]
committed = "release/amarante_rct.*.lib"
built     = "build/handoff/amarante_rct.*.lib"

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
# Power
# ------------------------------------------------------------------

# No feed points are listed, so each rail is fed over its block pins,
# the M9 strap segments under its bump pads, which the floorplan draws.
[power]
# Averaged over the workload's traffic, the peak of the specification,
# and not over the register set-up ahead of it
from_ns = "traffic_start_ns"
to_ns   = "traffic_end_ns"

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in", "scan_out"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# ------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["cx_iso"]
to     = ["u_cx_ctrl.u_iso_sync.stage1"]
reason = "isolation request of the chip power controller, a level held until cx_iso_ack follows"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_rst_sync.stage1"]
modes  = ["func"]
reason = "core reset pin, asserted and released through the D inputs of its synchronizer"

[[crossing]]
scheme = "reset"
from   = ["ring_rst_n"]
to     = ["u_ring_rst_sync.stage1"]
modes  = ["func"]
reason = "ring reset pin, asserted and released through the D inputs of its synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring.ring_request", "u_ring.core_ack", "u_ring.core_ready"]
reason = "ring request and acknowledge levels of the register handshake, and the core's ready level"

[[crossing]]
scheme = "qualified"
from   = ["u_ring.held_write", "u_ring.held_addr", "u_ring.held_wdata"]
to     = ["u_ring.req_write", "u_ring.req_addr", "u_ring.req_wdata"]
reason = "request fields held by ring_clk while the request level crosses; clk captures them on the synchronized level"

[[crossing]]
scheme = "qualified"
from   = ["u_ring.core_rdata", "u_ring.core_status"]
to     = ["u_ring.rsp_frame"]
reason = "response fields held by clk while the acknowledge level crosses; ring_clk captures them on the synchronized level"

# ------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------

# Header and descriptor fields that the interface specification
# marks ignored (sections 3.1 and 3.2)
[[allow]]
what   = "unread_input"
names  = [
    "rx_hdr_data[38]", "rx_hdr_data[39]", "rx_hdr_data[40]", "rx_hdr_data[41]",
    "rx_hdr_data[42]", "rx_hdr_data[43]", "rx_hdr_data[44]", "rx_hdr_data[45]",
    "rx_hdr_data[46]", "rx_hdr_data[47]", "rx_hdr_data[48]", "rx_hdr_data[49]",
    "rx_hdr_data[50]", "rx_hdr_data[51]", "rx_hdr_data[52]", "rx_hdr_data[53]",
    "rx_hdr_data[54]", "rx_hdr_data[55]", "rx_hdr_data[56]", "rx_hdr_data[57]",
    "rx_hdr_data[58]", "rx_hdr_data[59]", "rx_hdr_data[60]", "rx_hdr_data[61]",
    "rx_hdr_data[62]", "rx_hdr_data[63]", "rx_hdr_data[64]", "rx_hdr_data[65]",
    "rx_hdr_data[66]", "rx_hdr_data[67]", "rx_hdr_data[68]", "rx_hdr_data[69]",
    "rx_hdr_data[70]", "rx_hdr_data[71]", "rx_hdr_data[72]", "rx_hdr_data[73]",
    "rx_hdr_data[74]", "rx_hdr_data[75]", "rx_hdr_data[76]", "rx_hdr_data[77]",
    "rx_hdr_data[78]", "rx_hdr_data[79]", "rx_hdr_data[80]", "rx_hdr_data[81]",
    "rx_hdr_data[82]", "rx_hdr_data[83]", "rx_hdr_data[84]", "rx_hdr_data[85]",
    "rx_hdr_data[86]", "rx_hdr_data[87]", "rx_hdr_data[88]", "rx_hdr_data[89]",
    "rx_hdr_data[90]", "rx_hdr_data[91]", "rx_hdr_data[92]", "rx_hdr_data[93]",
    "rx_hdr_data[94]", "rx_hdr_data[95]", "rx_hdr_data[96]", "rx_hdr_data[97]",
    "rx_hdr_data[98]", "rx_hdr_data[99]", "rx_hdr_data[100]", "rx_hdr_data[101]",
    "rx_hdr_data[102]", "rx_hdr_data[103]", "rx_hdr_data[104]", "rx_hdr_data[105]",
    "rx_hdr_data[106]", "rx_hdr_data[107]", "rx_hdr_data[108]", "rx_hdr_data[109]",
    "rx_hdr_data[110]", "rx_hdr_data[111]", "rx_hdr_data[112]", "rx_hdr_data[113]",
    "rx_hdr_data[114]", "rx_hdr_data[115]", "rx_hdr_data[116]", "rx_hdr_data[117]",
    "rx_hdr_data[118]", "rx_hdr_data[119]", "rx_hdr_data[120]", "rx_hdr_data[121]",
    "rx_hdr_data[122]", "rx_hdr_data[123]", "rx_hdr_data[124]", "rx_hdr_data[125]",
    "rx_hdr_data[126]", "rx_hdr_data[127]",
    "tx_in_data[54]", "tx_in_data[55]", "tx_in_data[56]", "tx_in_data[57]", "tx_in_data[58]",
    "tx_in_data[59]", "tx_in_data[60]", "tx_in_data[61]", "tx_in_data[62]", "tx_in_data[63]",
    "tx_in_data[64]", "tx_in_data[65]", "tx_in_data[66]", "tx_in_data[67]", "tx_in_data[68]",
    "tx_in_data[69]", "tx_in_data[70]", "tx_in_data[71]", "tx_in_data[72]", "tx_in_data[73]",
    "tx_in_data[74]", "tx_in_data[75]", "tx_in_data[76]", "tx_in_data[77]", "tx_in_data[78]",
    "tx_in_data[79]", "tx_in_data[80]", "tx_in_data[81]", "tx_in_data[82]",
]
reason = "fields of the receive parser's header and of the send-queue descriptor that the engine does not use"
