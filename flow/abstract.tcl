# ----------------------------------------------------------------
# abstract.tcl
# Partition LEF and timing view of one corner
# ----------------------------------------------------------------

# The view is written from constraints without drivers on the ports,
# since the model would count the clock driver into every arc.
source flow/settings.tcl
set stage $::env(STAGE)
read_db $build/$stage.odb

# Stages from the clock tree on are timed on the built tree, and a
# routed one on its extracted wires
set stage_number [scan $stage %d]
if {$stage_number >= 6} {
    set ::clock_tree_built 1
}
set ::env(SDC_VIEW) 1
read_sdc constraints/$level.func.sdc
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
if {$stage_number >= 6} {
    set_propagated_clock [all_clocks]
    set_wire_rc -clock -layer M5
}
if {$stage_number >= 7} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $build/abstract.$corner.spef
    read_spef $build/abstract.$corner.spef
} else {
    estimate_parasitics -placement
}

write_abstract_lef -bloat_occupied_layers $build/$level.lef
write_timing_model -library_name ${level}_$corner -cell_name $level $build/$level.$corner.lib
