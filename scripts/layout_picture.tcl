# ----------------------------------------------------------------
# layout_picture.tcl
# PNG picture of a placed or routed level
# ----------------------------------------------------------------

# Reads the level's DEF with the kit and macro abstracts, so that it
# runs in plain OpenROAD, which cannot read the flow's databases.
read_lef $env(TECH_LEF)
foreach lef [concat [split [string trim $env(CELL_LEFS)]] [split [string trim $env(MACRO_LEFS)]]] {
    read_lef $lef
}
read_def $env(PICTURE_DEF)

# Cells and macros only, in the GUI's own colours: wires and straps
# would hide the placement. The display controls need the GUI.
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
set die  [[ord::get_db_block] getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { ord::dbu_to_microns $value }]
save_image -area $area -resolution $env(PICTURE_RESOLUTION) $env(PICTURE_PNG)
