# ----------------------------------------------------------------
# eco.tcl
# Hold repair on the routed and filled top
# ----------------------------------------------------------------

source flow/settings.tcl
source flow/late_stages.tcl
read_db $build/8_final.odb
set ::clock_tree_built 1
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock $clock_layers

# The port budgets' reference pins are picked on extracted clocks, and
# the loads in the SDC are timed rightly only once the SPEF is read
# after them.
foreach each $corners {
    read_spef -corner $each $build/final.spef
}
read_sdc constraints/$level.func.sdc
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
foreach each $corners {
    read_spef -corner $each $build/final.spef
}

# ================================================================
# Repair
# ================================================================

# Hold at the fast corner reads a few ps better here than at
# sign-off, whose reference pins and parasitics differ slightly.
set eco_hold_margin 12

set block [ord::get_db_block]
proc placement_state {} {
    set state [dict create]
    foreach inst [$::block getInsts] {
        dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $state
}

remove_fillers
set before [placement_state]

# Strong clock buffers away from the west and east ends of the rows
# beside a macro. A rail that starts at a macro's halo is fed from one
# side, and a BUFx16f of the tree's trunk at such an end, beside two
# SRAM clock buffers, drew VDD 2.45% low at the workload's power
# against the 2.0% allowed (run 60).
set strong_clock_buffers {BUFx16* BUFx24*}
set dbu                  [$block getDbUnitsPerMicron]
set macro_end_clearance  [expr {round(4.0 * $dbu)}]
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macro_boxes [$inst getBBox]
    }
}
set cleared 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set strong 0
    foreach pattern $strong_clock_buffers {
        if {[string match $pattern $master]} {
            set strong 1
        }
    }
    if {![string match clkbuf* [$inst getName]] || !$strong} {
        continue
    }
    set box [$inst getBBox]
    foreach macro $macro_boxes {
        if {[$box yMax] <= [$macro yMin] || [$box yMin] >= [$macro yMax]} {
            continue
        }
        set halo_east [expr {[$macro xMax] + round($macro_halo * $dbu)}]
        set halo_west [expr {[$macro xMin] - round($macro_halo * $dbu)}]
        if {[$box xMin] >= $halo_east && [$box xMin] < $halo_east + $macro_end_clearance} {
            $inst setLocation [expr {$halo_east + $macro_end_clearance}] [$box yMin]
            incr cleared
        } elseif {[$box xMax] <= $halo_west && [$box xMax] > $halo_west - $macro_end_clearance} {
            $inst setLocation [expr {$halo_west - $macro_end_clearance - [$box dx]}] [$box yMin]
            incr cleared
        }
    }
}
puts "eco: $cleared strong clock buffers moved off a row end beside a macro"

global_route -start_incremental
repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $hold_buffer_percent
detailed_placement
check_placement -verbose

# Nets of every new, resized or moved cell lose their wires, so that
# the router takes them up again
set touched [dict create]
dict for {name state} [placement_state] {
    if {[dict exists $before $name] && [dict get $before $name] eq $state} {
        continue
    }
    foreach pin [[$block findInst $name] getITerms] {
        set net [$pin getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] $net
        }
    }
}
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco: [expr {[dict size [placement_state]] - [dict size $before]}] cells added, [dict size $touched] nets rerouted"

global_route -end_incremental
detailed_route -output_drc $build/9_eco_drc.rpt -droute_end_iter $route_iterations -verbose 1

# ================================================================
# Fill and supplies
# ================================================================

filler_placement $fill_cells
global_connect
check_placement -verbose
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        check_power_grid -net [$net getName]
    }
}

drt::check_drc -output_file $build/9_eco_drc.rpt
set drc_file [open $build/9_eco_drc.rpt]
set violations [llength [regexp -all -inline {(?m)^\s*violation type} [read $drc_file]]]
close $drc_file

# ================================================================
# Views
# ================================================================

# Written before extraction, which drops the router's patches
write_db      $build/9_eco.odb
write_def     $build/9_eco.def
write_verilog $build/9_eco.v

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/9_eco.spef
foreach each $corners {
    read_spef -corner $each $build/9_eco.spef
}
record_figures 9_eco 0 $violations
report_clock_tree_figures 9_eco
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {fanout cap slew} > $build/9_eco_paths.txt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -corner [lindex $corners end] > $build/9_eco_hold_paths.txt
