# ----------------------------------------------------------------
# outline_wide.tcl
# Bad top: placed cells inside release 2.0's outline
# ----------------------------------------------------------------

# The die becomes 243 x 162 um with the flow's core margin, and every
# cell stays where it is, so that flat utilization falls below the
# band round 52%.
source flow/$::env(LEVEL).tcl
set width  243.0
set height 162.0

read_db build/amarante_rct/5_place.odb
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set margin [expr {round($core_margin * $dbu)}]
set right  [expr {round($width * $dbu)}]
set top    [expr {round($height * $dbu)}]
$block setDieArea  [odb::Rect 0 0 $right $top]
$block setCoreArea [odb::Rect $margin $margin [expr {$right - $margin}] [expr {$top - $margin}]]
puts "die $width x $height um, core margin $core_margin um, [llength [$block getInsts]] instances kept"

file mkdir build/cases
write_db build/cases/outline_wide.odb
