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

# The bench runs that the sign-off command takes from design.json are
# the locked run list
step bench_runs      make check-runs

# The function checks run on the RTL and locked bench of each level;
# the partition has a bench of its own besides the top's.
step function        signoff run signoff/amarante_rct.toml --only "$SIGNOFF_FUNCTION" --out build/signoff/ci_function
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
