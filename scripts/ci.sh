#!/bin/sh
# ----------------------------------------------------------------
# ci.sh
# Runs every CI step and counts the results
# ----------------------------------------------------------------

# Every step runs even after a failure, so that one landing shows all
# that is broken. The closing line counts the steps.

passed=0
failed=0
failures=""

step() {
    name=$1
    shift
    echo "==== $name: $*"
    start=$(date +%s)
    if "$@"; then
        result=PASS
        passed=$((passed + 1))
    else
        result=FAIL
        failed=$((failed + 1))
        failures="$failures $name"
    fi
    echo "==== $name: $result in $(( $(date +%s) - start )) s"
}

# The function checks run on release 1.1, which ships: the ECO's
# patched copy of the RTL and bench. The partition keeps release 1.0's
# RTL and is checked with its own bench.
step eco_source      make eco-source
step function        signoff run signoff/amarante_rct_eco.toml --only "$SIGNOFF_FUNCTION" --out build/signoff/ci_function
step function_rct_cx signoff run signoff/rct_cx.toml --only "$SIGNOFF_FUNCTION" --out build/signoff/ci_function_rct_cx
step place_rct_cx    make build/rct_cx/4_global.odb
step place_top       make build/amarante_rct/4_global.odb
step flow_gate       make check-flow-gate
step equivalence     make equiv
step early_signoff   make early
step floorplan_scan  make ci-flow

[ -n "$failures" ] && echo "failed steps:$failures"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
