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
# pairs. Every scan flop's enable is moved back onto the port's net,
# the repeaters left without loads are removed, and a tree is built in
# their place: a leaf buffer over the scan flops of each small square,
# a branch buffer over the leaves of each larger square, and a root.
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
    if {[string match SDFH* [[$inst getMaster] getName]] && [$enable getNet] ne $scan_enable} {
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
# Register tree
# ================================================================

clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew
estimate_parasitics -placement

# ================================================================
# SRAM clocks ahead of their registers
# ================================================================

# Each SRAM clock pin gets a buffer of its own beside it, since the
# pin's load would slow any tree net it joined. The buffer goes on the
# leaf net of the registers that feed the SRAM, then one tree level up
# at a time, until hold into the SRAM meets its margin at the fast
# corner. The advance shrinks at FF with the buffer delays, so it is
# set there.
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
    return [$::block findNet [lindex $ranked 0]]
}

proc buffer_input {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc tree_parent {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        return NULL
    }
    return [[buffer_input [$driver getInst]] getNet]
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
puts $advance_report [format "%-40s %-6s %6s  %-24s %10s" SRAM pin levels net "hold_$hold_corner"]
foreach entry $sram_clocks {
    lassign $entry inst mterm
    set iterm [$inst getITerm $mterm]
    set net   [feeding_leaf $inst]
    $iterm connect $net

    set box [$iterm getBBox]
    set location [list [expr {double([$box xCenter]) / $dbu}] [expr {double([$box yCenter]) / $dbu}]]
    set buffer [insert_buffer -buffer_cell $sram_clock_buffer -load_pins [list [sta::db_to_sta_pin $iterm]] \
        -location $location -buffer_name sram_clock -net_name sram_clock]
    set input [buffer_input [$block findInst [get_full_name $buffer]]]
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
        estimate_parasitics -placement
    }
    lassign $best slack levels best_net
    if {$best_net ne $net} {
        $input disconnect
        $input connect $best_net
        estimate_parasitics -placement
    }
    puts $advance_report [format "%-40s %-6s %6d  %-24s %10.1f" \
        [$inst getName] [$mterm getName] $levels [$best_net getName] $slack]
}
close $advance_report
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

# ================================================================
# Repair
# ================================================================

repair_design
repair_timing -setup -repair_tns 100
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
