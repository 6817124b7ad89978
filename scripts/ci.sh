#!/usr/bin/env bash
# Continuous integration checks

set -u
cd "$(dirname "$0")/.."

mkdir -p build/ci
passed=0
failed=0
failures=()

# Run one step and keep its log
step() {
    local name=$1
    shift
    local start=$SECONDS
    echo "ci: $name: $*"
    if "$@" > "build/ci/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "ci: $name: passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "ci: $name: FAILED in $((SECONDS - start)) s, last lines of build/ci/$name.log:"
        tail -n 30 "build/ci/$name.log"
        return 1
    fi
}

# Start the bench checks of one release in the background
# Sign-off runs the testbench and the mutants in its own folder, so both
# releases can overlap the flow, which uses its own thread count.
declare -A bench_pid bench_start
start_bench() {
    local name=$1 config=$2 out=$3
    echo "ci: $name: signoff run $config --only $SIGNOFF_CHECKS (in the background)"
    bench_start[$name]=$SECONDS
    signoff run "$config" --only "$SIGNOFF_CHECKS" --out "$out" > "build/ci/$name.log" 2>&1 &
    bench_pid[$name]=$!
}

# Collect the bench checks of one release
collect_bench() {
    local name=$1
    if wait "${bench_pid[$name]}"; then
        passed=$((passed + 1))
        echo "ci: $name: passed in $((SECONDS - ${bench_start[$name]})) s"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "ci: $name: FAILED in $((SECONDS - ${bench_start[$name]})) s, last lines of build/ci/$name.log:"
        tail -n 30 "build/ci/$name.log"
    fi
    grep -E "^(PASS|FAIL|OPEN|N/A) |^SIGNOFF" "build/ci/$name.log" || true
}

start_bench bench signoff/kunene_rti.toml build/signoff/ci_bench

# Start release 1.2's bench checks on the patched sources
# Without the patched copy they cannot run, which counts as a failure.
if step eco-src make eco-src; then
    start_bench bench_r12 signoff/kunene_rti_r12.toml build/signoff/ci_bench_r12
else
    failed=$((failed + 1))
    failures+=("bench_r12")
    echo "ci: bench_r12: FAILED, the patches did not apply"
fi

# Start the clock sweep of both releases and its bad case in the background
# It takes about a minute on four workers, beside the flow's own threads.
sweep_start=$SECONDS
echo "ci: sweep: make sweep-ci SWEEP_JOBS=4 (in the background)"
make sweep-ci SWEEP_JOBS=4 > build/ci/sweep.log 2>&1 &
sweep_pid=$!

step model python3 -m pytest -q model/
if [ -d build/r12/src/model ]; then
    step model_r12 python3 -m pytest -q build/r12/src/model/
fi
step flow make ci-flow
step gating make check-gating
step early signoff run signoff/kunene_rti.toml --early build/place/kunene_rti.def --out build/signoff/ci_early

# Collect the bench checks
collect_bench bench
if [ -n "${bench_pid[bench_r12]:-}" ]; then
    collect_bench bench_r12
fi

# Collect the clock sweep
if wait "$sweep_pid"; then
    passed=$((passed + 1))
    echo "ci: sweep: passed in $((SECONDS - sweep_start)) s"
else
    failed=$((failed + 1))
    failures+=("sweep")
    echo "ci: sweep: FAILED in $((SECONDS - sweep_start)) s, last lines of build/ci/sweep.log:"
    tail -n 30 build/ci/sweep.log
fi
grep -E "^clock_sweep: (PASS|FAIL)|^sweep-ci:" build/ci/sweep.log || true

if [ "$failed" -ne 0 ]; then
    echo "ci: failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
