#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    echo "=== $name"
    local start=$SECONDS
    if "$@"; then
        passed=$((passed + 1))
        echo "=== $name: PASS ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "=== $name: FAIL ($((SECONDS - start)) s)"
    fi
}

verdict() {
    local log=$1
    shift
    "$@" 2>&1 | tee "$log"
    local status=${PIPESTATUS[0]}
    [ "$status" -eq 0 ] || return 1
    tail -n 1 "$log" | grep -Eq '^SIGNOFF (PASS|PARTIAL|OPEN)'
}

mkdir -p build/ci

# FUNCTION
step "bench sources" make bench-sources
step "signoff lock,design,bench,mutants,coverage" \
    verdict build/ci/function.log \
    signoff run signoff/tcam_stage.toml -j 8 --only lock,design,bench,mutants,coverage --out build/ci/function
step "four-state reset simulation" bash tb/run_reset_x.sh

# FLOW THROUGH GLOBAL PLACEMENT
step "flow through global placement" make ci-place
step "signoff early on the placed database" \
    verdict build/ci/early.log \
    signoff run signoff/tcam_stage.toml --early build/flow/results/asap7/tcam_stage/base/3_3_place_gp.odb --out build/ci/early
step "floorplan and scan targets" make check-floorplan

for name in "${failures[@]}"; do
    echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
