# ----------------------------------------------------------------
# check_floorplan.tcl
# Placed design held to the floorplan and scan targets
# ----------------------------------------------------------------

# Run in the router's shell with LEVEL and CHECK_ODB set. Each
# failed rule prints FAIL and the script exits 1; the top's run
# also needs the partition's figures from its own run.
set level $::env(LEVEL)
set odb   $::env(CHECK_ODB)
set build [expr {[info exists ::env(CHECK_OUT)] ? $::env(CHECK_OUT) : "build/$level"}]
source flow/$level.tcl

set failures 0
proc fail {text} {
    puts "FAIL  $::level: $text"
    incr ::failures
}
proc pass {text} {
    puts "PASS  $::level: $text"
}
proc um {value} {
    expr {double($value) / $::dbu}
}

if {![file exists $odb]} {
    puts "FAIL  $level: no database $odb"
    exit 1
}
read_db $odb
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

# ================================================================
# Cell and macro areas
# ================================================================

set cell_area  0.0
set macro_area 0.0
set macros     {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        lappend macros $inst
        if {[$master getName] ne "rct_cx"} {
            set macro_area [expr {$macro_area + $area}]
        }
    } elseif {[$master isCore] && [$master getType] ne "CORE_SPACER"} {
        # Fill cells of a routed database are not logic
        set cell_area [expr {$cell_area + $area}]
    }
}
set figures [open $build/floorplan_figures.txt w]
puts $figures "cell_area_um2  [format %.1f $cell_area]"
puts $figures "macro_area_um2 [format %.1f $macro_area]"
close $figures

# ================================================================
# Signal layers, from the flow's settings and the database
# ================================================================

set settings [open flow/settings.tcl]
set text [read $settings]
close $settings
foreach name {signal_layers clock_layers} {
    if {![regexp "set $name +M(\[0-9\])-M(\[0-9\])" $text -> low high]} {
        fail "flow/settings.tcl sets no $name"
    } elseif {$high > 7} {
        fail "$name reach M$high, above M7"
    } else {
        pass "$name M$low-M$high"
    }
}
set high_pins {}
foreach port [$block getBTerms] {
    if {[$port getNet] ne "NULL" && [[$port getNet] getSigType] in {POWER GROUND}} {
        continue
    }
    foreach pin [$port getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > 7} {
                lappend high_pins [$port getName]
            }
        }
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    if {[llength [$net getSWires]]} {
        lappend high_pins [$net getName]
    }
}
if {[llength $high_pins]} {
    fail "signal pins or special wires above M7 or outside the supplies: [lrange $high_pins 0 4]"
} else {
    pass "signals on M1-M7 only"
}

# ================================================================
# Macros inside the core, apart from each other
# ================================================================

set illegal 0
foreach inst $macros {
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro [$inst getName] leaves the core"
        incr illegal
    }
    if {![$inst isPlaced]} {
        fail "macro [$inst getName] is not placed"
        incr illegal
    }
    foreach other $macros {
        if {$other eq $inst} {
            continue
        }
        set box2 [$other getBBox]
        if {[$box xMin] < [$box2 xMax] && [$box2 xMin] < [$box xMax] && [$box yMin] < [$box2 yMax] && [$box2 yMin] < [$box yMax]} {
            fail "macros [$inst getName] and [$other getName] overlap"
            incr illegal
        }
    }
}
if {!$illegal} {
    pass "[llength $macros] macros inside the core, none overlapping"
}

