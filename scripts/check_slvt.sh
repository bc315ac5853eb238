#!/bin/sh
# ----------------------------------------------------------------
# check_slvt.sh
# SLVT share of the cells of both levels
# ----------------------------------------------------------------

# Usage: check_slvt.sh NETLIST.. ; the specification's bar is 35%
limit=35
total=0
slvt=0
for netlist in "$@"; do
    counts=$(sh scripts/cell_count.sh "$netlist") || { echo "FAIL  no cell count of $netlist"; exit 1; }
    cells=$(echo "$counts" | awk '$1 == "cells" { print $2 }')
    flavour=$(echo "$counts" | awk '$1 == "slvt" { print $2 }')
    echo "      $netlist: $cells cells, $flavour SLVT"
    total=$((total + cells))
    slvt=$((slvt + flavour))
done
[ "$total" -gt 0 ] || { echo "FAIL  no cells counted"; exit 1; }
share=$(awk -v s=$slvt -v t=$total 'BEGIN { printf "%.1f", 100 * s / t }')
if awk -v s=$slvt -v t=$total -v l=$limit 'BEGIN { exit !(100 * s > l * t) }'; then
    echo "FAIL  SLVT $share% of $total cells, above $limit%"
    exit 1
fi
echo "PASS  SLVT $share% of $total cells, at most $limit%"
