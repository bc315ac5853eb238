# ----------------------------------------------------------------
# check_floorplan_rct_cx.tcl
# Floorplan rules of the bank partition
# ----------------------------------------------------------------

# Pins on the south edge only
set misplaced {}
foreach port [$block getBTerms] {
    if {[$port getNet] ne "NULL" && [[$port getNet] getSigType] in {POWER GROUND}} {
        continue
    }
    if {[port_edge $port] ne "bottom"} {
        lappend misplaced [$port getName]
    }
}
if {[llength $misplaced]} {
    fail "[llength $misplaced] pins off the south edge: [lrange $misplaced 0 4]"
} else {
    pass "all signal pins on the south edge"
}

# Bank tiles
set tiles {}
foreach inst $macros {
    regexp {bank[^0-9]*([0-9]+)} [$inst getName] -> bank
    switch [[$inst getMaster] getName] {
        fakeram_256x128 { dict set tiles $bank context $inst }
        fakeram_256x64  { dict set tiles $bank retry $inst }
    }
}
if {[dict size $tiles] != 2} {
    fail "expected two bank tiles, found [dict size $tiles]"
}
dict for {bank tile} $tiles {
    facing [dict get $tile context] [dict get $tile retry] "bank $bank tile"
    flush_north [dict get $tile context] "bank $bank context macro"
    flush_north [dict get $tile retry] "bank $bank retry macro"
}
