# ----------------------------------------------------------------
# final.tcl
# Fill, final views and extracted timing
# ----------------------------------------------------------------

source flow/settings.tcl
source flow/late_stages.tcl
read_db $build/7_route.odb
set ::clock_tree_built 1
read_sdc constraints/$level.func.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

# The platform gives M8 and M9 no resistance, which stops the power
# grid analysis; the values are the extraction rules'.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# ================================================================
# Fill
# ================================================================

# Fillers carry only the rails, so they go in after detailed routing;
# decap cells have M1 shapes that the wires would have to clear.
filler_placement $fill_cells
global_connect
check_placement -verbose

# Every cell joined to its supplies' pins
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        check_power_grid -net [$net getName]
    }
}

# ================================================================
# Checks on the filled layout
# ================================================================

drt::check_drc -output_file $build/8_final_drc.rpt
set drc_file [open $build/8_final_drc.rpt]
set violations [llength [regexp -all -inline {(?m)^\s*violation type} [read $drc_file]]]
close $drc_file

# ================================================================
# Views
# ================================================================

# Written before extraction, which drops the router's patches
write_db      $build/8_final.odb
write_def     $build/final.def
write_verilog $build/final.v

# ================================================================
# Extracted timing
# ================================================================

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
foreach each $corners {
    read_spef -corner $each $build/final.spef
}
record_figures 8_final 0 $violations
report_clock_tree_figures 8_final
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {fanout cap slew} > $build/8_final_paths.txt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -corner [lindex $corners end] > $build/8_final_hold_paths.txt