# Edge of a port's first pin: left, right, bottom or top
proc port_edge {port} {
    set box [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
    if {$box eq ""} {
        return none
    }
    set die $::die
    if {[$box xMin] <= [$die xMin]} { return left }
    if {[$box xMax] >= [$die xMax]} { return right }
    if {[$box yMin] <= [$die yMin]} { return bottom }
    if {[$box yMax] >= [$die yMax]} { return top }
    return inside
}

# Macro pins face east (MY) or west (R0); tiles face over a channel
proc facing {left right label} {
    if {[$left getOrient] ne "MY" || [$right getOrient] ne "R0"} {
        fail "$label: orientations [$left getOrient] and [$right getOrient], not MY and R0"
        return
    }
    set gap [um [expr {[[$right getBBox] xMin] - [[$left getBBox] xMax]}]]
    if {$gap < $::tile_channel - 0.1} {
        fail "$label: channel of [format %.2f $gap] um, less than $::tile_channel"
        return
    }
    pass "$label: pins face each other over [format %.2f $gap] um"
}

# Top edge of a macro against the core's
proc flush_north {inst label} {
    set gap [um [expr {[$::core yMax] - [[$inst getBBox] yMax]}]]
    if {$gap > 0.1} {
        fail "$label is [format %.3f $gap] um below the north edge"
    } else {
        pass "$label flush with the north edge"
    }
}

# ================================================================
# Level rules
# ================================================================

source scripts/check_floorplan_$level.tcl

# ================================================================
# Spare cells
# ================================================================

# Spares as the flow listed them at global placement. Each must keep
# its master and fixed place through every later stage, with every
# input on its own tie and its outputs open. All but the flops are
# dont_touch, since a dont_touch flop stops the tree builder.
set spare_list [expr {[info exists ::env(CHECK_SPARES)] ? $::env(CHECK_SPARES) : "build/$level/4_global_spares.txt"}]
set spares [dict create]
set spare_pitch  0.0
set placed_cells 0
if {![file exists $spare_list]} {
    fail "no spare list $spare_list"
} else {
    set file [open $spare_list]
    foreach line [split [read $file] "\n"] {
        if {[regexp {spares on ([0-9]+) cells.* pitch ([0-9.]+) um} $line -> placed_cells spare_pitch]} {
            continue
        } elseif {[llength $line] && [string index $line 0] ne "#"} {
            dict set spares [lindex $line 0] $line
        }
    }
    close $file
}

set lost    {}
set changed {}
set loose   {}
set guarded {}
set kinds   [dict create]
set spare_regions [dict create]
set spare_flops {}
dict for {name entry} $spares {
    lassign $entry - master x y orient - tie_name
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        lappend lost $name
        continue
    }
    lassign [$inst getLocation] inst_x inst_y
    if {[[$inst getMaster] getName] ne $master || [$inst getOrient] ne $orient ||
        abs([um $inst_x] - $x) > 0.0005 || abs([um $inst_y] - $y) > 0.0005 ||
        [$inst getPlacementStatus] ni {FIRM LOCKED}} {
        lappend changed $name
    }
    dict incr kinds [[$inst getMaster] getName]
    set region [$inst getRegion]
    dict incr spare_regions [expr {$region eq "NULL" ? "none" : [$region getName]}]

    # Every input on a net that only a tie cell drives, every output open
    set tie [$block findInst $tie_name]
    foreach pin [$inst getITerms] {
        set net [$pin getNet]
        if {[[$pin getMTerm] getSigType] ne "SIGNAL"} {
            continue
        }
        if {[$pin isOutputSignal]} {
            if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
                lappend loose "$name/[[$pin getMTerm] getName]"
            }
        } elseif {$net eq "NULL" || $tie eq "NULL" || [$net getFirstOutput] eq "NULL" ||
                  [[$net getFirstOutput] getInst] ne $tie || ![string match TIE* [[$tie getMaster] getName]]} {
            lappend loose "$name/[[$pin getMTerm] getName]"
        }
    }

    set flop [[$inst getMaster] isSequential]
    if {$flop} {
        lappend spare_flops $name
        if {[string match SDF* $master]} {
            fail "spare $name is a scan flop"
        }
    }
    if {[$inst isDoNotTouch] == $flop} {
        lappend guarded $name
    }
}
set unlisted {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match spare_* $name] && ![dict exists $spares $name] && ![string match *_tie $name]} {
        lappend unlisted $name
    }
}

# About 1% of the level's cells when the spares were placed, and at
# least 32. The share at the stage checked is given too.
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isCore] && [$master getType] ni {CORE_WELLTAP CORE_SPACER} && ![string match spare_* [$inst getName]]} {
        incr cells
    }
}
set count [dict size $spares]
set share [expr {100.0 * $count / max(1, $cells)}]
if {$count < max(32, round(0.01 * $placed_cells))} {
    fail "$count spares, fewer than 32 or 1% of the $placed_cells cells at placement"
}
foreach {names label} [list \
        $lost     "spares removed" \
        $changed  "spares resized, moved or no longer fixed" \
        $loose    "spare pins not tied or not open" \
        $unlisted "spare-like cells not in the list" \
        $guarded  "spares with dont_touch on a flop or without it on a gate"] {
    if {[llength $names]} {
        fail "[llength $names] $label: [lrange $names 0 4]"
    }
}
if {![llength [concat $lost $changed $loose $unlisted $guarded]]} {
    pass [format "%d spares in place, tied and open (%s), %.2f%% of %d cells" $count \
        [join [lmap {kind number} [lsort -stride 2 $kinds] { string cat $number " " [regsub {_ASAP7.*} $kind {}] }] {, }] \
        $share $cells]
}

# Spread: every square of two lattice pitches that is at least half
# covered by rows holds a spare, and every placement region some
if {$spare_pitch > 0} {
    set side [expr {2.0 * $spare_pitch}]
    set coverage [dict create]
    foreach row [$block getRows] {
        set box [$row getBBox]
        for {set i [expr {int([um [expr {[$box xMin] - [$core xMin]}]] / $side)}]} \
            {$i * $side < [um [expr {[$box xMax] - [$core xMin]}]]} {incr i} {
            set left  [expr {max([um [$box xMin]], [um [$core xMin]] + $i * $side)}]
            set right [expr {min([um [$box xMax]], [um [$core xMin]] + ($i + 1) * $side)}]
            set j [expr {int([um [expr {[$box yMin] - [$core yMin]}]] / $side)}]
            if {![dict exists $coverage "$i $j"]} {
                dict set coverage "$i $j" 0.0
            }
            dict set coverage "$i $j" [expr {[dict get $coverage "$i $j"] + ($right - $left) * [um [$box dy]]}]
        }
    }
    set occupied [dict create]
    dict for {name entry} $spares {
        set i [expr {int(([lindex $entry 2] - [um [$core xMin]]) / $side)}]
        set j [expr {int(([lindex $entry 3] - [um [$core yMin]]) / $side)}]
        dict set occupied "$i $j" 1
    }
    set empty {}
    set squares 0
    dict for {square area} $coverage {
        if {$area >= 0.5 * $side * $side} {
            incr squares
            if {![dict exists $occupied $square]} {
                lappend empty [lmap index $square { format %.1f [expr {$index * $side}] }]
            }
        }
    }
    if {[llength $empty]} {
        fail "[llength $empty] of $squares row squares of [format %.1f $side] um hold no spare, at (um from the core's corner) [lrange $empty 0 4]"
    } else {
        pass "every one of $squares row squares of [format %.1f $side] um holds a spare"
    }
}
foreach region [$block getRegions] {
    if {![dict exists $spare_regions [$region getName]]} {
        fail "region [$region getName] holds no spare"
    } else {
        pass "region [$region getName] holds [dict get $spare_regions [$region getName]] spares"
    }
}

