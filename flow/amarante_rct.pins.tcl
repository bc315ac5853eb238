# ----------------------------------------------------------------
# amarante_rct.pins.tcl
# Top-level pins by interface and edge
# ----------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_right [expr {double([$die xMax]) / $dbu}]
set die_top   [expr {double([$die yMax]) / $dbu}]

# Edge spans: the west edge below the partition, the east edge above
# the PLL keep-out, the south edge west of it
set partition_bottom [expr {$die_top - $core_margin - [lindex [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "rct_cx"} continue
    expr {double([[$inst getMaster] getHeight]) / $dbu}
}] 0]}]
set pll_left [expr {$die_right - $pll_width_share * $die_right - $pll_halo}]
set pll_top  [expr {$pll_height_share * $die_top + $pll_halo}]

proc ports {patterns} {
    set names {}
    foreach port [$::block getBTerms] {
        foreach pattern $patterns {
            if {[string match $pattern [$port getName]]} {
                lappend names [$port getName]
                break
            }
        }
    }
    return $names
}

# Receive headers, west
set_io_pin_constraint -pin_names [ports {rx_hdr_*}] \
    -region left:[format %.2f $core_margin]-[format %.2f [expr {$partition_bottom - 2}]]

# Transmit in, transmit out and ACK/NAK, east above the PLL
set_io_pin_constraint -pin_names [ports {tx_in_* tx_out_* ack_*}] \
    -region right:[format %.2f [expr {$pll_top + 2}]]-[format %.2f [expr {$die_top - $core_margin}]]

# Replay, ring, test, power control, clock and reset, south west of the PLL
set_io_pin_constraint -pin_names [ports {rpl_* ring_* scan_* test_mode cx_iso* clk rst_n}] \
    -region bottom:[format %.2f $core_margin]-[format %.2f [expr {$pll_left - 2}]]

place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks
