# ----------------------------------------------------------------
# stall_flop_gated.tcl
# Bad change: a stall register clocked behind a clock gate
# ----------------------------------------------------------------

read_db build/amarante_rct_eco/final.odb
set block [ord::get_db_block]

foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        set gated_net [[$inst findITerm GCLK] getNet]
        break
    }
}

# The spare that the change's list marks used:refused_last
set file [open build/amarante_rct_eco/spares.txt]
foreach line [split [read $file] \n] {
    if {[llength $line] && [string index $line 0] ne "#" && [lindex $line end] eq "used:refused_last"} {
        set flop [$block findInst [lindex $line 0]]
    }
}
close $file

set pin [$flop findITerm CLK]
$pin disconnect
$pin connect $gated_net
puts "[$flop getName] CLK moved onto [$gated_net getName]"

file mkdir build/cases
write_db build/cases/stall_flop_gated.odb
