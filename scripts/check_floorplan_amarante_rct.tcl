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

# ACK queue at the east edge above the keep-out, pins west. It keeps
# an offset to the tracks and straps, so it stands within one 10.8 um
# period of the edge.
if {[llength $queue] != 1} {
    fail "expected one ACK queue macro, found [llength $queue]"
} else {
    set box [[lindex $queue 0] getBBox]
    set east_gap [um [expr {[$core xMax] - [$box xMax]}]]
    if {[[lindex $queue 0] getOrient] ne "R0" || $east_gap > $macro_x_period || [um [$box yMin]] < $pll_top} {
        fail "ACK queue not at the east edge above the keep-out with its pins west ([format %.2f $east_gap] um from the edge)"
    } else {
        pass "ACK queue [format %.2f $east_gap] um from the east edge above the keep-out, pins west"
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
# Bumps
# ================================================================

# The flow writes the bump map of the built top beside its databases.
# Each line gives a site, its rail (none for a site left empty), the
# pad centre in um from the die's corner and the pad's side.
set bump_map   [expr {[info exists ::env(CHECK_BUMPS)] ? $::env(CHECK_BUMPS) : "build/$level/$level.bumps"}]
set bump_pitch 50.0
set bumps {}
if {![file exists $bump_map]} {
    fail "no bump map $bump_map"
} else {
    set file [open $bump_map]
    foreach line [split [read $file] "\n"] {
        if {![regexp {^\s*(#|$)} $line]} {
            lappend bumps [lrange $line 0 4]
        }
    }
    close $file
    if {![llength $bumps]} {
        fail "no bump in $bump_map"
    }
}

# Boxes in um as {x1 y1 x2 y2}
proc pad_box {x y pad} {
    set half [expr {$pad / 2.0}]
    list [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]
}
proc overlap {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    list [expr {min($ax2, $bx2) - max($ax1, $bx1)}] [expr {min($ay2, $by2) - max($ay1, $by1)}]
}
proc inside {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    expr {$ax1 >= $bx1 && $ay1 >= $by1 && $ax2 <= $bx2 && $ay2 <= $by2}
}
proc um_box {box} {
    list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

# Layer of a wire, or the lower layer of a via
proc shape_layer {box} {
    if {![$box isVia]} {
        return [$box getTechLayer]
    }
    set via [$box getTechVia]
    if {$via eq "NULL"} {
        set via [$box getBlockVia]
    }
    return [$via getBottomLayer]
}

if {[llength $bumps]} {

    # Sites on the pitch, the grid centred on the die
    set columns [lsort -real -unique [lmap bump $bumps { lindex $bump 2 }]]
    set rows    [lsort -real -unique [lmap bump $bumps { lindex $bump 3 }]]
    set off_pitch {}
    foreach bump $bumps {
        lassign $bump site net x y
        foreach step [list [expr {($x - [lindex $columns 0]) / $bump_pitch}] [expr {($y - [lindex $rows 0]) / $bump_pitch}]] {
            if {abs($step - round($step)) * $bump_pitch > 0.001} {
                lappend off_pitch "$site ($x, $y)"
                break
            }
        }
    }
    set shift_x [expr {round(500.0 * ([lindex $columns 0] + [lindex $columns end] - $die_left - $die_right)) / 1000.0}]
    set shift_y [expr {round(500.0 * ([lindex $rows 0] + [lindex $rows end] - $die_bottom - $die_top)) / 1000.0}]
    if {[llength $off_pitch]} {
        fail "[llength $off_pitch] bump sites off the $bump_pitch um pitch: [lrange $off_pitch 0 4]"
    } elseif {abs($shift_x) > 0.5 || abs($shift_y) > 0.5} {
        fail [format "bump grid centred %+.3f, %+.3f um off the die's centre, more than 0.5 um" $shift_x $shift_y]
    } else {
        pass [format "%d bump sites on the %.0f um pitch, %d columns by %d rows, centred on the die (%+.3f, %+.3f um)" \
            [llength $bumps] $bump_pitch [llength $columns] [llength $rows] $shift_x $shift_y]
    }

    # Every bump has pin shapes of its rail under its pad
    set unpinned {}
    foreach bump $bumps {
        lassign $bump site net x y pad
        if {$net eq "none"} {
            continue
        }
        set port [$block findBTerm $net]
        set found 0
        if {$port ne "NULL"} {
            foreach pin [$port getBPins] {
                foreach box [$pin getBoxes] {
                    lassign [overlap [um_box $box] [pad_box $x $y $pad]] dx dy
                    if {$dx > 0 && $dy > 0} {
                        set found 1
                    }
                }
            }
        }
        if {!$found} {
            lappend unpinned "$site $net"
        }
    }
    if {[llength $unpinned]} {
        fail "[llength $unpinned] bumps with no pin of their rail under the pad in the database: [lrange $unpinned 0 4]"
    } else {
        pass "every bump has pins of its rail under its pad"
    }

    # VDD_CX only over the partition, and only VDD_CX and VSS there
    set partition_area [expr {$partition eq "" ? {} : [um_box [$partition getBBox]]}]
    set switched 0
    set over     0
    set strays   {}
    set intruders {}
    foreach bump $bumps {
        lassign $bump site net x y pad
        if {$net eq "none"} {
            continue
        }
        set box [pad_box $x $y $pad]
        if {$net eq "VDD_CX"} {
            incr switched
            if {![llength $partition_area] || ![inside $box $partition_area]} {
                lappend strays $site
            }
        }
        if {[llength $partition_area]} {
            lassign [overlap $box $partition_area] dx dy
            if {$dx > 0 && $dy > 0} {
                incr over
                if {$net ni {VDD_CX VSS}} {
                    lappend intruders "$site $net"
                }
            }
        }
    }
    if {$switched == 0} {
        fail "no VDD_CX bump"
    }
    if {[llength $strays]} {
        fail "[llength $strays] VDD_CX bumps not over the partition: [lrange $strays 0 4]"
    }
    if {[llength $intruders]} {
        fail "[llength $intruders] bumps over the partition on neither VDD_CX nor VSS: [lrange $intruders 0 4]"
    }
    if {$switched && ![llength $strays] && ![llength $intruders]} {
        pass "$switched VDD_CX bumps over the partition, all $over bumps over it on VDD_CX or VSS"
    }

    # None over the PLL corner itself
    set keepout [list [expr {$die_right - $pll_width_share * ($die_right - $die_left)}] $die_bottom \
                      $die_right [expr {$die_bottom + $pll_height_share * ($die_top - $die_bottom)}]]
    set over_pll {}
    set empty    {}
    foreach bump $bumps {
        lassign $bump site net x y pad
        lassign [overlap [pad_box $x $y $pad] $keepout] dx dy
        if {$dx > 0 && $dy > 0} {
            if {$net eq "none"} {
                lappend empty $site
            } else {
                lappend over_pll "$site $net"
            }
        }
    }
    if {[llength $over_pll]} {
        fail "[llength $over_pll] bumps over the PLL keep-out: [lrange $over_pll 0 4]"
    } else {
        pass "no bump over the PLL keep-out (empty sites [expr {[llength $empty] ? [join $empty] : "none"}])"
    }

    # Pads that reach into the halo may stand on M8 and M9 alone. The
    # grid of a bump is taken as its rail's shapes under its pad.
    set halo_area [list $pll_left $die_bottom $die_right $pll_top]
    set low_shapes {}
    set nearest {}
    foreach bump $bumps {
        lassign $bump site net x y pad
        if {$net eq "none"} {
            continue
        }
        set box [pad_box $x $y $pad]
        lassign [overlap $box $halo_area] dx dy
        set reach [expr {$dx > 0 && $dy > 0 ? min($dx, $dy) : -hypot(max(0.0, -$dx), max(0.0, -$dy))}]
        if {$net eq "VSS" && (![llength $nearest] || $reach > [lindex $nearest 1])} {
            set nearest [list $site $reach $dx $dy]
        }
        if {$reach <= 0} {
            continue
        }
        lassign $box x1 y1 x2 y2
        lassign $halo_area hx1 hy1 hx2 hy2
        set region [list [expr {max($x1, $hx1)}] [expr {max($y1, $hy1)}] [expr {min($x2, $hx2)}] [expr {min($y2, $hy2)}]]
        set supply [$block findNet $net]
        set shapes {}
        if {$supply ne "NULL"} {
            foreach wire [$supply getSWires] {
                lappend shapes {*}[$wire getWires]
            }
            set port [$block findBTerm $net]
            if {$port ne "NULL"} {
                foreach pin [$port getBPins] {
                    lappend shapes {*}[$pin getBoxes]
                }
            }
        }
        foreach shape $shapes {
            lassign [overlap [um_box $shape] $region] sx sy
            set layer [shape_layer $shape]
            if {$sx > 0 && $sy > 0 && [$layer getRoutingLevel] < 8} {
                lappend low_shapes [format "%s %s %s%s at (%.3f, %.3f)" $site $net [expr {[$shape isVia] ? "via on " : ""}] \
                    [$layer getName] [um [$shape xMin]] [um [$shape yMin]]]
            }
        }
    }
    if {![llength $nearest]} {
        set halo_text "no VSS bump"
    } elseif {[lindex $nearest 1] > 0} {
        set halo_text [format "nearest VSS bump %s reaches %.2f um into the halo (%.2f x %.2f um of its pad)" \
            [lindex $nearest 0] [lindex $nearest 1] [lindex $nearest 2] [lindex $nearest 3]]
    } else {
        set halo_text [format "nearest VSS bump %s is %.2f um clear of the halo" [lindex $nearest 0] [expr {-[lindex $nearest 1]}]]
    }
    if {[llength $low_shapes]} {
        fail "[llength $low_shapes] grid shapes below M8 under bump pads in the PLL halo: [lrange $low_shapes 0 2]; $halo_text"
    } else {
        pass "no grid below M8 under bump pads in the PLL halo, $halo_text"
    }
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
    # Judged on the figure as printed, to one decimal
    set offset [expr {[format %.1f $utilization] - $utilization_target}]
    if {abs($offset) > $utilization_tolerance + 1e-9} {
        fail [format "%s, %+.1f points off the target %.1f%%, more than %.1f" \
            $line $offset $utilization_target $utilization_tolerance]
    } else {
        pass [format "%s, within %.1f points of the target %.1f%%" $line $utilization_tolerance $utilization_target]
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
