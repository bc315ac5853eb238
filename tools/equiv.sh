#!/bin/sh
# ----------------------------------------------------------------
# equiv.sh
# Equivalence of a level's placed netlist against its RTL
# ----------------------------------------------------------------

# Usage: tools/equiv.sh LEVEL NETLIST, with RTL_FILES, BLACK_BOXES,
# SLOW_LIBS, MACRO_LIBS and CLOCKS from make. Two proofs chain the
# RTL to the placed netlist: the RTL against the synthesis netlist
# with the synthesis stages as hints, then the synthesis netlist
# against the placed one register by register. One proof of the
# placed netlist against the RTL found no register relation on the
# top within 20 minutes. eqcheck refuses paths through a link and
# inputs in its own folder, so it runs in the real build folder
# with its inputs one folder below.
set -e
level=$1
netlist=$2
root=$(pwd)
work=$(realpath -m build/$level/equiv)
rm -rf "$work"
mkdir -p "$work/in"

# Libraries by their real paths, the partition's view among them
SLOW_LIBS=$(realpath $SLOW_LIBS)
MACRO_LIBS=$(realpath $MACRO_LIBS)
libs=$(for lib in $SLOW_LIBS $MACRO_LIBS; do printf "'%s', " "$lib"; done)
clocks=$(for clock in $CLOCKS; do printf "'%s', " "$clock"; done)

# ================================================================
# Inputs
# ================================================================

# Reference without the scan outputs; scan_en is held at 0 below
box_options=""
for box in $BLACK_BOXES; do
    box_options="$box_options --blackbox $box"
done
lib_options=""
for lib in $SLOW_LIBS $MACRO_LIBS; do
    lib_options="$lib_options --lib $lib"
done
gatesyn ref --top "$level" $lib_options $box_options --remove-port scan_out \
    --findings "$work/in/ref.findings" -o "$work/in/ref.v" $RTL_FILES

# Netlists with scan_out as an inner wire
drop_scan_out() {
    awk '
    /^module / { header = 1 }
    header && /scan_out/ { sub(/scan_out,[ \t]*/, ""); sub(/,[ \t]*scan_out\)/, ")") }
    /\);/ { header = 0 }
    /^[ \t]*output/ && /scan_out;/ { sub(/output/, "wire") }
    { print }
    ' "$1"
}
drop_scan_out "$root/build/$level/synth.v" > "$work/in/synth.v"
drop_scan_out "$root/$netlist" > "$work/in/net.v"
cp -r "$root/build/$level/stages" "$work/in/stages"

# ================================================================
# RTL against the synthesis netlist
# ================================================================

{
    echo "input_paths:"
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    echo "  - ['in/synth.v', 'in/ref.v.boxes']"
    echo "verilog_design1_top: '$level'"
    echo "verilog_design2_top: '$level'"
    echo "liberty_files: [${libs%, }]"
    echo "mode: replace"
    echo "golden_x: free"
    echo "coarse_cells: true"
    echo "clock: [${clocks%, }]"
    echo "constants: {scan_en: 0}"
    echo "hints: ['in/stages']"
    echo "budget_wall_s: 900"
    echo "threads: 4"
    echo "report_json: 'rtl.report.json'"
    # Two clocks: pulses and crossings are left to sign-off
    if [ "$(echo $CLOCKS | wc -w)" -gt 1 ]; then
        echo "control_rule: off"
    fi
} > "$work/rtl.yaml"

# ================================================================
# Synthesis netlist against the placed netlist
# ================================================================

# The scan chain gives every flop a reader that synthesis lacks, so
# the control rule is off; the chains are proved by the scan shift
# simulation instead.
{
    echo "input_paths:"
    echo "  - ['in/synth.v']"
    echo "  - ['in/net.v']"
    echo "verilog_design1_top: '$level'"
    echo "verilog_design2_top: '$level'"
    echo "liberty_files: [${libs%, }]"
    echo "registers: paired"
    echo "clock: [${clocks%, }]"
    echo "constants: {scan_en: 0}"
    echo "control_rule: off"
    echo "budget_wall_s: 600"
    echo "threads: 4"
    echo "report_json: 'layout.report.json'"
} > "$work/layout.yaml"

cd "$work"
eqcheck --config rtl.yaml
eqcheck --config layout.yaml
