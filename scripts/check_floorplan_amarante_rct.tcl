# ----------------------------------------------------------------
# check_floorplan_amarante_rct.tcl
# Floorplan rules of the top level
# ----------------------------------------------------------------

set die_left   [um [$die xMin]]
set die_right  [um [$die xMax]]
set die_bottom [um [$die yMin]]
set die_top    [um [$die yMax]]

# ================================================================
# PLL keep-out and halo
# ================================================================

set pll_left [expr {$die_right - $pll_width_share * ($die_right - $die_left) - $pll_halo}]
set pll_top  [expr {$pll_height_share * ($die_top - $die_bottom) + $pll_halo}]
set pll [list [expr {round($pll_left * $dbu)}] [$die yMin] [$die xMax] [expr {round($pll_top * $dbu)}]]
proc overlaps {box area} {
    lassign $area x1 y1 x2 y2
    expr {[$box xMin] < $x2 && $x1 < [$box xMax] && [$box yMin] < $y2 && $y1 < [$box yMax]}
}
proc covers {box area} {
    lassign $area x1 y1 x2 y2
    expr {[$box xMin] <= $x1 && [$box yMin] <= $y1 && [$box xMax] >= $x2 && [$box yMax] >= $y2}
}

set inside {}
foreach inst [$block getInsts] {
    if {[overlaps [$inst getBBox] $pll]} {
        lappend inside [$inst getName]
    }
}
if {[llength $inside]} {
    fail "[llength $inside] cells in the PLL keep-out: [lrange $inside 0 4]"
} else {
    pass "PLL keep-out and halo free of cells"
}

set open_layers {}
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    set blocked 0
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[[$box getTechLayer] getName] eq $layer && [covers $box $pll]} {
            set blocked 1
        }
    }
    if {!$blocked} {
        lappend open_layers $layer
    }
}
if {[llength $open_layers]} {
    fail "PLL keep-out open on $open_layers"
} else {
    pass "PLL keep-out blocked on M1-M7"
}

set rows_inside 0
foreach row [$block getRows] {
    if {[overlaps [$row getBBox] $pll]} {
        incr rows_inside
    }
}
if {$rows_inside} {
    fail "$rows_inside rows reach into the PLL keep-out"
}

# ================================================================
# Macros
# ================================================================

set partition {}
set tiles  {}
set timers {}
set queue  {}
foreach inst $macros {
    set name [$inst getName]
    switch [[$inst getMaster] getName] {
        rct_cx             { set partition $inst }
        fakeram_256x128    { regexp {bank[^0-9]*([0-9]+)} $name -> bank; dict set tiles $bank context $inst }
        fakeram_256x64     { regexp {bank[^0-9]*([0-9]+)} $name -> bank; dict set tiles $bank retry $inst }
        fakeregfile_128x64 { if {[string match *timer* $name]} { lappend timers $inst } else { lappend queue $inst } }
    }
}

# Partition in the north-west corner, pins south
if {$partition eq ""} {
    fail "no partition instance"
} else {
    set box [$partition getBBox]
    if {[$partition getOrient] ne "R0"} {
        fail "partition turned [$partition getOrient], so its pins leave the south edge"
    } elseif {[um [expr {[$box xMin] - [$core xMin]}]] > 0.1} {
        fail "partition not at the west edge"
    } else {
        pass "partition at the west edge, pins south"
    }
    flush_north $partition "partition"
}

# Bank tiles east of the partition along the north edge
if {[dict size $tiles] != 2} {
    fail "expected two bank tiles, found [dict size $tiles]"
}
dict for {bank tile} $tiles {
    facing [dict get $tile context] [dict get $tile retry] "bank $bank tile"
    flush_north [dict get $tile context] "bank $bank context macro"
    flush_north [dict get $tile retry] "bank $bank retry macro"
    if {$partition ne "" && [[[dict get $tile context] getBBox] xMin] < [[$partition getBBox] xMax]} {
        fail "bank $bank tile not east of the partition"
    }
}

# Timers in the south half, facing each other
set timers [lsort -command {apply {{a b} { expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]} }}} $timers]
if {[llength $timers] != 2} {
    fail "expected two timer macros, found [llength $timers]"
} else {
    facing {*}$timers "timer pair"
    foreach inst $timers {
        if {[um [[$inst getBBox] yMax]] > ($die_top + $die_bottom) / 2} {
            fail "timer [$inst getName] outside the south half"
        }
    }
}

