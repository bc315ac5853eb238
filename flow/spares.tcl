# ----------------------------------------------------------------
# spares.tcl
# Spare cells spread over the rows
# ----------------------------------------------------------------

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# ================================================================
# Count, mix and flavour
# ================================================================

# About 1% of the level's cells, and at least 32. Shares in percent.
# The flops are plain DFFHQN, since a metal-only fix can't restitch a
# scan chain.
set spare_share   0.01
set spare_minimum 32
set spare_mix {
    INVx2     16
    BUFx2     10
    NAND2x1   20
    NOR2x1    20
    AOI21x1   10
    OAI21x1   10
    AOI22x1    5
    OAI22x1    5
    DFFHQNx1   4
}
set spare_tie TIELOx1

# Standard cells and their most common threshold flavour
set cells    0
set flavours {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isCore] && [$master getType] ni {CORE_WELLTAP CORE_SPACER}} {
        incr cells
        if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
            dict incr flavours $flavour
        }
    }
}
set flavour [lindex [lsort -stride 2 -index 1 -integer -decreasing $flavours] 0]
set total   [expr {max($spare_minimum, round($spare_share * $cells))}]

# ================================================================
# Free row segments
# ================================================================

# Rows by their lower edge, each with its span, orientation and site
# width; taps, macros and blockages are taken out of them.
set rows {}
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
    set row_area [expr {$row_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

set core  [$block getCoreArea]
set taken {}
proc take {x1 y1 x2 y2} {
    set base [$::core yMin]
    set y [expr {$base + max(0, ($y1 - $base) / $::row_height) * $::row_height}]
    for {} {$y < $y2} {incr y $::row_height} {
        if {[dict exists $::rows $y]} {
            dict lappend ::taken $y [list $x1 $x2]
        }
    }
}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {FIRM LOCKED COVER} || [[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# A free slot of the given width at or near x in the row at y, as its
# x on the site grid and the row's orientation, or empty
proc free_slot {x y width} {
    if {![dict exists $::rows $y]} {
        return {}
    }
    foreach segment [dict get $::rows $y] {
        lassign $segment left right orient site
        if {$x < $left || $x >= $right} {
            continue
        }
        set x [expr {$left + ($x - $left) / $site * $site}]
        for {set step 0} {$step < 40} {incr step} {
            foreach trial [list [expr {$x + $step * $site}] [expr {$x - $step * $site}]] {
                if {$trial < $left || $trial + $width > $right} {
                    continue
                }
                set clear 1
                if {[dict exists $::taken $y]} {
                    foreach span [dict get $::taken $y] {
                        if {$trial < [lindex $span 1] && [lindex $span 0] < $trial + $width} {
                            set clear 0
                            break
                        }
                    }
                }
                if {$clear} {
                    return [list $trial $orient]
                }
            }
        }
    }
    return {}
}

# ================================================================
# Places on a staggered lattice
# ================================================================

# One place for each spare on a lattice whose pitch gives every spare
# an equal share of the row area. A place off the rows moves to the
# nearest free row within half a pitch, or is lost. The pitch shrinks
# until there are enough places, and every place takes a spare, so the
# count can end a few above the share. Thinning the places instead
# left a corner square of the spread check without a spare.
set tie_master [$db findMaster ${spare_tie}_ASAP7_75t_$flavour]
set widest 0
foreach kind [dict keys $spare_mix] {
    set widest [expr {max($widest, [[$db findMaster ${kind}_ASAP7_75t_$flavour] getWidth])}]
}
set slot_width [expr {[$tie_master getWidth] + $widest}]

set pitch [expr {sqrt($row_area / $total) * $dbu}]
while {1} {
    set row_offsets 0
    for {set offset 1} {$offset * $row_height < $pitch / 2} {incr offset} {
        lappend row_offsets $offset -$offset
    }
    set places {}
    set line 0
    for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {set y [expr {$y + $pitch}]} {
        set row_y [expr {[$core yMin] + int(($y - [$core yMin]) / $row_height) * $row_height}]
        set xs {}
        for {set x [expr {[$core xMin] + $pitch * (0.5 + 0.5 * ($line % 2))}]} {$x < [$core xMax]} {set x [expr {$x + $pitch}]} {
            lappend xs [expr {round($x)}]
        }
        if {$line % 2} {
            set xs [lreverse $xs]
        }
        foreach x $xs {
            foreach offset $row_offsets {
                set trial_y [expr {$row_y + $offset * $row_height}]
                set slot [free_slot $x $trial_y $slot_width]
                if {[llength $slot]} {
                    lappend places [list [lindex $slot 0] $trial_y [lindex $slot 1]]
                    break
                }
            }
        }
        incr line
    }
    if {[llength $places] >= $total} {
        break
    }
    set pitch [expr {$pitch * 0.98}]
}
set chosen $places
set total  [llength $places]

# Whole counts by largest remainder, at least two of each kind
set counts {}
set remainders {}
foreach {kind share} $spare_mix {
    set exact [expr {$total * $share / 100.0}]
    dict set counts $kind [expr {max(2, int($exact))}]
    lappend remainders [list $kind [expr {$exact - int($exact)}]]
}
foreach entry [lsort -real -decreasing -index 1 $remainders] {
    if {[tcl::mathop::+ {*}[dict values $counts]] >= $total} {
        break
    }
    dict incr counts [lindex $entry 0]
}
set total [tcl::mathop::+ {*}[dict values $counts]]
if {$total > [llength $chosen]} {
    error "spares: $total spares for [llength $chosen] places"
}

# Kinds interleaved, so that neighbouring places get different kinds
set sequence {}
set placed   [dict map {kind count} $counts { expr 0 }]
for {set index 0} {$index < $total} {incr index} {
    set best ""
    dict for {kind count} $counts {
        set behind [expr {double($count) * ($index + 1) / $total - [dict get $placed $kind]}]
        if {$best eq "" || $behind > $best_behind} {
            set best $kind
            set best_behind $behind
        }
    }
    lappend sequence $best
    dict incr placed $best
}

# ================================================================
# Spares and their ties
# ================================================================

# Each spare has a tie-low cell of its own to its west, which holds
# every input. Both are fixed in place, and the ties, their nets and
# every spare but the flops are dont_touch, so that repair neither
# resizes the spares nor splits their ties. A dont_touch flop stops
# the tree builder, so the spare flops are left free and kept by their
# fixed places and tied clocks alone.
set created {}
set numbers [dict map {kind count} $counts { expr 0 }]
foreach kind $sequence place $chosen {
    lassign $place x y orient
    dict incr numbers $kind
    set master [$db findMaster ${kind}_ASAP7_75t_$flavour]
    regsub {x[0-9]+$} [string tolower $kind] {} base
    set name [format "spare_%s_%03d" $base [dict get $numbers $kind]]

    set tie [odb::dbInst_create $block $tie_master ${name}_tie]
    $tie setOrient $orient
    $tie setLocation $x $y
    $tie setPlacementStatus FIRM
    set spare [odb::dbInst_create $block $master $name]
    $spare setOrient $orient
    $spare setLocation [expr {$x + [$tie_master getWidth]}] $y
    $spare setPlacementStatus FIRM
    dict lappend taken $y [list $x [expr {$x + $slot_width}]]

    set net [odb::dbNet_create $block ${name}_low]
    foreach pin [$tie getITerms] {
        if {[$pin isOutputSignal]} {
            $pin connect $net
        }
    }
    foreach pin [$spare getITerms] {
        if {[$pin isInputSignal]} {
            $pin connect $net
        }
    }
    lappend created [list $spare $tie $net]
}
global_connect

foreach entry $created {
    lassign $entry spare tie net
    if {![[$spare getMaster] isSequential]} {
        $spare setDoNotTouch 1
    }
    $tie setDoNotTouch 1
    $net setDoNotTouch 1
}

# Spares inside a placement region join it
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
        foreach entry $created {
            foreach inst [lrange $entry 0 1] {
                set cell [$inst getBBox]
                if {[$cell xMin] >= [$box xMin] && [$cell xMax] <= [$box xMax] &&
                    [$cell yMin] >= [$box yMin] && [$cell yMax] <= [$box yMax]} {
                    $region addInst $inst
                }
            }
        }
    }
}

# ================================================================
# List for engineering changes
# ================================================================

set list [open $build/4_global_spares.txt w]
puts $list [format "# %d spares on %d cells, %s flavour, lattice pitch %.2f um" \
    $total $cells $flavour [expr {$pitch / $dbu}]]
puts $list [format "# %-22s %-22s %9s %9s %-6s %-10s %s" name master x_um y_um orient region tie]
foreach entry $created {
    lassign $entry spare tie
    set region [$spare getRegion]
    lassign [$spare getLocation] x y
    puts $list [format "%-24s %-22s %9.3f %9.3f %-6s %-10s %s" [$spare getName] [[$spare getMaster] getName] \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [$spare getOrient] \
        [expr {$region eq "NULL" ? "-" : [$region getName]}] [$tie getName]]
}
close $list
stage_note "$total spares ([join [lmap {kind count} $counts { string cat $count " " $kind }] {, }]) at a pitch of [format %.2f [expr {$pitch / $dbu}]] um"
