# ----------------------------------------------------------------
# rct_cx.tcl
# Floorplan and placement settings of the bank partition
# ----------------------------------------------------------------

# ================================================================
# Floorplan
# ================================================================

# Outline: two bank tiles side by side, the context macro flush
# with the north edge. Site 0.054 x 0.27 um.
set die_width      96.12
set die_height     91.80
set core_margin    1.08

# Bank tile: context macro mirrored (pins east), channel, retry
# macro (pins west), both flush with the core's north edge
set tile_channel   10.0
set tile_gap       3.0
set macro_halo     2.0

# Taps, kit distance
set tap_distance   25

# ================================================================
# Placement
# ================================================================

set place_density  0.60

# ================================================================
# Scan
# ================================================================

set max_chain_length 1000

# Registers kept off the chains: none in this partition
set scan_exclude {}

# Chains by clock, as ranges of the scan ports in bit order
set scan_chains {clk {0 end}}
