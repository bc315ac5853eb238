# ----------------------------------------------------------------
# route.tcl
# Global route, repair, antennas and detailed route
# ----------------------------------------------------------------

source flow/settings.tcl
source flow/late_stages.tcl
read_db $build/6_cts.odb
set ::clock_tree_built 1
read_sdc constraints/$level.func.sdc
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock $clock_layers

# ================================================================
# Global route
# ================================================================

# Capacity held back on each layer for the detailed router, as the
# level's settings give it
foreach {layers share} $route_adjustments {
    set_global_routing_layer_adjustment $layers $share
}

# The verbose report gives usage and overflow by layer
file delete $build/7_route_congestion.rpt
global_route -allow_congestion -congestion_iterations 100 -verbose \
    -congestion_report_file $build/7_route_congestion.rpt \
    -guide_file $build/7_route.guide

# Overflow is counted in the congestion report, one entry a gcell
proc overflow_count {} {
    set report $::build/7_route_congestion.rpt
    if {![file exists $report]} {
        return 0
    }
    set file [open $report]
    set count [llength [regexp -all -inline {(?m)^\s*violation type} [read $file]]]
    close $file
    return $count
}
set overflow [overflow_count]
estimate_parasitics -global_routing
record_figures 7_1_groute $overflow
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {fanout cap slew} > $build/7_1_groute_paths.txt

# A run with overflow, or far from timing, goes no further
if {$overflow > 0} {
    write_db $build/7_groute_failed.odb
    error "global route left $overflow gcells with overflow"
}

# ================================================================
# Repair on global routes
# ================================================================

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
detailed_placement
check_placement -verbose
file delete $build/7_route_congestion.rpt
global_route -end_incremental -congestion_report_file $build/7_route_congestion.rpt

set overflow [overflow_count]
estimate_parasitics -global_routing
record_figures 7_2_grepair $overflow
if {$overflow > 0} {
    write_db $build/7_groute_failed.odb
    error "global route after repair left $overflow gcells with overflow"
}
if {[worst_slack -max] < -$route_setup_limit || [worst_slack -min] < -$route_hold_limit} {
    write_db $build/7_groute_failed.odb
    error "timing on global routes too far from met to start detailed routing"
}

# Floorplan and routing trials are judged here, so ROUTE_STOP=global
# ends the stage before the long detailed route
if {[info exists ::env(ROUTE_STOP)] && $::env(ROUTE_STOP) eq "global"} {
    write_db  $build/7_groute.odb
    write_def $build/7_groute.def
    stage_note "stopped after global route"
    exit
}

# ================================================================
# Antennas
# ================================================================

# The kit's rules carry no antenna ratios and its library no diode,
# so the check is kept for its record and bridges would mend a find.
set antennas [check_antennas]
if {$antennas > 0} {
    repair_antennas -jumper_only
}

# ================================================================
# Detailed route
# ================================================================

detailed_route -output_drc $build/7_route_drc.rpt -droute_end_iter $route_iterations -verbose 1

proc violation_count {} {
    set file [open $::build/7_route_drc.rpt]
    set count [llength [regexp -all -inline {(?m)^\s*violation type} [read $file]]]
    close $file
    return $count
}

# ================================================================
# Checkpoint
# ================================================================

# The database is written before extraction, which drops the router's
# patches
write_db $build/7_route.odb
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/7_route.spef
foreach each $corners {
    read_spef -corner $each $build/7_route.spef
}
record_figures 7_route 0 [violation_count]
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {fanout cap slew} > $build/7_route_paths.txt
