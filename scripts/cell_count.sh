#!/bin/sh
# ----------------------------------------------------------------
# cell_count.sh
# Cell and threshold-flavour counts of a netlist
# ----------------------------------------------------------------

# An instance line starts with its master. Taps, fill and decap
# cells carry no logic and are left out.
netlist=$1
[ -f "$netlist" ] || { echo "cell_count: no netlist $netlist" >&2; exit 1; }
awk '
$1 ~ /^(TAPCELL|FILLER|DECAP)/ { next }
$1 ~ /_ASAP7_75t_(R|L|SL)$/ && NF >= 2 { cells++; split($1, part, "_75t_"); flavour[part[2]]++; next }
$1 ~ /^(fakeram|fakeregfile|rct_cx$)/ && NF >= 2 { macros++ }
END {
    printf "cells      %d\n", cells
    printf "macros     %d\n", macros
    printf "lvt        %d\n", flavour["L"]
    printf "rvt        %d\n", flavour["R"]
    printf "slvt       %d\n", flavour["SL"]
    if (cells == 0) exit 1
}' "$netlist"
