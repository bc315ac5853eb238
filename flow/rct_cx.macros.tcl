# ----------------------------------------------------------------
# rct_cx.macros.tcl
# Bank tiles of the partition along its north edge
# ----------------------------------------------------------------

set block [ord::get_db_block]
set core  [$block getCoreArea]
set dbu   [$block getDbUnitsPerMicron]
set core_left  [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top   [expr {double([$core yMax]) / $dbu}]

# Context and retry macros of each bank, by master and hierarchy
set tiles {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {u_bank([0-9]+)} [$inst getName] -> bank]} {
        continue
    }
    switch $master {
        fakeram_256x128 { dict set tiles $bank context $inst }
        fakeram_256x64  { dict set tiles $bank retry   $inst }
    }
}
if {[dict size $tiles] != 2} {
    error "expected two bank tiles, found [dict keys $tiles]"
}

# Tiles from west to east in bank order, the pair centred
set context_width [expr {double([[[dict get $tiles [lindex [dict keys $tiles] 0] context] getMaster] getWidth]) / $dbu}]
set retry_width   [expr {double([[[dict get $tiles [lindex [dict keys $tiles] 0] retry] getMaster] getWidth]) / $dbu}]
set tile_width    [expr {$context_width + $tile_channel + $retry_width}]
set left [expr {$core_left + ($core_right - $core_left - 2 * $tile_width - $tile_gap) / 2}]

foreach bank [lsort -integer [dict keys $tiles]] {
    set context [dict get $tiles $bank context]
    set retry   [dict get $tiles $bank retry]
    set context_height [expr {double([[$context getMaster] getHeight]) / $dbu}]
    set retry_height   [expr {double([[$retry getMaster] getHeight]) / $dbu}]

    # Context macro mirrored so that its pins face the channel
    place_macro -macro_name [$context getName] -orientation MY \
        -location [list $left [expr {$core_top - $context_height}]]

    # Retry macro unmirrored, pins west into the channel
    place_macro -macro_name [$retry getName] -orientation R0 \
        -location [list [expr {$left + $context_width + $tile_channel}] [expr {$core_top - $retry_height}]]

    set left [expr {$left + $tile_width + $tile_gap}]
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}
