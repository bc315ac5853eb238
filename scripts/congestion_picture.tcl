# ----------------------------------------------------------------
# congestion_picture.tcl
# Routing congestion heat map of a level
# ----------------------------------------------------------------

# Plain OpenROAD cannot read the flow's databases, so the picture
# routes the clock tree's DEF again, with the level's own layers and
# capacity reserve. Its heat map is close to the flow's global route,
# not equal to it, and the flow's congestion report stays the figure.
read_lef $env(TECH_LEF)
foreach lef [concat [split [string trim $env(CELL_LEFS)]] [split [string trim $env(MACRO_LEFS)]]] {
    read_lef $lef
}
read_def $env(PICTURE_DEF)

# Layers and reserve as the route stage sets them
source flow/$env(LEVEL).tcl
set_routing_layers -signal M2-M7 -clock M4-M7
foreach {layers share} $route_adjustments {
    set_global_routing_layer_adjustment $layers $share
}
global_route -allow_congestion -congestion_iterations 100

# ================================================================
# Picture
# ================================================================

# Cells, macros and pins under the heat map; wires and the power grid
# would hide it. The display controls need the GUI (openroad -gui).
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/Pins" visible true
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
gui::set_heatmap Routing ShowLegend 1

# The heat map is filled while the first picture is drawn, so that one
# is drawn over
set die  [[ord::get_db_block] getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { ord::dbu_to_microns $value }]
foreach pass {1 2} {
    save_image -area $area -resolution $env(PICTURE_RESOLUTION) $env(PICTURE_PNG)
}

# Usage of each gcell as a table, for a closer look
if {[info exists env(PICTURE_CSV)]} {
    gui::dump_heatmap Routing $env(PICTURE_CSV)
}
