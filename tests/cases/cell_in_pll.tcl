# ----------------------------------------------------------------
# cell_in_pll.tcl
# Bad top: one cell moved into the PLL keep-out
# ----------------------------------------------------------------

read_db build/amarante_rct/5_place.odb
set block [ord::get_db_block]
set die   [$block getDieArea]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isCore] && ![string match TAP* [[$inst getMaster] getName]]} {
        $inst setLocation [expr {[$die xMax] - 5000}] 5000
        break
    }
}
file mkdir build/cases
write_db build/cases/cell_in_pll.odb
