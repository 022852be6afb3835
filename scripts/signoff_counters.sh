#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

results=build/flow/results/asap7/tcam_stage/counters
out=build/signoff
report=$out/tcam_stage_counters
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

# Only SIGNOFF PASS passes; OPEN names the pending rows that failed. SIGNOFF_ARGS adds options
# to the run, such as --record, which writes the run's figures into runs/signoff.csv.
signoff_verdict() {
    signoff run signoff/tcam_stage_counters.toml -j 8 ${SIGNOFF_ARGS:-}
    tail -n 1 "$out/counters_signoff.log" | grep -q '^SIGNOFF PASS'
}

# ECO TO GDS
# The sources, synthesis and every ECO stage on release 1.2's final database
step counters_flow make counters-final
if [ ! -f "$results/6_final.odb" ] || [ ! -f "$results/6_final.gds" ]; then
    echo "no final database or GDS of the ECO, so nothing can be signed off"
    echo "$passed passed, $((failed + 1)) failed"
    exit 1
fi

# SIGN-OFF COMMAND
step counters_signoff signoff_verdict

# OWN CHECKS
# On the ECO's database and the parasitics that its sign-off run extracted. The reset simulation
# runs in the patched copy of the sources, which holds its own rtl/, tb/ and design.json.
step counters_scan_shift bash scripts/scan_shift.sh "$results/6_final.v"
step counters_reset_x bash build/eco/counters/src/tb/run_reset_x.sh
step counters_floorplan make counters-check-final
step counters_cells make counters-cells
step counters_clock_slow make clock-report CORNER=slow SPEF="$report/parasitics/SS.spef" REPORT_ODB="$results/6_final.odb" REPORT_NAME=counters_clock
step counters_clock_fast make clock-report CORNER=fast SPEF="$report/parasitics/FF.spef" REPORT_ODB="$results/6_final.odb" REPORT_NAME=counters_clock
step counters_bus_plan make bus-plan SPEF="$report/parasitics/SS.spef" SPEF_FAST="$report/parasitics/FF.spef" REPORT_ODB="$results/6_final.odb" \
    BUS_PLAN_RUN="the ECO's routed database (the ORFS variant counters, 6_final.odb) of release 1.3"

for name in "${failures[@]}"; do
    echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
