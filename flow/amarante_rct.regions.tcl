# ----------------------------------------------------------------
# amarante_rct.regions.tcl
# Placement region of the bank read and command logic
# ----------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ================================================================
# Read multiplexer and operand register
# ================================================================

# The read data of banks 0-1 come down from their tiles and those of
# banks 2-3 from the partition's south edge, and they meet in the P3
# multiplexer in front of the operand register. Left to itself, the
# placer spreads the multiplexer along the row under the partition,
# so the buses cross each other in the gcells just below the
# partition's south-east corner. The region holds it lower down,
# where the buses can cross with room to spare.

# Cells on a path from a bank's read data to the operand register
proc is_boundary {inst} {
    set master [$inst getMaster]
    expr {[$master isBlock] || [$master isSequential]}
}

proc input_nets {inst} {
    set nets {}
    foreach pin [$inst getITerms] {
        if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
            lappend nets [$pin getNet]
        }
    }
    return $nets
}

proc output_nets {inst} {
    set nets {}
    foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
            lappend nets [$pin getNet]
        }
    }
    return $nets
}

set read_nets {}
set operand   {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match fakeram_256x* $master] || $master eq "rct_cx"} {
        foreach pin [$inst getITerms] {
            if {[$pin isOutputSignal] && [$pin getNet] ne "NULL" && [string match *rd* [[$pin getMTerm] getName]]} {
                lappend read_nets [$pin getNet]
            }
        }
    } elseif {[string match u_update.operand* [$inst getName]]} {
        lappend operand $inst
    }
}
if {![llength $read_nets] || [llength $operand] != 192} {
    error "read multiplexer not found: [llength $read_nets] read nets, [llength $operand] operand bits"
}

# Forward from the read data
set reached [dict create]
set nets $read_nets
while {[llength $nets]} {
    set next {}
    foreach net $nets {
        foreach pin [$net getITerms] {
            set inst [$pin getInst]
            if {![$pin isInputSignal] || [is_boundary $inst] || [dict exists $reached $inst]} {
                continue
            }
            dict set reached $inst 1
            lappend next {*}[output_nets $inst]
        }
    }
    set nets $next
}

# Back from the operand register, keeping the cells reached forward
set multiplexer [dict create]
set nets [lmap inst $operand { [$inst findITerm D] getNet }]
while {[llength $nets]} {
    set next {}
    foreach net $nets {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            continue
        }
        set inst [$driver getInst]
        if {![dict exists $reached $inst] || [dict exists $multiplexer $inst]} {
            continue
        }
        dict set multiplexer $inst 1
        lappend next {*}[input_nets $inst]
    }
    set nets $next
}

# ================================================================
# Commands of banks 2-3
# ================================================================

# The command and write data of banks 2-3 share their inputs with
# those of banks 0-1, so the placer put them by tile 0's channel, and
# they reached the partition's south edge only round its corner. The
# gates that drive the partition's inputs join the region too, found
# back through buffers and inverters.
set partition [$block findInst u_cx]
set commands [dict create]
set nets {}
foreach pin [$partition getITerms] {
    set net [$pin getNet]
    if {[$pin isInputSignal] && $net ne "NULL" && [$net getSigType] eq "SIGNAL" &&
        [regexp {^bk[0-9]+_} [[$pin getMTerm] getName]]} {
        lappend nets $net
    }
}
while {[llength $nets]} {
    set next {}
    foreach net $nets {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            continue
        }
        set inst [$driver getInst]
        if {[is_boundary $inst] || [dict exists $commands $inst]} {
            continue
        }
        dict set commands $inst 1
        if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
            lappend next {*}[input_nets $inst]
        }
    }
    set nets $next
}

# ================================================================
# Region
# ================================================================

# Within 20 um east and west of the partition's south-east corner,
# and 19 to 49 um below the partition, which leaves the band under
# its pins to the buses. Other cells may share the region.
set corner_x [[$partition getBBox] xMax]
set left   [expr {$corner_x - round(20.0 * $dbu)}]
set right  [expr {$corner_x + round(20.0 * $dbu)}]
set top    [expr {[[$partition getBBox] yMin] - round(19.0 * $dbu)}]
set bottom [expr {$top - round(30.0 * $dbu)}]

odb::dbRegion_create $block bank_logic
set region [$block findRegion bank_logic]
odb::dbBox_create $region $left $bottom $right $top
set members [lsort -unique [concat [dict keys $multiplexer] $operand [dict keys $commands]]]
foreach inst $members {
    $region addInst $inst
}
set area 0.0
foreach inst $members {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
puts [format "bank logic: %d multiplexer cells, %d operand bits, %d command cells, %.0f um2, in x %.1f-%.1f, y %.1f-%.1f um" \
    [dict size $multiplexer] [llength $operand] [dict size $commands] $area \
    [expr {double($left) / $dbu}] [expr {double($right) / $dbu}] \
    [expr {double($bottom) / $dbu}] [expr {double($top) / $dbu}]]
