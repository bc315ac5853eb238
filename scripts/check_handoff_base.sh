#!/bin/sh
# ----------------------------------------------------------------
# check_handoff_base.sh
# ECO release views held to its base release
# ----------------------------------------------------------------

# Usage: sh scripts/check_handoff_base.sh RELEASED_FOLDER BUILT_FOLDER
# Both abstracts keep every pin and the outline, the UPF and bump map
# are equal, and every hand-off SDC of the release keeps its port
# delays. Each difference prints FAIL and the script exits 1.
released=$1
built=$2
fail=0
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT

# Abstracts
for level in rct_cx amarante_rct; do
    tclsh scripts/check_lef_pins.tcl places "$released/$level.lef" "$built/$level.lef" || fail=1
done

# Power intent and bumps
for file in amarante_rct.upf amarante_rct.bumps; do
    if cmp -s "$released/$file" "$built/$file"; then
        echo "PASS  $file equals $released/$file"
    else
        echo "FAIL  $file differs from $released/$file, or is missing"
        fail=1
    fi
done

# Port delays, line by line
count=0
for released_sdc in "$released"/*.sdc; do
    file=$(basename "$released_sdc")
    count=$((count + 1))
    if [ ! -f "$built/$file" ]; then
        echo "FAIL  $file: no file $built/$file"
        fail=1
        continue
    fi
    grep -E '^set_(input|output)_delay ' "$released_sdc" > "$scratch/released"
    grep -E '^set_(input|output)_delay ' "$built/$file" > "$scratch/built"
    if cmp -s "$scratch/released" "$scratch/built"; then
        echo "PASS  $file: $(wc -l < "$scratch/built") port delays equal"
    else
        diff "$scratch/released" "$scratch/built" > "$scratch/diff"
        old=$(grep -m1 '^<' "$scratch/diff" | cut -c3-)
        new=$(grep -m1 '^>' "$scratch/diff" | cut -c3-)
        echo "FAIL  $file: port delays differ from $released_sdc: {$new}, released {$old}"
        fail=1
    fi
done
if [ $count -eq 0 ]; then
    echo "FAIL  no hand-off constraints in $released"
    fail=1
fi

if [ $fail -ne 0 ]; then
    echo "FAIL  hand-off against $released"
    exit 1
fi
echo "PASS  hand-off against $released: abstracts, UPF, bump map and the port delays of $count files"
