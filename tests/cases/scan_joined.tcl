# ----------------------------------------------------------------
# scan_joined.tcl
# Bad top netlist: chains 4 and 5 joined into one
# ----------------------------------------------------------------

# Usage: tclsh scan_joined.tcl GOOD.v BAD.v
# Whatever scan_in[5] fed now takes the end of chain 4 instead, so
# scan_out[5] shows scan_in[4] after both chains, and scan_out[4]
# keeps its own chain.
lassign $argv good bad
set handle [open $good]
set text [read $handle]
close $handle

if {![regexp {assign scan_out\[4\] = (\S+);} $text -> end_of_chain]} {
    set end_of_chain {scan_out[4]}
}
set joined [string map [list {(scan_in[5])} "($end_of_chain)"] $text]
if {$joined eq $text} {
    puts "no connection of scan_in\[5\] in $good"
    exit 1
}

set handle [open $bad w]
puts -nonewline $handle $joined
close $handle
