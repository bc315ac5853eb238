# ----------------------------------------------------------------
# spare_moved.tcl
# Bad top: one spare moved a row up, one removed
# ----------------------------------------------------------------

read_db build/amarante_rct/5_place.odb
set block [ord::get_db_block]
set spares [lmap inst [$block getInsts] {
    if {![string match spare_nand2_* [$inst getName]] || [string match *_tie [$inst getName]]} continue
    set inst
}]

set moved [lindex $spares 0]
lassign [$moved getLocation] x y
$moved setPlacementStatus PLACED
$moved setLocation $x [expr {$y + 270}]
set removed [lindex $spares 1]
$removed setDoNotTouch 0
foreach pin [$removed getITerms] {
    if {[$pin getNet] ne "NULL"} {
        [$pin getNet] setDoNotTouch 0
    }
}
odb::dbInst_destroy $removed

file mkdir build/cases
write_db build/cases/spare_moved.odb
