# ----------------------------------------------------------------
# abstract.tcl
# Partition LEF and timing view of one corner
# ----------------------------------------------------------------

# The view is written from constraints without drivers on the ports,
# since the model would count the clock driver into every arc.
source flow/settings.tcl
read_db $build/$::env(STAGE).odb
set ::env(SDC_VIEW) 1
read_sdc constraints/$level.func.sdc
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

write_abstract_lef -bloat_occupied_layers $build/$level.lef
write_timing_model -library_name ${level}_$corner -cell_name $level $build/$level.$corner.lib
