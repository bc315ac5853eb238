# ----------------------------------------------------------------
# sram_clock_gated.tcl
# Bad top: a timer SRAM clocked behind a clock gate
# ----------------------------------------------------------------

read_db build/amarante_rct/6_cts.odb
set block [ord::get_db_block]

foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        set gated_net [[$inst findITerm GCLK] getNet]
        break
    }
}

foreach inst [$block getInsts] {
    if {[string match *u_timers* [$inst getName]] && [string match fakeregfile* [[$inst getMaster] getName]]} {
        set pin [$inst findITerm wclk]
        $pin disconnect
        $pin connect $gated_net
        puts "[$inst getName] wclk moved onto [$gated_net getName]"
        break
    }
}

file mkdir build/cases
write_db build/cases/sram_clock_gated.odb
