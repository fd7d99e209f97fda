#!/usr/bin/env bash
# Unit tests of the MBIST controller and the IJTAG segment
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$root"
out=build/testlogic/unit
mkdir -p "$out"

for tool in verilator iverilog vvp; do
    if ! command -v "$tool" > /dev/null; then
        echo "FAIL: $tool not found"
        exit 1
    fi
done

build_failed() {
    echo "FAIL: build, see $1"
    exit 1
}

# Builds
verilator --binary --timing -j 2 -Wno-fatal --timescale 1ns/1ps \
    --top-module mbist_controller_tb -Mdir "$out/mbist" -o sim \
    rtl/common/sram_128x64.sv rtl/common/sram_256x32.sv \
    tb/models/fakeram7_128x64.sv tb/models/fakeram7_256x32.sv \
    rtl/part/mbist_controller.sv \
    tests/unit/testlogic/mbist_harness.sv tests/unit/testlogic/mbist_controller_tb.sv \
    > "$out/mbist_build.log" 2>&1 || build_failed "$out/mbist_build.log"

verilator --binary --timing -j 2 -Wno-fatal --timescale 1ns/1ps \
    --top-module ijtag_segment_tb -Mdir "$out/segment" -o sim \
    rtl/common/sync_2ff.sv rtl/part/ijtag_segment.sv tests/unit/testlogic/ijtag_segment_tb.sv \
    > "$out/segment_build.log" 2>&1 || build_failed "$out/segment_build.log"

iverilog -g2012 -o "$out/segment_icarus.vvp" \
    rtl/common/sync_2ff.sv rtl/part/ijtag_segment.sv tests/unit/testlogic/ijtag_segment_tb.sv \
    > "$out/segment_icarus_build.log" 2>&1 || build_failed "$out/segment_icarus_build.log"

# Runs
# A run named "reject" must fail, which shows that the bench sees a fault
# that it was not told about.
failures=0
index=0

check() {
    local name=$1
    shift
    local log="$out/run_$index.log"
    index=$((index + 1))
    local verdict=FAIL
    if timeout 20 "$@" > "$log" 2>&1 && grep -qx "BENCH PASS" "$log" && ! grep -q "BENCH FAIL" "$log"; then
        verdict=PASS
    fi
    if [[ $name == reject* ]]; then
        if [[ $verdict == FAIL ]]; then
            verdict=PASS
        else
            verdict=FAIL
        fi
    fi
    if [[ $verdict == FAIL ]]; then
        failures=$((failures + 1))
    fi
    printf '%-4s %s (%s)\n' "$verdict" "$name" "$log"
}

mbist=$out/mbist/sim
check "mbist no fault" "$mbist"
check "mbist path 0 bit 0" "$mbist" "+sram_fault=g_path[0]" +expect=001
check "mbist path 5 bit 63" "$mbist" "+sram_fault=g_path[5]" +sram_fault_bit=63 +expect=020
check "mbist path 7 bit 17" "$mbist" "+sram_fault=g_path[7]" +sram_fault_bit=17 +expect=080
check "mbist buffer A bit 9" "$mbist" +sram_fault=u_buffer_a +sram_fault_bit=9 +expect=100
check "mbist buffer B bit 0" "$mbist" +sram_fault=u_buffer_b +expect=200
check "mbist partial sums bit 31" "$mbist" +sram_fault=u_partial_sums +sram_fault_bit=31 +expect=400
check "mbist codewords bit 14" "$mbist" +sram_fault=u_codewords +sram_fault_bit=14 +expect=800
check "mbist codewords last read only" "$mbist" +sram_fault=u_codewords +sram_fault_bit=1 +sram_fault_from=2560 +expect=800
check "mbist path 3 and codewords" "$mbist" "+sram_fault=g_path[3],u_codewords" +expect=808
check "reject unexpected fault" "$mbist" "+sram_fault=g_path[4]" +expect=000
check "reject missing fault" "$mbist" +expect=001
check "segment verilator" "$out/segment/sim"
check "segment icarus" vvp -n "$out/segment_icarus.vvp"

grep -h "busy for" "$out/run_0.log"

if [[ $failures -ne 0 ]]; then
    echo "FAIL: $failures of $index"
    exit 1
fi
echo "PASS: $index of $index"
