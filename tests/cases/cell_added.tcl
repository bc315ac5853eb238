# ----------------------------------------------------------------
# cell_added.tcl
# Bad change: one buffer added on release 3.0's top
# ----------------------------------------------------------------

read_db build/amarante_rct/9_eco.odb
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]

# Fill cells by row, west to east
set rows [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        lassign [$inst getLocation] x y
        dict lappend rows $y [list $x [[$inst getMaster] getWidth] $inst]
    }
}

# First run of abutting fill cells as wide as the buffer
set run {}
dict for {y fillers} $rows {
    set run {}
    foreach filler [lsort -integer -index 0 $fillers] {
        lassign $filler x width inst
        if {![llength $run] || $x != $end} {
            set run   {}
            set start $x
        }
        lappend run $inst
        set end [expr {$x + $width}]
        if {$end - $start >= [$buffer getWidth]} {
            break
        }
    }
    if {[llength $run] && $end - $start >= [$buffer getWidth]} {
        break
    }
}

# Buffer in place of that fill, unconnected
set orient [[lindex $run 0] getOrient]
foreach inst $run {
    odb::dbInst_destroy $inst
}
set added [odb::dbInst_create $block $buffer added_buffer]
$added setOrient $orient
$added setLocation $start $y
$added setPlacementStatus FIRM
puts [format "added_buffer at (%.3f, %.3f) um in place of %d fill cells" \
    [expr {double($start) / $dbu}] [expr {double($y) / $dbu}] [llength $run]]

file mkdir build/cases
write_db build/cases/cell_added.odb
