# ----------------------------------------------------------------
# macro_turned.tcl
# Bad partition: one context macro turned pins west
# ----------------------------------------------------------------

read_db build/rct_cx/5_place.odb
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
        $inst setPlacementStatus PLACED
        $inst setOrient R0
        $inst setPlacementStatus FIRM
        break
    }
}
file mkdir build/cases
write_db build/cases/macro_turned.odb
