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
    fi
}

# Start the bench checks beside the layout
# Sign-off runs the testbench and the mutants in its own folder, so it can
# overlap the flow, which uses its own thread count.
echo "ci: bench: signoff run --only $SIGNOFF_CHECKS (in the background)"
bench_start=$SECONDS
signoff run signoff/kunene_rti.toml --only "$SIGNOFF_CHECKS" --out build/signoff/ci_bench \
    > build/ci/bench.log 2>&1 &
bench_pid=$!

step model python3 -m pytest -q model/
step flow make ci-flow
step gating make check-gating
step early signoff run signoff/kunene_rti.toml --early build/place/kunene_rti.def --out build/signoff/ci_early

# Collect the bench checks
if wait "$bench_pid"; then
    passed=$((passed + 1))
    echo "ci: bench: passed in $((SECONDS - bench_start)) s"
else
    failed=$((failed + 1))
    failures+=("bench")
    echo "ci: bench: FAILED, last lines of build/ci/bench.log:"
    tail -n 30 build/ci/bench.log
fi
grep -E "^(PASS|FAIL|OPEN|N/A) |^SIGNOFF" build/ci/bench.log || true

if [ "$failed" -ne 0 ]; then
    echo "ci: failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
