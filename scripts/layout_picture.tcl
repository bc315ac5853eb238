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

save_image -resolution $env(PICTURE_RESOLUTION) $env(PICTURE_PNG)