# ACK queue on the east edge above the keep-out, pins west
if {[llength $queue] != 1} {
    fail "expected one ACK queue macro, found [llength $queue]"
} else {
    set box [[lindex $queue 0] getBBox]
    if {[[lindex $queue 0] getOrient] ne "R0" || [um [expr {[$core xMax] - [$box xMax]}]] > 0.1 || [um [$box yMin]] < $pll_top} {
        fail "ACK queue not flush east above the keep-out with its pins west"
    } else {
        pass "ACK queue flush east above the keep-out, pins west"
    }
}

# ================================================================
# Pins by edge
# ================================================================

set sides {
    left   {rx_hdr_*}
    right  {tx_in_* tx_out_* ack_*}
    bottom {rpl_* ring_* scan_* test_mode cx_iso* clk rst_n}
}
set misplaced {}
foreach port [$block getBTerms] {
    if {[$port getNet] ne "NULL" && [[$port getNet] getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$port getName]
    set edge [port_edge $port]
    set wanted ""
    dict for {side patterns} $sides {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set wanted $side
            }
        }
    }
    if {$wanted eq "" || $edge ne $wanted} {
        lappend misplaced "$name ($edge)"
    } elseif {$edge eq "bottom" && [um [[lindex [[lindex [$port getBPins] 0] getBoxes] 0] xMax]] > $pll_left} {
        lappend misplaced "$name (under the PLL)"
    }
}
if {[llength $misplaced]} {
    fail "[llength $misplaced] pins off their edge: [lrange $misplaced 0 4]"
} else {
    pass "pins on their edges"
}

# ================================================================
# Utilization, flat over both levels
# ================================================================

# Standard cells of both levels and all macros, over the core less
# the keep-out and its halo
set partition_figures build/rct_cx/floorplan_figures.txt
if {![file exists $partition_figures]} {
    fail "no figures of the partition in $partition_figures"
} else {
    set figures [open $partition_figures]
    set partition_cells 0.0
    set partition_macros 0.0
    foreach {name value} [read $figures] {
        switch $name {
            cell_area_um2  { set partition_cells $value }
            macro_area_um2 { set partition_macros $value }
        }
    }
    close $figures
    set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
    set keepout   [expr {([um [$core xMax]] - $pll_left) * ($pll_top - [um [$core yMin]])}]
    set used      [expr {$cell_area + $partition_cells + $macro_area + $partition_macros}]
    set utilization [expr {100.0 * $used / ($core_area - $keepout)}]
    set line [format "utilization %.1f%% flat: cells %.0f + %.0f um2, macros %.0f + %.0f um2, over %.0f um2" \
        $utilization $cell_area $partition_cells $macro_area $partition_macros [expr {$core_area - $keepout}]]
    # The outline is fixed at RTL freeze, so a smaller cell area shows
    # as lower utilization, which is reported with its reason
    if {$utilization > $utilization_target + $utilization_tolerance} {
        fail "$line, above the target $utilization_target% by more than $utilization_tolerance points"
    } elseif {$utilization < $utilization_target - $utilization_tolerance} {
        pass "$line, below the target $utilization_target%: $utilization_low_reason"
    } else {
        pass $line
    }
}

# ================================================================
# Revision tie cells
# ================================================================

# Eight tie cells drive the ID register's revision byte, one a bit,
# each on a net of its own, fixed in place.
set revision_ties [lmap inst [$block getInsts] {
    if {![string match u_regs.u_revision.* [$inst getName]] || ![string match TIE* [[$inst getMaster] getName]]} continue
    set inst
}]
set revision_nets [dict create]
set revision_faults {}
foreach inst $revision_ties {
    set output [$inst getFirstOutput]
    set net [expr {$output eq "NULL" ? "NULL" : [$output getNet]}]
    if {$net eq "NULL"} {
        lappend revision_faults "[$inst getName] drives nothing"
        continue
    }
    set loads [llength [lmap pin [$net getITerms] { if {[$pin isOutputSignal]} continue; set pin }]]
    if {$loads == 0 || [dict exists $revision_nets [$net getName]]} {
        lappend revision_faults "[$inst getName] shares or lost its net [$net getName]"
    }
    dict set revision_nets [$net getName] 1
    if {[$inst getPlacementStatus] ni {FIRM LOCKED} || ![$inst isDoNotTouch]} {
        lappend revision_faults "[$inst getName] not fixed and dont_touch"
    }
}
if {[llength $revision_ties] != 8} {
    fail "[llength $revision_ties] revision tie cells, not 8: [lmap inst $revision_ties { $inst getName }]"
} elseif {[llength $revision_faults]} {
    fail "revision tie cells: [lrange $revision_faults 0 3]"
} else {
    pass "8 revision tie cells, each fixed on a net of its own"
}
