#!/usr/bin/env bash
# Continuous-integration steps, in three parallel groups, with one verdict line each
set -uo pipefail
cd "$(dirname "$0")/.."

logs=build/ci/logs
rm -rf build/ci
mkdir -p "$logs"

run_step() {
    local name=$1
    shift
    local start=$SECONDS
    if "$@" > "$logs/$name.log" 2>&1; then
        echo "PASS $name ($((SECONDS - start)) s)" | tee -a "$logs/verdicts"
    else
        echo "FAIL $name ($((SECONDS - start)) s), see $logs/$name.log" | tee -a "$logs/verdicts"
        tail -n 20 "$logs/$name.log" | sed "s/^/    $name: /"
    fi
}

# signoff groups that need only the sources: lock, design, bench, coverage, mutants
# The top's mutants take most of CI's time, so the top runs alone in this
# group and the partition with the own checks.
function_checks() {
    run_step signoff-top signoff run signoff/polar_top.toml -j 6 \
        --only lock,design,bench,coverage,mutants --out build/ci/signoff_top
}

# partition through global placement, floorplan rules, early sign-off of both levels
flow_checks() {
    run_step flow-part make NUM_CORES=8 ci-flow
    run_step floorplan-rules make check-floorplan
    run_step early-part make early-part
    run_step early-top make NUM_CORES=8 PART_SOURCE=3_1_global PART_VIEWS=build/flow/polar_part early-top
}

# model, unit benches and the project's own checks
own_checks() {
    run_step signoff-part signoff run signoff/polar_part.toml -j 4 \
        --only lock,design,bench,coverage,mutants --out build/ci/signoff_part
    run_step model python3 tests/model/test_model.py
    run_step unit-testlogic bash tests/unit/testlogic/run.sh
    run_step unit-part bash tests/unit/part/run.sh build/ci/unit_part
    run_step unit-top bash tests/unit/top/run.sh
    run_step unit-stamps bash tests/unit/stamps/run.sh build/ci/unit_stamps
    run_step formal-frames-out bash tests/formal/frames_out/run.sh rtl/top/control_registers.sv build/ci/formal_frames_out
    run_step formal-dispatcher bash tests/formal/dispatcher_gating/run.sh rtl/top/frame_dispatcher.sv \
        build/ci/formal_dispatcher
    run_step own-checks-fail bash scripts/check_failures.sh
    run_step xprop-part bash scripts/xprop_reset.sh polar_part --work build/ci/xprop_part
    run_step xprop-top bash scripts/xprop_reset.sh polar_top --work build/ci/xprop_top
}

# all three groups, or those named on the command line
groups=("$@")
if [ ${#groups[@]} -eq 0 ]; then
    groups=(function_checks flow_checks own_checks)
fi
for group in "${groups[@]}"; do
    "$group" &
done
wait

passed=$(grep -c '^PASS' "$logs/verdicts")
failed=$(grep -c '^FAIL' "$logs/verdicts")
echo
cat "$logs/verdicts"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
