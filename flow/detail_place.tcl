# ----------------------------------------------------------------
# detail_place.tcl
# Design repair, setup repair and detailed placement
# ----------------------------------------------------------------

source flow/settings.tcl
read_db $build/4_global.odb
read_sdc constraints/$level.func.sdc
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# ================================================================
# Repair
# ================================================================

# A buffer on every switching port, so that no port meets logic
# directly; ports held by case analysis and clocks are left out.
estimate_parasitics -placement
buffer_ports

# Slew, capacitance and fan-out first, scan_en included. Its real
# buffer tree is built with the clock tree.
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100

# ================================================================
# Legal placement
# ================================================================

detailed_placement
optimize_mirroring
check_placement -verbose

# Every cell joined to its supplies' pins
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        check_power_grid -net [$net getName]
    }
}

# ================================================================
# Timing and checkpoint
# ================================================================

estimate_parasitics -placement -spef_file $build/5_place.spef
record_slack 5_place
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {fanout cap slew} > $build/5_place_paths.txt
report_checks -path_delay max -group_path_count 200 -sort_by_slack -format end > $build/5_place_ends.txt
write_db  $build/5_place.odb
write_def $build/5_place.def
write_verilog $build/5_place.v
