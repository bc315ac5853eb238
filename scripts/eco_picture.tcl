# ----------------------------------------------------------------
# eco_picture.tcl
# PNG picture of the spare cells and nets of a change
# ----------------------------------------------------------------

# Reads the changed top's DEF in plain OpenROAD, with the spare list
# that the change wrote (PICTURE_SPARES). Free spares, used spares and
# the nets whose pins changed are highlighted in three colours.
read_lef $env(TECH_LEF)
foreach lef [concat [split [string trim $env(CELL_LEFS)]] [split [string trim $env(MACRO_LEFS)]]] {
    read_lef $lef
}
read_def $env(PICTURE_DEF)

set block [ord::get_db_block]

# Spares from the list, used ones with their role
set free_group  0
set used_group  4
set net_group   2
set free 0
set used {}
set file [open $env(PICTURE_SPARES)]
foreach line [split [read $file] \n] {
    if {![llength $line] || [string index $line 0] eq "#"} {
        continue
    }
    set name [lindex $line 0]
    if {[$block findInst $name] eq "NULL"} {
        puts "eco_picture: no spare $name in $env(PICTURE_DEF)"
        exit 1
    }
    if {[string match used:* [lindex $line end]]} {
        gui::highlight_inst $name $used_group
        lappend used $name
    } else {
        gui::highlight_inst $name $free_group
        incr free
    }
}
close $file

# Nets of the change: those on a used spare's pins, its tie net aside,
# and clock leaves included
set nets {}
foreach name $used {
    foreach term [[$block findInst $name] getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getName] ne "${name}_low" && [$net getName] ni $nets} {
            lappend nets [$net getName]
        }
    }
}
foreach name $nets {
    gui::highlight_net $name $net_group
}

gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Instances/StdCells/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true

# The whole die, or with PICTURE_ZOOM set, the cells of the change with
# 10 um round them
set box [$block getDieArea]
set area [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
if {[info exists env(PICTURE_ZOOM)]} {
    set xs {}
    set ys {}
    foreach name $nets {
        foreach term [[$block findNet $name] getITerms] {
            set cell [[$term getInst] getBBox]
            lappend xs [$cell xMin] [$cell xMax]
            lappend ys [$cell yMin] [$cell yMax]
        }
    }
    set margin [ord::microns_to_dbu 10]
    set area [list [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
        [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]]
}
set area [lmap value $area { ord::dbu_to_microns $value }]
save_image -area $area -resolution $env(PICTURE_RESOLUTION) $env(PICTURE_PNG)
puts "eco_picture: [llength $used] spares used, $free free, [llength $nets] nets of the change"