# ================================================================
# Scan chains
# ================================================================

# Port behind a clock pin, through buffers, inverters and clock gates
proc clock_port {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach port [$net getBTerms] {
            if {[$port getIoType] eq "INPUT"} {
                return [$port getName]
            }
        }
        set driver ""
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                set driver $pin
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# Scan inputs and outputs that a net reaches through the buffers and
# inverters of repair
proc reach {net} {
    set found {}
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
            continue
        }
        set inst [$pin getInst]
        set master [[$inst getMaster] getName]
        set name [[$pin getMTerm] getName]
        if {[string match SDF* $master] && $name eq "SI"} {
            lappend found flop $inst
        } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend found {*}[reach [$out getNet]]
                }
            }
        }
    }
    foreach port [$net getBTerms] {
        if {[string match scan_out* [$port getName]]} {
            lappend found port [$port getName]
        }
    }
    return $found
}

# Spare flops are plain flops off every chain, since a metal-only fix
# can't restitch a chain.
set scan_flops {}
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]] && ![dict exists $spares [$inst getName]]} {
        lappend scan_flops $inst
    }
}
if {[llength $spare_flops]} {
    puts "NOTE  $level: [llength $spare_flops] spare flops are on no chain, since a metal-only fix can't restitch\
        a chain: [join [lsort $spare_flops] { }]"
}

# Walk from each scan input port to a scan output port
set chained 0
set chains  0
foreach port [$block getBTerms] {
    if {![regexp {^scan_in(\[[0-9]+\])?$} [$port getName]]} {
        continue
    }
    set net [$port getNet]
    if {$net eq "NULL"} {
        continue
    }
    set length 0
    set clocks {}
    set supplies {}
    set visited {}
    set outputs {}
    set found [reach $net]
    if {![llength $found]} {
        continue
    }
    while {[llength $found]} {
        set flops [lmap {kind item} $found { if {$kind ne "flop"} continue; set item }]
        set outputs [lmap {kind item} $found { if {$kind ne "port"} continue; set item }]
        if {[llength $flops] == 0} {
            break
        }
        if {[llength $flops] > 1 || [llength $outputs]} {
            fail "chain from [$port getName] forks after $length flops"
            break
        }
        set inst [lindex $flops 0]
        if {[dict exists $visited [$inst getName]]} {
            fail "chain from [$port getName] loops at [$inst getName]"
            break
        }
        dict set visited [$inst getName] 1
        incr length
        foreach pattern $scan_exclude {
            if {[string match $pattern [$inst getName]]} {
                fail "synchronizer first stage [$inst getName] is on the chain from [$port getName]"
            }
        }
        dict set clocks [clock_port [$inst findITerm CLK]] 1
        dict set supplies [[[$inst findITerm VDD] getNet] getName] 1
        set net [[$inst findITerm QN] getNet]
        set found [expr {$net eq "NULL" ? {} : [reach $net]}]
    }
    incr chains
    incr chained $length
    set label "chain [$port getName]"
    if {[llength $outputs] != 1} {
        fail "$label ($length flops) ends at no scan output"
    }
    if {$length > $max_chain_length} {
        fail "$label has $length flops, more than $max_chain_length"
    }
    if {[dict size $clocks] != 1 || [dict keys $clocks] eq ""} {
        fail "$label runs on clocks {[dict keys $clocks]}"
    }
    if {[dict size $supplies] != 1} {
        fail "$label spans supplies {[dict keys $supplies]}"
    }
    puts "      $label -> $outputs: $length flops, clock [dict keys $clocks], supply [dict keys $supplies]"
}
if {$chained != [llength $scan_flops]} {
    fail "[expr {[llength $scan_flops] - $chained}] of [llength $scan_flops] scan flops are on no chain"
} elseif {$chains == 0} {
    fail "no scan chain found"
} else {
    pass "$chains chains hold all [llength $scan_flops] scan flops"
}

# ================================================================
# Verdict
# ================================================================

if {$failures} {
    puts "CHECK FAIL $level: $failures rules failed"
    exit 1
}
puts "CHECK PASS $level"
exit 0
