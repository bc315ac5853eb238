# ----------------------------------------------------------------
# spare_eco.tcl
# Release 3.1 metal-only change on the routed top
# ----------------------------------------------------------------

source flow/settings.tcl
source flow/late_stages.tcl
set start      build/$level/9_eco
set spare_list build/$level/4_global_spares.txt
set change     [expr {[info exists ::env(ECO_CHANGE)] ? $::env(ECO_CHANGE) : "eco/replay_wait.spares.tcl"}]
set build      build/${level}_eco
file mkdir $build

read_db $start.odb
set ::clock_tree_built 1
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock $clock_layers

# As in the hold ECO, the SPEF is read again after the constraints, so
# that their loads are timed with it
foreach each $corners {
    read_spef -corner $each $start.spef
}
read_sdc constraints/$level.func.sdc
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
foreach each $corners {
    read_spef -corner $each $start.spef
}

# ================================================================
# Targets
# ================================================================

# The specification's targets of a metal-only change
set most_spares     12
set most_nets       60
set changed_layers  {M1 M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6}
set setup_target    100.0
set arrival_window  10.0

# Routing layers of the change, the level's signal layers below M8
set bottom_layer [lindex [split $signal_layers -] 0]
set top_layer    M7

# ================================================================
# Start state
# ================================================================

set block [ord::get_db_block]
set slow  [lindex $corners 0]
set fast  [lindex $corners end]

proc placement_state {} {
    set state [dict create]
    foreach inst [$::block getInsts] {
        dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
            [$inst getPlacementStatus]]
    }
    return $state
}

# Layer of a via, by its cut
set via_layers [dict create]
proc via_layer {shape} {
    set via [$shape getTechVia]
    if {$via eq "NULL"} {
        set via [$shape getVia]
    }
    set name [$via getName]
    if {![dict exists $::via_layers $name]} {
        dict set ::via_layers $name ?
        foreach box [$via getBoxes] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getType] eq "CUT"} {
                dict set ::via_layers $name [$layer getName]
            }
        }
    }
    dict get $::via_layers $name
}

# Shapes of every routed net, by net and layer
proc wire_state {} {
    set state [dict create]
    set shapes [odb::dbWireShapeItr]
    set shape  [odb::dbShape]
    foreach net [$::block getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            continue
        }
        set layers [dict create]
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                set layer [via_layer $shape]
            } else {
                set layer [[$shape getTechLayer] getName]
            }
            dict lappend layers $layer [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
        dict set state [$net getName] [dict map {layer boxes} $layers { lsort $boxes }]
    }
    return $state
}

# Special wires of the supplies, by layer: shape count and summed area
proc special_state {} {
    set state [dict create]
    foreach net [$::block getNets] {
        if {![$net isSpecial]} {
            continue
        }
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    set via [$box getTechVia]
                    set layer [expr {$via eq "NULL" ? [[$box getBlockVia] getName] : [$via getName]}]
                } else {
                    set layer [[$box getTechLayer] getName]
                }
                dict incr state "$layer count"
                dict incr state "$layer area" [expr {[$box getDX] * [$box getDY]}]
            }
        }
    }
    return $state
}

set start_cells    [placement_state]
set start_wires    [wire_state]
set start_specials [special_state]
set start_setup    [sta::worst_slack -max -corner $slow]
set start_hold     [sta::worst_slack -min -corner $fast]
puts [format "eco: start %s, setup at %s %.1f ps, hold at %s %.1f ps" $start.odb $slow $start_setup $fast $start_hold]

# ================================================================
# Change
# ================================================================

global_route -start_incremental
source $change

