# ----------------------------------------------------------------
# rct_cx.pins.tcl
# Partition pins on the south edge, each bank under its tile
# ----------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Span of each bank's tile, from its macros
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || ![regexp {u_bank([0-9]+)} [$inst getName] -> bank]} {
        continue
    }
    set box [$inst getBBox]
    set low  [expr {double([$box xMin]) / $dbu}]
    set high [expr {double([$box xMax]) / $dbu}]
    if {[info exists span($bank)]} {
        set span($bank) [list [expr {min($low, [lindex $span($bank) 0])}] [expr {max($high, [lindex $span($bank) 1])}]]
    } else {
        set span($bank) [list $low $high]
    }
}

foreach bank [array names span] {
    lassign $span($bank) low high
    set names [lmap port [$block getBTerms] {
        if {![string match "bk${bank}_*" [$port getName]]} continue
        $port getName
    }]
    set_io_pin_constraint -pin_names $names -region bottom:[format %.2f $low]-[format %.2f $high]
}

# Clock, reset and scan between the tiles
set_io_pin_constraint -pin_names {clk bank_rst scan_en scan_in scan_out} -region bottom:*

place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks
