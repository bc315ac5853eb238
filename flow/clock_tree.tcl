# ----------------------------------------------------------------
# clock_tree.tcl
# Clock tree, early macro clocks and post-tree repair
# ----------------------------------------------------------------

source flow/settings.tcl
source flow/late_stages.tcl
read_db $build/5_place.odb
read_sdc constraints/$level.func.sdc
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# The platform prices clock wires at 51 ohm/um, while the tree is
# routed on M4-M7, where M5's 19 ohm/um is typical.
set_wire_rc -clock -layer M5

# scan_en is left free, so that shift paths get hold repair and the
# enable its own buffer tree. Sign-off holds it by case analysis.
unset_case_analysis [get_ports scan_en]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ================================================================
# scan_en buffer tree
# ================================================================

# Placement's repair left scan_en with chains of buffers and inverter
# pairs. The enable of every scan flop and clock gate is moved back
# onto the port's net, the repeaters left without loads are removed,
# and a tree is built in their place: a leaf buffer over the enables of
# each small square, a branch buffer over the leaves of each larger
# square, and a root.
proc repeaters_below {net} {
    set found {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
            continue
        }
        lappend found $inst
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend found {*}[repeaters_below [$output getNet]]
            }
        }
    }
    return $found
}

proc load_count {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

proc buffer_level {net size cell name} {
    set groups {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            set box [[$iterm getInst] getBBox]
            set x [$box xCenter]
            set y [$box yCenter]
        }
        set x [expr {double($x) / $::dbu}]
        set y [expr {double($y) / $::dbu}]
        dict lappend groups "[expr {int($x / $size)}] [expr {int($y / $size)}]" [list $iterm $x $y]
    }
    dict for {square loads} $groups {
        set x [expr {[tcl::mathop::+ {*}[lmap load $loads { lindex $load 1 }]] / [llength $loads]}]
        set y [expr {[tcl::mathop::+ {*}[lmap load $loads { lindex $load 2 }]] / [llength $loads]}]
        insert_buffer -buffer_cell $cell -location [list $x $y] -buffer_name $name -net_name $name \
            -load_pins [lmap load $loads { sta::db_to_sta_pin [lindex $load 0] }]
    }
    return [dict size $groups]
}

set scan_enable [[$block findBTerm scan_en] getNet]
set repeaters [repeaters_below $scan_enable]
foreach inst [$block getInsts] {
    set enable [$inst findITerm SE]
    if {[regexp {^(SDFH|ICG)} [[$inst getMaster] getName]] && [$enable getNet] ne $scan_enable} {
        $enable disconnect
        $enable connect $scan_enable
    }
}
set removed 0
foreach inst [lreverse $repeaters] {
    foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [load_count [$output getNet]] == 0} {
            set net [$output getNet]
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
            incr removed
            break
        }
    }
}
set scan_tree_report [open $build/6_cts_scan_en.txt w]
puts $scan_tree_report "repeaters removed $removed of [llength $repeaters]"
foreach {tier size cell} $scan_enable_tree {
    puts $scan_tree_report [format "%-6s %6.1f um squares  %4d x %s" $tier $size \
        [buffer_level $scan_enable $size $cell scan_en_$tier] $cell]
}
close $scan_tree_report

# ================================================================
# Clock gates at their registers
# ================================================================

# Each gate is moved to the centroid of the registers that it clocks,
# so that its tree starts where its sinks are. It takes the low
# threshold flavour of the tree's buffers. The regular one is slower
# at SS against FF than they are, and left the mean arrival 8 ps
# later at SS.
set moved 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match ICG* [$master getName]]} {
        continue
    }
    set output [$inst findITerm GCLK]
    set x 0.0
    set y 0.0
    set sinks 0
    foreach iterm [[$output getNet] getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set box [[$iterm getInst] getBBox]
        set x [expr {$x + [$box xCenter]}]
        set y [expr {$y + [$box yCenter]}]
        incr sinks
    }
    if {!$sinks} {
        continue
    }
    set low_vt [[ord::get_db] findMaster [string map {_75t_R _75t_L} [$master getName]]]
    if {$low_vt ne "NULL"} {
        $inst swapMaster $low_vt
    }
    $inst setLocation [expr {round($x / $sinks - [$master getWidth] / 2.0)}] \
        [expr {round($y / $sinks - [$master getHeight] / 2.0)}]
    $inst setPlacementStatus PLACED
    incr moved
}
stage_note "$moved clock gates moved to the centroid of their registers"
detailed_placement

# ================================================================
# SRAM clock pins off the tree
# ================================================================

# The tree builder would put the SRAMs on a tree of their own, timed
# apart from their registers. They are hung on the register tree once
# it stands.
set clock_nets {}
foreach clock [all_clocks] {
    foreach port [get_property $clock sources] {
        lappend clock_nets [[$block findBTerm [get_full_name $port]] getNet]
    }
}
set sram_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || ![sram_master [[$inst getMaster] getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ni $clock_nets || ![$iterm isInputSignal]} {
            continue
        }
        lappend sram_clocks [list $inst [$iterm getMTerm] $net]
        $iterm disconnect
    }
}
stage_note "[llength $sram_clocks] SRAM clock pins held off the tree"

# ================================================================
# Gated trees
# ================================================================

# A gated group follows the bit order of its datapath, so a cache
# entry's registers span the whole cache and its gate needs a tree of
# up to three levels below it. Built in one pass with the rest, each
# gate lands at a leaf of the upper tree and every ungated branch is
# padded to match, so that the clock reaches its registers about 40 ps
# later than in release 1.1 at SS. The gated trees are therefore built
# first. The register tree then takes each gate as a sink with that
# delay behind it, and hangs it higher up. The 32 gates of the cache
# data share one centroid, and with double spacing on their trees'
# upper nets global routing overflowed there, so the gated trees get
# no non-default rule.
set gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend gates $inst
    }
}
if {[llength $gates]} {
    clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew \
        -apply_ndr none -clk_nets [lmap gate $gates { [[$gate findITerm GCLK] getNet] getName }]
}
stage_note "[llength $gates] gated trees built"

# ================================================================
# Register tree
# ================================================================

clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew \
    -apply_ndr $clock_tree_ndr -clk_nets [lmap net $clock_nets { $net getName }]
estimate_parasitics -placement
set ::clock_tree_built 1

# ================================================================
# Tree nets and buffers
# ================================================================

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return $iterm
        }
    }
    return NULL
}

proc buffer_input {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# A buffer taken out again, its loads back on its input net
proc remove_pad {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            set source [$iterm getNet]
        }
    }
    set net [[output_iterm $inst] getNet]
    foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
            $load disconnect
            $load connect $source
        }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
}

# The tree net one buffer up, or NULL at the clock port or a gate
proc tree_parent {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        return NULL
    }
    return [[buffer_input [$driver getInst]] getNet]
}

# Rising clock arrival at a pin, midway between early and late
proc rise_arrival {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
    if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        return ""
    }
    expr {($early + $late) / 2.0}
}

# ================================================================
# SRAM clocks ahead of their registers
# ================================================================

# Each SRAM clock pin gets a buffer of its own beside it, since the
# pin's load would slow any tree net it joined. The buffer goes on the
# leaf net of the registers that feed the SRAM, then one tree level up
# at a time, until hold into the SRAM meets its margin at the fast
# corner. The advance shrinks at FF with the buffer delays, so it is
# set there. Above the leaf the buffer stands beside the driver of
# its tree net and drives the wire to the SRAM itself. Left beside
# the SRAM, it hung up to 120 um of wire on an upper net of the tree,
# and every register below that net came 30 to 45 ps late at SS
# (release 2.0).

# The clock gate above a tree net, or NULL where buffers alone lead
# up to the clock port
proc gate_above {net} {
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return NULL
        }
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            return $inst
        }
        set input [buffer_input $inst]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            return NULL
        }
        set net [$input getNet]
    }
}

# An SRAM takes every clock edge, so its leaf is the ungated net that
# clocks most of its feeding registers. Where a gate clocks them all,
# the net above the gate is taken.
proc feeding_leaf {inst} {
    set name   [$inst getName]
    set inputs [get_pins -of_objects [get_cells $name] -filter "direction == input"]
    set counts {}
    foreach pin [get_fanin -to $inputs -startpoints_only] {
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "CLOCK"} {
            continue
        }
        dict incr counts [[$iterm getNet] getName]
    }
    if {![dict size $counts]} {
        error "no clocked register feeds $name"
    }
    set ranked [lsort -integer -decreasing -stride 2 -index 1 $counts]
    foreach {net_name count} $ranked {
        set net [$::block findNet $net_name]
        if {[gate_above $net] eq "NULL"} {
            return $net
        }
    }
    set net [$::block findNet [lindex $ranked 0]]
    while {[set gate [gate_above $net]] ne "NULL"} {
        stage_note "$name: every feeding register is behind [$gate getName], the leaf is taken above it"
        set net [[$gate findITerm CLK] getNet]
    }
    return $net
}

# A buffer moved beside the driver of the tree net that it hangs on,
# where the level asks for it
proc tap_buffer {inst net} {
    set driver [$net getFirstOutput]
    if {!$::sram_clock_at_tap || $driver eq "NULL"} {
        return
    }
    set box [[$driver getInst] getBBox]
    $inst setLocation [$box xMin] [$box yMin]
    $inst setPlacementStatus PLACED
}

proc sram_hold_slack {inst} {
    set inputs [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"]
    set paths  [find_timing_paths -path_delay min -to $inputs -corner $::hold_corner -group_path_count 1]
    if {![llength $paths]} {
        return 1e9
    }
    return [expr {[[lindex $paths 0] slack] * 1e12}]
}

set hold_corner [lindex $corners end]
set advance_report [open $build/6_cts_sram_clocks.txt w]
puts $advance_report [format "%-40s %-6s %6s  %-24s %10s  %s" SRAM pin levels net "hold_$hold_corner" padding]
foreach entry $sram_clocks {
    lassign $entry inst mterm
    set iterm [$inst getITerm $mterm]
    set net   [feeding_leaf $inst]
    $iterm connect $net

    set box [$iterm getBBox]
    set location [list [expr {double([$box xCenter]) / $dbu}] [expr {double([$box yCenter]) / $dbu}]]
    set buffer [insert_buffer -buffer_cell $sram_clock_buffer -load_pins [list [sta::db_to_sta_pin $iterm]] \
        -location $location -buffer_name sram_clock -net_name sram_clock]
    set buffer_inst [$block findInst [get_full_name $buffer]]
    set input [buffer_input $buffer_inst]
    estimate_parasitics -placement

    # Up to the root, or the first level that meets the margin; where
    # none does, the best one
    set levels 0
    set best   {}
    while {1} {
        set slack [sram_hold_slack $inst]
        stage_note "[$inst getName] [$mterm getName] on [$net getName], $levels levels up: hold $slack ps"
        if {![llength $best] || $slack > [lindex $best 0]} {
            set best [list $slack $levels $net]
        }
        set parent [tree_parent $net]
        if {$slack >= $sram_hold_margin || $parent eq "NULL"} {
            break
        }
        $input disconnect
        set net $parent
        $input connect $net
        incr levels
        tap_buffer $buffer_inst $net
        estimate_parasitics -placement
    }
    lassign $best slack levels best_net
    if {$best_net ne $net} {
        $input disconnect
        $input connect $best_net
        if {$levels && $sram_clock_at_tap} {
            tap_buffer $buffer_inst $best_net
        } else {
            $buffer_inst setLocation {*}[lmap value $location { expr {round($value * $dbu)} }]
        }
        estimate_parasitics -placement
    }
    if {$levels && $sram_clock_at_tap} {
        set box [$buffer_inst getBBox]
        set location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
    }

    # A level near the root can advance the clock far beyond the
    # margin, which setup into the SRAM pays for. Padding buffers then
    # go in front of its buffer, each the slowest that keeps the margin.
    set trims {}
    while {[llength $trims] < $clock_pad_limit} {
        set pick {}
        foreach cell $clock_pad_buffers {
            set pad [insert_buffer -buffer_cell $cell -load_pins [list [sta::db_to_sta_pin $input]] \
                -location $location -buffer_name sram_trim -net_name sram_trim]
            estimate_parasitics -placement
            set trial [sram_hold_slack $inst]
            remove_pad [$block findInst [get_full_name $pad]]
            if {$trial >= $sram_hold_margin && (![llength $pick] || $trial < [lindex $pick 0])} {
                set pick [list $trial $cell]
            }
        }
        if {![llength $pick]} {
            break
        }
        lassign $pick slack cell
        insert_buffer -buffer_cell $cell -load_pins [list [sta::db_to_sta_pin $input]] \
            -location $location -buffer_name sram_trim -net_name sram_trim
        estimate_parasitics -placement
        lappend trims $cell
    }
    estimate_parasitics -placement
    puts $advance_report [format "%-40s %-6s %6d  %-24s %10.1f  %s" \
        [$inst getName] [$mterm getName] $levels [$best_net getName] $slack [join $trims]]
}
close $advance_report

# ================================================================
# Gates to the mean arrival
# ================================================================

# The tree builder hangs the gates of small groups at its leaves, and
# the SRAM clocks load some branches further, so that some gated
# registers come up to 40 ps after the others at SS, while the deep
# trees of the cache entries leave theirs early. A gate whose
# registers are off the mean by more than half the tolerance moves one
# level up if they are late, or gets the one of the padding buffers in
# front of it that brings them nearest if they are early.
proc gated_gaps {gate means} {
    set pins [get_fanout -from [get_pins [$gate getName]/GCLK] -endpoints_only -flat]
    lmap corner $::corners mean $means {
        set times [lmap pin $pins { expr {[set time [rise_arrival $pin $corner]] eq "" ? [continue] : $time} }]
        expr {[tcl::mathop::+ {*}$times] / [llength $times] - $mean}
    }
}

proc worst_gap {values} {
    tcl::mathfunc::max {*}[lmap value $values { expr {abs($value)} }]
}

set raised 0
set padded 0
if {[llength $gates]} {
    set means [lmap corner $corners { mean_clock_arrival clk $corner }]
    foreach gate $gates {
        set clock_iterm [$gate findITerm CLK]
        set net  [$clock_iterm getNet]
        set gaps [gated_gaps $gate $means]
        if {[worst_gap $gaps] <= $arrival_tolerance / 2} {
            continue
        }
        if {[lindex $gaps 0] > 0} {
            set parent [tree_parent $net]
            if {$parent eq "NULL"} {
                continue
            }
            set step [lmap corner $corners {
                expr {[rise_arrival [sta::db_to_sta_pin [$net getFirstOutput]] $corner]
                      - [rise_arrival [sta::db_to_sta_pin [$parent getFirstOutput]] $corner]}
            }]
            if {[worst_gap [lmap gap $gaps delay $step { expr {$gap - $delay} }]] < [worst_gap $gaps]} {
                $clock_iterm disconnect
                $clock_iterm connect $parent
                incr raised
            }
            continue
        }
        set box [$gate getBBox]
        set location [list [expr {double([$box xCenter]) / $dbu}] [expr {double([$box yCenter]) / $dbu}]]
        set best [list [worst_gap $gaps] {}]
        foreach cell $clock_pad_buffers {
            set pad [insert_buffer -buffer_cell $cell -load_pins [list [sta::db_to_sta_pin $clock_iterm]] \
                -location $location -buffer_name gate_pad -net_name gate_pad]
            estimate_parasitics -placement
            set trial [worst_gap [gated_gaps $gate $means]]
            remove_pad [$block findInst [get_full_name $pad]]
            if {$trial < [lindex $best 0]} {
                set best [list $trial $cell]
            }
        }
        if {[llength [lindex $best 1]]} {
            insert_buffer -buffer_cell [lindex $best 1] -load_pins [list [sta::db_to_sta_pin $clock_iterm]] \
                -location $location -buffer_name gate_pad -net_name gate_pad
            incr padded
        }
        estimate_parasitics -placement
    }
    estimate_parasitics -placement
}
stage_note "$raised clock gates moved one level up, $padded behind a padding buffer"

detailed_placement


# ================================================================
# Constraints on the built tree
# ================================================================

# Port budgets now count from the registers' mean clock arrival
set ::clock_tree_built 1
read_sdc constraints/$level.func.sdc
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
report_clock_tree_figures 6_cts_pre_repair

# Leaf arrivals on global routes, where the level asks for it
if {$clock_balance_passes} {
    source flow/clock_balance.tcl
    report_clock_tree_figures 6_cts_balanced
}

# ================================================================
# Repair
# ================================================================

repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent

# ================================================================
# Legal placement
# ================================================================

detailed_placement
optimize_mirroring
check_placement -verbose

# ================================================================
# Timing and checkpoint
# ================================================================

estimate_parasitics -placement
report_clock_tree_figures 6_cts
record_figures 6_cts
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {fanout cap slew} > $build/6_cts_paths.txt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -corner $hold_corner > $build/6_cts_hold_paths.txt
write_db  $build/6_cts.odb
write_def $build/6_cts.def
write_verilog $build/6_cts.v
