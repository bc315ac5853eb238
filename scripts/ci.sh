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

# Release 3.1's bench on the patched copy of the RTL. Its build is
# mostly one long compile of the bench's test sequence on one core, so
# it starts first, runs beside the other steps and is counted once they
# are done.
mkdir -p build
bench_log=build/ci_bench_release_3_1.log
echo "==== bench_release_3_1: make bench-eco, beside the steps below"
(
    start=$(date +%s)
    make bench-eco
    status=$?
    echo "make bench-eco ended with $status after $(( $(date +%s) - start )) s"
    exit $status
) > "$bench_log" 2>&1 &
bench_pid=$!

# Waits for a step that runs beside the others and shows its log
background() {
    wait "$1"
    status=$?
    cat "$2"
    return $status
}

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
step bench_release_3_1 background "$bench_pid" "$bench_log"

[ -n "$failures" ] && echo "failed steps:$failures"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
