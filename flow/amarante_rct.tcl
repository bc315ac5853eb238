# ----------------------------------------------------------------
# amarante_rct.tcl
# Floorplan and placement settings of the top level
# ----------------------------------------------------------------

# ================================================================
# Floorplan
# ================================================================

# Outline 3:2, sized for 52% utilization counted flat over both
# levels (standard cells of both, all eleven macros) against the
# core less the PLL keep-out and its halo. A placement at 32 cache
# entries had 8,610 um2 of cells and 9,270 um2 of macros, so about
# 34,400 um2 must be free of the keep-out: 243 x 162 um, on the site
# and row grid. Frozen at RTL freeze.
set die_width      243.000
set die_height     162.000
set core_margin    1.08

# PLL keep-out in the south-east corner, a quarter of the width by
# a third of the height, with its halo. No cells and no M1-M7.
set pll_width_share  0.25
set pll_height_share [expr {1.0 / 3.0}]
set pll_halo         5.0

# Partition in the north-west corner, bank tiles 0-1 east of it
set partition_gap  4.0
set tile_channel   10.0
set tile_gap       1.12
set macro_halo     2.0

# Timers south near the arbiter, ACK queue in the east strip
set timer_x_share  0.36
set timer_y        14.0
set queue_y_gap    10.0

# Taps, kit distance
set tap_distance   25

# ================================================================
# Placement
# ================================================================

set place_density  0.62

# ================================================================
# Scan
# ================================================================

set max_chain_length 1000

# First stages of synchronizers stay plain flops, since a chain
# through them would give them a second reader.
set scan_exclude {*.stage1$*}

# Chains by clock, as ranges of the scan ports in bit order. The
# last bit carries the partition's chain and is wired in the RTL.
set scan_chains {clk {0 end-2} ring_clk {end-1 end-1}}

# ================================================================
# Checks
# ================================================================

# Flat utilization over both levels, held after placement
set utilization_target    52.0
set utilization_tolerance 3.0

# ================================================================
# Clock tree
# ================================================================

# Tree skew bound, and the hold slack that the SRAM clock advance
# leaves at the fast corner
set clock_max_skew   25
set sram_hold_margin 20

# Hold slack falls by up to 7 ps from global routes to extracted
# wires, so hold repair keeps more than that in hand.
set hold_margin      10

# ================================================================
# Routing
# ================================================================

# Global-route capacity held back, by layer: none. The read data of
# all four banks and the partition's commands meet below the
# partition's south-east corner, between its pins and bank tile 0,
# and that gcell column needs every track on M2, M4 and M6 (and M5 at
# the partition's pin row) to route without overflow. The cells there
# are sparse, so pin access takes little of it.
set route_adjustments {M2-M7 0.0}

# Detailed routing starts only within these misses (ps) on global
# routes, and stops after this many iterations
set route_setup_limit 10
set route_hold_limit  5
set route_iterations  64
