#!/usr/bin/env bash
# Runs every CI step, even after a failure, and ends on a count of steps.
set -uo pipefail
cd "$(dirname "$0")/.."

jobs=${CI_JOBS:-8}
passed=0
failed=0
failures=()
mkdir -p build/ci

step() {
    local name=$1
    shift
    local log=build/ci/$name.log
    local start=$(date +%s)
    echo "== $name: $*"
    if "$@" > "$log" 2>&1; then
        passed=$((passed + 1))
        echo "   pass in $(( $(date +%s) - start )) s"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "   FAIL in $(( $(date +%s) - start )) s, last lines of $log:"
        tail -n 25 "$log" | sed 's/^/   | /'
    fi
    grep -h -E "^(PASS|FAIL|SIGNOFF|figures:)" "$log" | sed 's/^/   /' || true
}

# FUNCTION
step top_bench signoff run signoff/qt_top.toml --only lock,design,bench -j "$jobs" --out build/signoff/ci_top_bench
step slice_bench signoff run signoff/qt_slice.toml --only lock,design,bench -j "$jobs" --out build/signoff/ci_slice_bench
step xcheck make xcheck
step query_reset make query-reset
step parked_store make parked-store
step parked_full make parked-full
step top_mutants signoff run signoff/qt_top.toml --only mutants -j "$jobs" --out build/signoff/ci_top_mutants

# COVERAGE
# From RTL freeze on, each level's bench must reach 90% of lines and branches.
step top_coverage signoff run signoff/qt_top.toml --only coverage -j "$jobs" --out build/signoff/ci_top_coverage
step slice_coverage signoff run signoff/qt_slice.toml --only coverage -j "$jobs" --out build/signoff/ci_slice_coverage

# SLICE FLOW THROUGH PLACEMENT
step slice_flow make ci-flow THREADS="$jobs"
step slice_early signoff run signoff/qt_slice.toml --early build/qt_slice/place.def -j "$jobs" --out build/signoff/ci_slice_early

# TOP CONSTRAINTS ON ITS NETLIST
step top_synth make qt_top-synth THREADS="$jobs"
step top_early signoff run signoff/qt_top.toml --early build/qt_top/synth.v -j "$jobs" --out build/signoff/ci_top_early

if [ "$failed" -gt 0 ]; then
    echo "failed steps: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
