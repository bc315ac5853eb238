# ----------------------------------------------------------------
# amarante_rct.tcl
# Floorplan and placement settings of the top level
# ----------------------------------------------------------------

# ================================================================
# Floorplan
# ================================================================

# Outline 3:2, sized for 52% utilization at placement, counted flat
# over both levels (standard cells of both, all eleven macros) against
# the core less the PLL keep-out and its halo. Release 2.0's placement
# used 16,797 um2 of the 34,750 um2 that its outline left, 48.3%.
# 234.09 x 156.06 um, on the 0.81 x 0.54 um grid of sites and rows,
# leaves 32,201 um2 and gives 52.2%. Frozen at the RTL freeze of
# release 3.0.
set die_width      234.090
set die_height     156.060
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
set timer_y        14.0
set queue_y_gap    10.0

# The timers stand east of the region of the bank logic below the
# partition's south-east corner, where the buses between the partition
# and the core cross. A timer's M4 pins lie between its own supply
# pins, and the router reached them without spacing faults at one
# offset to the tracks and straps but not 2 nm off it. The timers keep
# that offset from the core's west edge and stand a whole number of
# 10.8 um periods (tracks, sites and M5 to M7 straps) east of it, the
# most that leaves the pair a channel to the PLL halo.
set timer_x_offset   0.3024
set macro_x_period   10.8
set timer_halo_gap   8.0

# The ACK queue's M4 pins face west. Flush with the east edge of the
# new core they stood at another offset to the tracks, rows and
# straps than in release 2.0, and the router left 314 spacing faults
# and shorts at them (run 30). The queue keeps release 2.0's offsets
# from the core's south-west corner: in x modulo the 10.8 um period,
# in y modulo 2.16 um, the period of row pairs and M4 tracks together.
# It stands as far east as that allows, and at least the gap above the
# PLL halo.
set queue_x_offset   5.68
set queue_y_offset   0.96
set queue_y_period   2.16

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
set utilization_tolerance 1.0

# ================================================================
# Clock tree
# ================================================================

# Tree skew bound, and the hold slack that the SRAM clock advance
# leaves at the fast corner
set clock_max_skew   25
set sram_hold_margin 20

# Passes that balance the leaf drivers of clk on global routes, and
# the spread of register arrivals that they aim at (ps). The clock
# check allows 35 ps on extracted wires. The top takes one pass, which
# times and reports the leaves and pads none. The 165 pads of run 31
# took the skew on global routes from 29.7 to 29.1 ps, and with them
# the clock tree drew 2.96 mW and the top went over its power limit
# (run 32). Without them the final skew was 29.4 ps (run 36). At
# 1 GHz the final skew was 34.6 ps (run 50). A padding pass that
# lifted only the drivers more than 30 ps before the latest took 93
# pads and left 35.3 ps (run 54), and wire estimates from the
# extraction rules balanced the tree to 29.6 ps on global routes but
# left 35.8 ps extracted (run 58), so the top keeps the single pass.
set clock_balance_passes 1
set clock_balance_goal   22.0

# A padding buffer of the balance drives one clock pin beside it, so
# the smallest buffers serve. With the strong low-threshold buffers
# that pad the root, the 165 pads of run 31 raised the clock tree's
# power from 2.44 to 2.96 mW, and the top's standard cells drew
# 10.21 mW against the 10.10 mW allowed (run 32).
set clock_balance_buffers {BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_R}

# Levels of the register tree whose nets take double spacing. The
# root net's took the last track where it crosses the north edge of
# the bank logic region, the one gcell of overflow at global route of
# runs 28 and 29, so the top's tree takes none, as its gated trees do.
set clock_tree_ndr none

# SRAM clock buffers above the leaf level stand at their tap
set sram_clock_at_tap 1

# Hold slack falls by up to 7 ps from global routes to extracted
# wires, so hold repair keeps more than that in hand.
set hold_margin      10

# Setup repair works to +20 ps at SS with 20 ps more for the step
# from global routes to extracted wires. The paths at SRAM pins keep
# over +180 ps flat without a margin of their own (run 48). With
# 85 ps the repair on global routes resized 7,128 cells and left a
# gcell with overflow (run 49), as 110 ps did in run 47.
set setup_margin     40

# ================================================================
# Routing
# ================================================================

# Global-route capacity held back on every signal layer, for the
# detailed router and for ECOs. The timers, the rows round the
# partition's south-east corner and the region of the bank logic keep
# enough room where the bank buses cross for it.
set route_adjustments {M2-M7 0.10}

# Detailed routing starts only within these misses (ps) on global
# routes, and stops after this many iterations
set route_setup_limit 10
set route_hold_limit  5
set route_iterations  64
