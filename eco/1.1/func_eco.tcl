# ----------------------------------------------------------------
# func_eco.tcl
# Release 1.1 logic change on the routed top
# ----------------------------------------------------------------

source flow/settings.tcl
source flow/late_stages.tcl
set start build/$level/9_eco
set build build/${level}_eco
read_db $start.odb
set ::clock_tree_built 1
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock $clock_layers
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

read_sdc constraints/$level.func.sdc
set_propagated_clock [all_clocks]
foreach each $corners {
    read_spef -corner $each $start.spef
}

set block [ord::get_db_block]
set slow  [lindex $corners 0]
set fast  [lindex $corners end]
set before_setup [sta::worst_slack -max]
set before_hold  [sta::worst_slack -min]

proc placement_state {} {
    set state [dict create]
    foreach inst [$::block getInsts] {
        dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $state
}
set start_state [placement_state]

# ================================================================
# Logic patch
# ================================================================

# Gates of the new cones, the endpoints moved onto them and the old
# cones' dead gates, as scripts/eco_cones.py wrote them
global_route -start_incremental
source $build/patch.tcl

# Each new gate starts at the centre of the cells it connects to
set fill_removed {}
foreach inst $eco_added {
    set xs {}
    set ys {}
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$net isSpecial]} {
            continue
        }
        foreach other [$net getITerms] {
            set peer [$other getInst]
            if {$peer ne $inst && [$peer getPlacementStatus] ne "NONE"} {
                lassign [$peer getLocation] x y
                lappend xs $x
                lappend ys $y
            }
        }
    }
    set x [expr {[llength $xs] ? round([tcl::mathop::+ {*}$xs] / double([llength $xs])) : 0}]
    set y [expr {[llength $ys] ? round([tcl::mathop::+ {*}$ys] / double([llength $ys])) : 0}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED

    # Fill cells within 1 um on its row and the rows beside it make
    # room for it
    foreach other [$block getInsts] {
        if {[[$other getMaster] getName] ni $fill_cells} {
            continue
        }
        lassign [$other getLocation] fx fy
        if {abs($fx - $x) <= 1000 && abs($fy - $y) <= 300} {
            lappend fill_removed [$other getName]
            odb::dbInst_destroy $other
        }
    }
}

# Only the new gates move: every other cell is locked for the
# legalizer and placed again afterwards
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $eco_added} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# ================================================================
# Routing of the touched nets
# ================================================================

foreach inst $eco_added {
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            lappend eco_nets [$net getName]
        }
    }
}
set eco_nets [lsort -unique $eco_nets]
foreach name $eco_nets {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
detailed_route -output_drc $build/eco_route_drc.rpt -droute_end_iter $route_iterations -verbose 1

# ================================================================
# Fill, supplies and checks
# ================================================================

filler_placement $fill_cells
global_connect
check_placement -verbose
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        check_power_grid -net [$net getName]
    }
}
drt::check_drc -output_file $build/final_drc.rpt
set drc_file [open $build/final_drc.rpt]
set violations [llength [regexp -all -inline {(?m)^\s*violation type} [read $drc_file]]]
close $drc_file

# ================================================================
# Views and timing
# ================================================================

write_db      $build/final.odb
write_def     $build/final.def
write_verilog $build/final.v

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
foreach each $corners {
    read_spef -corner $each $build/final.spef
}
record_figures final 0 $violations
report_clock_tree_figures final
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {fanout cap slew} > $build/final_paths.txt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -corner $fast > $build/final_hold_paths.txt

# Paths through the new gates
set eco_pins {}
foreach inst $eco_added {
    foreach term [$inst getITerms] {
        if {[$term isOutputSignal]} {
            lappend eco_pins [get_pins [$inst getName]/[[$term getMTerm] getName]]
        }
    }
}
report_checks -path_delay max -through $eco_pins -group_path_count 10 -fields {fanout cap slew} > $build/eco_cone_paths.txt
report_checks -path_delay min -through $eco_pins -group_path_count 10 -corner $fast > $build/eco_cone_hold_paths.txt

# ================================================================
# Change figures
# ================================================================

set added 0
set moved 0
set resized 0
set end_state [placement_state]
dict for {name state} $end_state {
    if {![dict exists $start_state $name]} {
        incr added
    } elseif {[lindex [dict get $start_state $name] 0] ne [lindex $state 0]} {
        incr resized
    } elseif {[dict get $start_state $name] ne $state} {
        incr moved
    }
}
set removed 0
dict for {name state} $start_state {
    if {![dict exists $end_state $name]} {
        incr removed
    }
}
set after_setup [sta::worst_slack -max]
set after_hold  [sta::worst_slack -min]
set summary [open $build/eco_summary.txt w]
puts $summary [format "%-28s %d" "logic gates added" [llength $eco_added]]
puts $summary [format "%-28s %d" "logic gates removed" [llength $eco_removed]]
puts $summary [format "%-28s %d" "fill cells taken out" [llength $fill_removed]]
puts $summary [format "%-28s %d" "cells added (fill included)" $added]
puts $summary [format "%-28s %d" "cells removed" $removed]
puts $summary [format "%-28s %d" "cells resized" $resized]
puts $summary [format "%-28s %d" "cells moved" $moved]
puts $summary [format "%-28s %d" "nets rerouted" [llength $eco_nets]]
puts $summary [format "%-28s %d" "router DRC markers" $violations]
puts $summary [format "%-28s %.1f ps -> %.1f ps" "setup, both corners" $before_setup $after_setup]
puts $summary [format "%-28s %.1f ps -> %.1f ps" "hold, both corners" $before_hold $after_hold]
close $summary
puts [exec cat $build/eco_summary.txt]

# Repair is for a report that asks for it; none is run unasked
if {$after_setup < 0 || $after_hold < 0 || $violations > 0} {
    puts "eco: FAIL, the change leaves a timing or DRC violation that needs repair"
    exit 1
}
