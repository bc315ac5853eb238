#!/bin/sh
# ----------------------------------------------------------------
# mutant_proof.sh
# Equivalence of one synthesized mutant against its RTL
# ----------------------------------------------------------------

# Usage: tools/mutant_proof.sh NAME UNIT MUTANT [VIEW], with RTL_FILES,
# SLOW_LIBS, MACRO_LIBS, CLOCKS, HELD and STAGE_HINTS from make. The
# mutant patch goes into one copy of the unit's sources, and the view
# patch, where given, into both. The mutated copy is synthesized as
# tools/synth.tcl does and proved against the other copy's word-level
# reference from a reset of rst. Only exit 0 is a proof: other codes
# are eqcheck's, or 5 where synthesis failed.
set -e
name=$1
unit=$2
mutant=$3
view=$4
work=$(realpath -m build/mutants/$name)
rm -rf "$work"
mkdir -p "$work/in"

# ================================================================
# Sources
# ================================================================

for side in golden mutant; do
    for file in $RTL_FILES; do
        mkdir -p "$work/$side/$(dirname "$file")"
        cp "$file" "$work/$side/$file"
    done
    if [ -n "$view" ]; then
        patch -s -d "$work/$side" -p1 --no-backup-if-mismatch < "$view"
    fi
done
patch -s -d "$work/mutant" -p1 --no-backup-if-mismatch < "$mutant"

golden_files=$(for file in $RTL_FILES; do printf '%s ' "$work/golden/$file"; done)
mutant_files=$(for file in $RTL_FILES; do printf '%s ' "$work/mutant/$file"; done)

# Libraries by their real paths
SLOW_LIBS=$(realpath $SLOW_LIBS)
MACRO_LIBS=$(for lib in $MACRO_LIBS; do realpath "$lib"; done)
lib_options=""
for lib in $SLOW_LIBS $MACRO_LIBS; do
    lib_options="$lib_options --lib $lib"
done
libs=$(for lib in $SLOW_LIBS $MACRO_LIBS; do printf "'%s', " "$lib"; done)

# ================================================================
# Synthesis of the mutant and reference of the golden
# ================================================================

# Cell bar and register rules of tools/synth.tcl; a unit has no SDC,
# so its clock is given as the core period.
gatesyn --top "$unit" $lib_options \
    --dont-use '*x1p*_ASAP7*' --dont-use '*xp*_ASAP7*' --dont-use 'SDF*' --dont-use 'ICG*' \
    --dont-use 'DFFHQx4*' --dont-use 'DFFLQx4*' --dont-use 'DHL*' --dont-use 'DLL*' \
    --registers keep --same-polarity --period 1250 --threads 4 \
    --stages "$work/in/stages" -o "$work/in/synth.v" $mutant_files > "$work/synth.log" 2>&1 \
    || { tail -20 "$work/synth.log"; exit 5; }

gatesyn ref --top "$unit" $lib_options --findings "$work/in/ref.findings" \
    -o "$work/in/ref.v" $golden_files > "$work/ref.log" 2>&1 \
    || { tail -20 "$work/ref.log"; exit 5; }

# ================================================================
# Proof
# ================================================================

# Inputs held at 0 (scan_en of the clock gates). With a second clock
# the reset is held for a tick of each, and pulses and crossings are
# left to sign-off, as in the level's own proof.
clocks=$(for clock in $CLOCKS; do printf "'%s', " "$clock"; done)
held=$(for input in $HELD; do printf '%s: 0, ' "$input"; done)

{
    echo "input_paths:"
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    echo "  - ['in/synth.v', 'in/ref.v.boxes']"
    echo "verilog_design1_top: '$unit'"
    echo "verilog_design2_top: '$unit'"
    echo "liberty_files: [${libs%, }]"
    echo "mode: replace"
    echo "golden_x: free"
    echo "coarse_cells: true"
    echo "clock: [${clocks%, }]"
    echo "reset: {rst: 1}"
    echo "reset_cycles: 1"
    if [ -n "$held" ]; then
        echo "constants: {${held%, }}"
    fi
    if [ "$(echo $CLOCKS | wc -w)" -gt 1 ]; then
        echo "settle_on: each_clock"
        echo "control_rule: off"
    fi
    if [ "$STAGE_HINTS" = yes ]; then
        echo "hints: ['in/stages']"
    fi
    echo "budget_wall_s: 900"
    echo "threads: 4"
    echo "report_json: 'report.json'"
} > "$work/job.yaml"

cd "$work"
start=$(date +%s)
status=0
eqcheck --config job.yaml > eqcheck.log 2>&1 || status=$?
grep -m1 'Verdict:' eqcheck.log || tail -5 eqcheck.log
echo "mutant $name of $unit: exit $status after $(( $(date +%s) - start )) s"
exit $status
