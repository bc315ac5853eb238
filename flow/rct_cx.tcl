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

# ================================================================
# Clock tree
# ================================================================

# Tree skew bound, and the hold slack that the SRAM clock advance
# leaves at the fast corner
set clock_max_skew   25

# The partition keeps release 2.0's tree, with its SRAM clock buffers
# beside the macros
set sram_clock_at_tap 0
set clock_balance_passes 0
set clock_tree_ndr half
set sram_hold_margin 20

# Hold inside the partition reads a few ps worse when timed flat with
# the top, so the partition keeps more in hand.
set hold_margin      10

# Setup repair works to zero slack: the partition's paths end at the
# top's budgets
set setup_margin     0

# ================================================================
# Routing
# ================================================================

# Global-route capacity held back, by layer
set route_adjustments {M2-M7 0.25}

# Detailed routing starts only within these misses (ps) on global
# routes, and stops after this many iterations
set route_setup_limit 10
set route_hold_limit  5
set route_iterations  64