# The touched nets lose their wires, the spares' old tie nets among
# them, so that the router takes them up again
foreach name $eco_touched {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco: [llength $eco_touched] nets with changed pins: [join $eco_touched]"

global_route -end_incremental
detailed_route -output_drc $build/route_drc.rpt -droute_end_iter $route_iterations \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1

# ================================================================
# Checks
# ================================================================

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
# Views
# ================================================================

# Written before extraction, which drops the router's patches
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

# Paths through the spares' outputs
set eco_pins {}
dict for {role spare} $eco_cells {
    foreach term [$spare getITerms] {
        if {[$term isOutputSignal]} {
            lappend eco_pins [get_pins [$spare getName]/[[$term getMTerm] getName]]
        }
    }
}
report_checks -path_delay max -through $eco_pins -group_path_count 20 -fields {fanout cap slew} \
    -corner $slow > $build/eco_cell_paths.txt
report_checks -path_delay min -through $eco_pins -group_path_count 20 -corner $fast > $build/eco_cell_hold_paths.txt
report_checks -path_delay max -to [lmap flop $eco_flops { get_pins [$flop getName]/D }] -group_path_count 4 \
    -fields {fanout cap slew} -corner $slow >> $build/eco_cell_paths.txt
report_checks -path_delay min -to [lmap flop $eco_flops { get_pins [$flop getName]/D }] -group_path_count 4 \
    -corner $fast >> $build/eco_cell_hold_paths.txt

# ================================================================
# Change figures
# ================================================================

set added   {}
set removed {}
set resized {}
set moved   {}
set end_cells [placement_state]
dict for {name state} $end_cells {
    if {![dict exists $start_cells $name]} {
        lappend added $name
    } elseif {[lindex [dict get $start_cells $name] 0] ne [lindex $state 0]} {
        lappend resized $name
    } elseif {[dict get $start_cells $name] ne $state} {
        lappend moved $name
    }
}
dict for {name state} $start_cells {
    if {![dict exists $end_cells $name]} {
        lappend removed $name
    }
}

# Nets whose shapes differ from the start, and the layers they differ
# on; the supplies' special wires are compared by layer
set end_wires [wire_state]
set rerouted {}
set layer_nets [dict create]
foreach name [lsort -unique [concat [dict keys $start_wires] [dict keys $end_wires]]] {
    set before [expr {[dict exists $start_wires $name] ? [dict get $start_wires $name] : {}}]
    set after  [expr {[dict exists $end_wires $name] ? [dict get $end_wires $name] : {}}]
    if {$before eq $after} {
        continue
    }
    lappend rerouted $name
    foreach layer [lsort -unique [concat [dict keys $before] [dict keys $after]]] {
        set old [expr {[dict exists $before $layer] ? [dict get $before $layer] : {}}]
        set new [expr {[dict exists $after $layer] ? [dict get $after $layer] : {}}]
        if {$old ne $new} {
            dict incr layer_nets $layer
        }
    }
}
set end_specials [special_state]
set special_layers {}
foreach key [lsort -unique [concat [dict keys $start_specials] [dict keys $end_specials]]] {
    set old [expr {[dict exists $start_specials $key] ? [dict get $start_specials $key] : 0}]
    set new [expr {[dict exists $end_specials $key] ? [dict get $end_specials $key] : 0}]
    if {$old != $new} {
        lappend special_layers [lindex $key 0]
    }
}
set special_layers [lsort -unique $special_layers]
set outside [lmap layer [concat [dict keys $layer_nets] $special_layers] {
    expr {$layer in $changed_layers ? [continue] : $layer}
}]

# New sinks of clk against the stated port-register arrival
set sink_lines {}
set late_sinks {}
foreach flop $eco_flops {
    set pin [get_pins [$flop getName]/CLK]
    set line [format "%-18s leaf %-22s" [$flop getName] [dict get $eco_leaves [$flop getName]]]
    foreach corner [list $slow $fast] {
        set time   [pin_arrival $pin clk $corner]
        set stated [dict get $port_arrival $corner]
        if {$time eq ""} {
            lappend late_sinks "[$flop getName] has no clk arrival at $corner"
            append line [format "  %s -" $corner]
            continue
        }
        append line [format "  %s %.1f ps (%+.1f)" $corner $time [expr {$time - $stated}]]
        if {abs($time - $stated) > $arrival_window} {
            lappend late_sinks [format "%s at %s %.1f ps, %.1f ps from %.1f" [$flop getName] $corner $time \
                [expr {$time - $stated}] $stated]
        }
    }
    lappend sink_lines $line
}

set end_setup [sta::worst_slack -max -corner $slow]
set end_hold  [sta::worst_slack -min -corner $fast]

# ================================================================
# Spare list
# ================================================================

# Release 3.0's list with a column naming the role of each used spare
set used_names [dict create]
dict for {role spare} $eco_cells {
    dict set used_names [$spare getName] $role
}
set in  [open $spare_list]
set out [open $build/spares.txt w]
foreach line [split [string trimright [read $in] \n] \n] {
    if {[string match "# name*" $line]} {
        puts $out "$line  use"
    } elseif {[string index $line 0] eq "#"} {
        puts $out $line
    } else {
        set name [lindex $line 0]
        puts $out "$line  [expr {[dict exists $used_names $name] ? "used:[dict get $used_names $name]" : "-"}]"
    }
}
close $in
close $out

# ================================================================
# Summary
# ================================================================

set kinds [dict create]
dict for {role spare} $eco_cells {
    dict lappend kinds [regsub {_ASAP7.*} [[$spare getMaster] getName] {}] "[$spare getName] ($role)"
}
set summary [open $build/eco_summary.txt w]
puts $summary [format "%-26s %d of at most %d" "spares used" [dict size $eco_cells] $most_spares]
dict for {kind names} $kinds {
    puts $summary [format "  %-24s %d  %s" $kind [llength $names] [join $names {, }]]
}
foreach {label names} [list "cells added" $added "cells removed" $removed "cells resized" $resized \
                            "cells moved" $moved] {
    puts $summary [format "%-26s %d  %s" $label [llength $names] [lrange $names 0 9]]
}
puts $summary [format "%-26s %d" "nets with changed pins" [llength $eco_touched]]
puts $summary [format "%-26s %d of at most %d" "nets rerouted" [llength $rerouted] $most_nets]
foreach name $rerouted {
    puts $summary "  $name[expr {$name in $eco_touched ? "" : "  (neighbour)"}]"
}
puts $summary [format "%-26s %s" "layers changed" \
    [join [lmap layer [lsort [dict keys $layer_nets]] { string cat $layer " " [dict get $layer_nets $layer] }] {, }]]
puts $summary [format "%-26s %s" "supply layers changed" [expr {[llength $special_layers] ? $special_layers : "none"}]]
puts $summary [format "%-26s %d" "router DRC markers" $violations]
puts $summary [format "%-26s %.1f ps -> %.1f ps" "setup at $slow" $start_setup $end_setup]
puts $summary [format "%-26s %.1f ps -> %.1f ps" "hold at $fast" $start_hold $end_hold]
puts $summary "new clk sinks against the port registers' [dict get $port_arrival $slow] / [dict get $port_arrival $fast] ps"
foreach line $sink_lines {
    puts $summary "  $line"
}
close $summary
puts [exec cat $build/eco_summary.txt]

# ================================================================
# Verdict
# ================================================================

set failures {}
if {[dict size $eco_cells] > $most_spares} {
    lappend failures "[dict size $eco_cells] spares used, above $most_spares"
}
foreach {label names} [list added $added removed $removed resized $resized moved $moved] {
    if {[llength $names]} {
        lappend failures "[llength $names] cells $label"
    }
}
if {[llength $rerouted] > $most_nets} {
    lappend failures "[llength $rerouted] nets rerouted, above $most_nets"
}
if {[llength $outside]} {
    lappend failures "shapes changed on [join [lsort -unique $outside] {, }]"
}
if {$violations > 0} {
    lappend failures "$violations router DRC markers"
}
if {$end_setup < $setup_target} {
    lappend failures [format "setup at %s %.1f ps, below %.1f ps" $slow $end_setup $setup_target]
}
if {$end_hold < 0} {
    lappend failures [format "hold at %s %.1f ps" $fast $end_hold]
}
foreach text $late_sinks {
    lappend failures "new clk sink $text"
}
foreach text $failures {
    puts "FAIL  eco: $text"
}
if {[llength $failures]} {
    exit 1
}
puts "PASS  eco: $build/final.odb, summary in $build/eco_summary.txt"
