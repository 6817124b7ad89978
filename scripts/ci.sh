#!/usr/bin/env bash
# Continuous integration checks

set -u
cd "$(dirname "$0")/.."

mkdir -p build/ci
passed=0
failed=0
failures=()

# Thread counts
# PNR_THREADS, SYNTH_THREADS and EQUIV_THREADS reach make from the
# environment. SIGNOFF_JOBS sets the cores of each sign-off run, which
# otherwise takes its own default.
SWEEP_JOBS=${SWEEP_JOBS:-4}
signoff_jobs=()
if [ -n "${SIGNOFF_JOBS:-}" ]; then
    signoff_jobs=(-j "$SIGNOFF_JOBS")
fi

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

# Start the bench checks of one grade in the background
# Sign-off runs the testbench and the mutants in its own folder, so both
# grades can overlap the flow, which uses its own thread count.
declare -A bench_pid bench_start
start_bench() {
    local name=$1 config=$2 out=$3 checks=${4:-$SIGNOFF_CHECKS}
    echo "ci: $name: signoff run $config --only $checks ${signoff_jobs[*]} (in the background)"
    bench_start[$name]=$SECONDS
    signoff run "$config" --only "$checks" "${signoff_jobs[@]}" --out "$out" > "build/ci/$name.log" 2>&1 &
    bench_pid[$name]=$!
}

# Collect the bench checks of one grade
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

start_bench bench_1100 signoff/kunene_rti_1100.toml build/signoff/ci_bench_1100
start_bench bench_1000 signoff/kunene_rti.toml build/signoff/ci_bench_1000

# Start the clock sweep and the bench's bad cases in the background
sweep_start=$SECONDS
echo "ci: sweep: make sweep-ci SWEEP_JOBS=$SWEEP_JOBS (in the background)"
make sweep-ci SWEEP_JOBS="$SWEEP_JOBS" > build/ci/sweep.log 2>&1 &
sweep_pid=$!

step bench_patches make check-bench-patches
step model python3 -m pytest -q model/
step grades make check-grades
step lanes make check-lanes
step power_split make check-power-split
step power_clock make check-power-clock
step flow make ci-flow
step gating make check-gating
step fp_units make check-fp-units
step control_units make check-control-units
step crossing_units make check-crossing-units
step early signoff run signoff/kunene_rti_1100.toml --early build/place/kunene_rti.def "${signoff_jobs[@]}" \
    --out build/signoff/ci_early

# Collect the bench checks
collect_bench bench_1100
collect_bench bench_1000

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
grep -E "^check-bench-faults:|^  clock_sweep: (PASS|FAIL) fault|^clock_sweep: (PASS|FAIL)|^sweep-ci:" build/ci/sweep.log || true

if [ "$failed" -ne 0 ]; then
    echo "ci: failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
