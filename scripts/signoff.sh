#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

results=build/flow/results/asap7/tcam_stage/base
out=build/signoff
report=$out/tcam_stage
mkdir -p "$out"

passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    echo "=== $name"
    local start=$SECONDS
    if "$@" > "$out/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "=== $name: PASS ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "=== $name: FAIL ($((SECONDS - start)) s), see $out/$name.log"
    fi
    tail -n 5 "$out/$name.log"
}

# Only SIGNOFF PASS passes; OPEN names the pending rows that failed.
# SIGNOFF_ARGS=--record renews the project's record of the figures.
signoff_verdict() {
    signoff run signoff/tcam_stage.toml -j 8 ${SIGNOFF_ARGS:-}
    tail -n 1 "$out/signoff.log" | grep -q '^SIGNOFF PASS'
}

# FLOW TO GDS
step flow make final
if [ ! -f "$results/6_final.odb" ] || [ ! -f "$results/6_final.gds" ]; then
    echo "no final database or GDS, so nothing can be signed off"
    echo "$passed passed, $((failed + 1)) failed"
    exit 1
fi

# SIGN-OFF COMMAND
step bench_sources make bench-sources
step signoff signoff_verdict

# OWN CHECKS
# They read the final database and the parasitics that the sign-off run extracted
step scan_shift bash scripts/scan_shift.sh "$results/6_final.v"
step reset_x bash tb/run_reset_x.sh
step floorplan make check-final
step cells make cells-final
step clock_slow make clock-report CORNER=slow SPEF="$report/parasitics/SS.spef"
step clock_fast make clock-report CORNER=fast SPEF="$report/parasitics/FF.spef"
step scan_enable_slow make scan-enable-report CORNER=slow SPEF="$report/parasitics/SS.spef"
step scan_enable_fast make scan-enable-report CORNER=fast SPEF="$report/parasitics/FF.spef"
step bus_plan make bus-plan SPEF="$report/parasitics/SS.spef" SPEF_FAST="$report/parasitics/FF.spef"

for name in "${failures[@]}"; do
    echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
