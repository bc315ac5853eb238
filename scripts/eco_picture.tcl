# ----------------------------------------------------------------
# eco_picture.tcl
# PNG picture of the ECO's new gates on the routed top
# ----------------------------------------------------------------

# Reads the ECO's DEF in plain OpenROAD, highlights the gates whose
# names start with eco_ and their nets, and draws the box around them
# with a margin, placement and routing shown.
read_lef $env(TECH_LEF)
foreach lef [concat [split [string trim $env(CELL_LEFS)]] [split [string trim $env(MACRO_LEFS)]]] {
    read_lef $lef
}
read_def $env(PICTURE_DEF)

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set gates {}
foreach inst [$block getInsts] {
    if {[string match eco_* [$inst getName]]} {
        lappend gates $inst
    }
}
if {![llength $gates]} {
    puts "eco_picture: no gate named eco_* in $env(PICTURE_DEF)"
    exit 1
}

# Box around the new gates
set xs {}
set ys {}
foreach inst $gates {
    set box [$inst getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
}
set margin [expr {4 * $units}]
set left   [expr {([tcl::mathfunc::min {*}$xs] - $margin) / double($units)}]
set bottom [expr {([tcl::mathfunc::min {*}$ys] - $margin) / double($units)}]
set right  [expr {([tcl::mathfunc::max {*}$xs] + $margin) / double($units)}]
set top    [expr {([tcl::mathfunc::max {*}$ys] + $margin) / double($units)}]

# New gates and their nets in the highlight colour
foreach inst $gates {
    gui::highlight_inst [$inst getName] 0
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            gui::highlight_net [$net getName] 1
        }
    }
}
# Supply straps and the nets of other cells would hide the change
foreach control {Nets/Power Nets/Ground Nets/Signal Nets/Clock} {
    gui::set_display_controls $control visible false
}
save_image -area [list $left $bottom $right $top] -width 450 $env(PICTURE_PNG)
puts [format "eco_picture: %d gates in %.1f x %.1f um at (%.1f, %.1f)" [llength $gates] \
    [expr {$right - $left}] [expr {$top - $bottom}] $left $bottom]
