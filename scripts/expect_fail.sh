#!/bin/sh
# ----------------------------------------------------------------
# expect_fail.sh
# Run a check on a bad input and demand its failure
# ----------------------------------------------------------------

# Usage: expect_fail.sh NAME WORD COMMAND..; the command must exit
# non-zero and print WORD, the rule that catches the bad input.
name=$1
word=$2
shift 2
log=build/cases/$name.log
mkdir -p build/cases
if "$@" > "$log" 2>&1; then
    echo "MISS  $name: the check passed on a bad input ($log)"
    exit 1
fi
if ! grep -q -- "$word" "$log"; then
    echo "MISS  $name: the check failed without '$word' ($log)"
    exit 1
fi
echo "CAUGHT $name: $(grep -m1 -- "$word" "$log")"
