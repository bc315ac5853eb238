# ----------------------------------------------------------------
# chain_joined.tcl
# Bad top: two clk chains joined into one of over 1,000 flops
# ----------------------------------------------------------------

# The flop after scan_in[1] takes its scan input from the end of the
# chain on scan_in[0] instead, and scan_out[0] is cut off.
read_db build/amarante_rct/5_place.odb
set block [ord::get_db_block]
set end_net [[$block findBTerm {scan_out[0]}] getNet]
[$block findBTerm {scan_out[0]}] disconnect
# First scan input behind the port, through its buffers
set net [[$block findBTerm {scan_in[1]}] getNet]
set first ""
while {$first eq ""} {
    set next ""
    foreach pin [$net getITerms] {
        if {[[$pin getMTerm] getName] eq "SI"} {
            set first $pin
        } elseif {![$pin isOutputSignal] && [regexp {^(BUF|INV)} [[[$pin getInst] getMaster] getName]]} {
            set next [[[$pin getInst] findITerm Y] getNet]
        }
    }
    set net $next
}
$first disconnect
$first connect $end_net
file mkdir build/cases
write_db build/cases/chain_joined.odb
