# ----------------------------------------------------------------
# floorplan.tcl
# Outline, macros, pins, taps and power grid
# ----------------------------------------------------------------

source flow/settings.tcl

# ================================================================
# Netlist
# ================================================================

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_verilog $build/synth.v
link_design $level
read_sdc constraints/$level.func.sdc
source $platform/setRC.tcl

# ================================================================
# Outline and rows
# ================================================================

initialize_floorplan \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin \
                     [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]] \
    -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# ================================================================
# Macros, keep-outs and pins
# ================================================================

source flow/$level.macros.tcl
source flow/$level.pins.tcl

# ================================================================
# Taps and power grid
# ================================================================

set tap_master TAPCELL_ASAP7_75t_R
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo
source flow/$level.pdn.tcl

# ================================================================
# Checkpoint
# ================================================================

report_design_area
write_db $build/2_floorplan.odb
