#!/usr/bin/env bash
# Unit tests of polar_top with the partition stand-in
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$root"
out=${UNIT_OUT:-build/top/unit}
mkdir -p "$out"

if ! command -v verilator > /dev/null; then
    echo "FAIL: verilator not found"
    exit 1
fi

# Build
if ! verilator --binary --timing -j 4 -Wno-fatal --timescale 1ns/1ps \
    --top-module polar_top_unit_tb -Mdir "$out/obj" -o sim -Itests/unit/top \
    rtl/common/clock_gate.sv rtl/common/reset_sync.sv rtl/common/sync_2ff.sv \
    tb/models/icg_asap7.sv rtl/top/*.sv \
    tests/unit/top/polar_part_stub.sv tests/unit/top/polar_top_unit_tb.sv \
    > "$out/build.log" 2>&1; then
    echo "FAIL: build, see $out/build.log"
    exit 1
fi

# Runs. Each test runs again with +fault, which must fail.
tests=(
    "frames +stub_stall=30"
    "order +stub_decode=30"
    "throughput +stub_decode=2000"
    "passing"
    "registers"
    "tap"
    "reset +stub_stall=30"
    "push_pop +stub_decode=30"
)

passed=0
failed=0

for entry in "${tests[@]}"; do
    read -r name arguments <<< "$entry"
    for mode in normal fault; do
        log="$out/$name.$mode.log"
        extra=()
        if [[ $mode == fault ]]; then
            extra=(+fault)
        fi
        verdict=FAIL
        # shellcheck disable=SC2086
        if timeout 60 "$out/obj/sim" "+test=$name" $arguments "${extra[@]}" > "$log" 2>&1 \
            && tail -n 5 "$log" | grep -qx "BENCH PASS" && ! grep -q "BENCH FAIL" "$log"; then
            verdict=PASS
        fi
        if [[ $mode == fault ]]; then
            [[ $verdict == FAIL ]] && verdict=PASS || verdict=FAIL
        fi
        if [[ $verdict == PASS ]]; then
            passed=$((passed + 1))
        else
            failed=$((failed + 1))
        fi
        printf '%-4s %s %s (%s)\n' "$verdict" "$name" "$mode" "$log"
    done
done

echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
