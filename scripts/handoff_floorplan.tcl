# ----------------------------------------------------------------
# handoff_floorplan.tcl
# Outline, blocks, keep-outs and M9 straps of a level
# ----------------------------------------------------------------

# Environment: HANDOFF_ODB, HANDOFF_FLOORPLAN. Writes one shape a
# line in um, for the bump picture:
#   die     x0 y0 x1 y1
#   block   NAME MASTER x0 y0 x1 y1
#   keepout x0 y0 x1 y1
#   strap   NET LAYER x0 y0 x1 y1
read_db $::env(HANDOFF_ODB)
set block [ord::get_db_block]
set unit  [$block getDbUnitsPerMicron]

proc microns {box} {
    lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
        format %.3f [expr {double($value) / $::unit}]
    }
}

set file [open $::env(HANDOFF_FLOORPLAN) w]
puts $file "die     [microns [$block getDieArea]]"

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        puts $file "block   [$inst getName] [[$inst getMaster] getName] [microns [$inst getBBox]]"
    }
}

foreach blockage [$block getBlockages] {
    puts $file "keepout [microns [$blockage getBBox]]"
}

# Top straps of each supply, where the bumps land
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia]} {
                continue
            }
            set layer [[$box getTechLayer] getName]
            if {$layer eq "M9"} {
                puts $file "strap   [$net getName] $layer [microns $box]"
            }
        }
    }
}
close $file
