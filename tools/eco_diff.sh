#!/bin/sh
# ----------------------------------------------------------------
# eco_diff.sh
# Endpoints where a patched netlist differs from synthesis
# ----------------------------------------------------------------

# Usage: tools/eco_diff.sh SYNTH.v PATCHED.v POINTS, with SLOW_LIBS,
# MACRO_LIBS and CLOCKS from make. Registers are paired by name and
# compared at their data inputs, scan held off. Exit 0: equivalent.
# Exit 1: the endpoints that differ are appended to POINTS, one
# INSTANCE/D a line. Any other answer fails.
set -e
synth=$1
patched=$2
points=$3
root=$(pwd)
work=$(realpath -m "$(dirname "$patched")/diff")
rm -rf "$work"
mkdir -p "$work/in"

libs=$(for lib in $(realpath $SLOW_LIBS $MACRO_LIBS); do printf "'%s', " "$lib"; done)
clocks=$(for clock in $CLOCKS; do printf "'%s', " "$clock"; done)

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
drop_scan_out "$root/$synth" > "$work/in/synth.v"
drop_scan_out "$root/$patched" > "$work/in/patched.v"

{
    echo "input_paths:"
    echo "  - ['in/synth.v']"
    echo "  - ['in/patched.v']"
    echo "verilog_design1_top: 'amarante_rct'"
    echo "verilog_design2_top: 'amarante_rct'"
    echo "liberty_files: [${libs%, }]"
    echo "registers: paired"
    echo "clock: [${clocks%, }]"
    echo "constants: {scan_en: 0}"
    echo "control_rule: off"
    echo "budget_wall_s: 900"
    echo "threads: 4"
    echo "report_json: 'diff.report.json'"
} > "$work/diff.yaml"

cd "$work"
status=0
eqcheck --config diff.yaml > diff.log 2>&1 || status=$?
cd "$root"
case $status in
    0)
        echo "eco_diff: equivalent"
        exit 0 ;;
    1)
        found=$(sed -n 's/.*diagnosis: points that differ[^:]*: //p' "$work/diff.log" | tr ',' '\n' | sed 's/^ *//')
        if [ -z "$found" ]; then
            echo "eco_diff: a difference, but no point named in $work/diff.log"
            exit 2
        fi
        for point in $found; do
            case $point in
                *:data) echo "${point%:data}/D" ;;
                *) echo "eco_diff: point $point is no register input"; exit 2 ;;
            esac
        done >> "$points"
        echo "eco_diff: $(echo "$found" | wc -l) points differ: $(echo $found)"
        exit 1 ;;
    *)
        echo "eco_diff: no answer (exit $status), see $work/diff.log"
        exit 2 ;;
esac
