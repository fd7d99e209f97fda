#!/usr/bin/env bash
# Gate-level checks of the partition and the top on their netlists
set -uo pipefail

usage() {
    echo "usage: $0 [--work DIR] [--steps scan,bist,power,gating] [--bist-cases 0,...,7,all] [--top-spef FILE] [--part-spef FILE] [--threads N] PART_NETLIST [TOP_NETLIST]" >&2
    exit 2
}

work=build/gatelevel
steps=scan,bist,power,gating
top_spef=
part_spef=
threads=3
bist_cases=0,1,2,3,4,5,6,7,all
while [ $# -gt 0 ]; do
    case "$1" in
        --bist-cases) bist_cases=$2; shift 2 ;;
        --work) work=$2; shift 2 ;;
        --steps) steps=$2; shift 2 ;;
        --top-spef) top_spef=$2; shift 2 ;;
        --part-spef) part_spef=$2; shift 2 ;;
        --threads) threads=$2; shift 2 ;;
        -*) usage ;;
        *) break ;;
    esac
done
[ $# -ge 1 ] || usage
part=$1
top=${2:-}
part_spef=${part_spef:-$(dirname "$part")/views/polar_part_typical.spef}
cd "$(dirname "$0")/.."
mkdir -p "$work/logs"
failed=0

step() {
    local name=$1
    shift
    local start=$SECONDS
    if "$@" >"$work/logs/$name.log" 2>&1; then
        echo "PASS $name ($((SECONDS - start)) s)"
    else
        echo "FAIL $name ($((SECONDS - start)) s), see $work/logs/$name.log"
        tail -n 5 "$work/logs/$name.log" | sed "s/^/    /"
        failed=1
    fi
}

# The check must fail on this input and name what it found
step_fails() {
    local name=$1
    local expected=$2
    shift 2
    local start=$SECONDS
    if "$@" >"$work/logs/$name.log" 2>&1; then
        echo "FAIL $name: passed a bad input ($((SECONDS - start)) s), see $work/logs/$name.log"
        failed=1
    elif grep -q "$expected" "$work/logs/$name.log"; then
        echo "PASS $name: failed as it must ($((SECONDS - start)) s): $(grep "$expected" "$work/logs/$name.log" | tail -1)"
    else
        echo "FAIL $name: failed without '$expected', see $work/logs/$name.log"
        failed=1
    fi
}

wanted() {
    [[ ",$steps," == *",$1,"* ]]
}

models=(--model tb/models/fakeram7_128x64.sv --model tb/models/fakeram7_256x32.sv)
partitions=()
for index in 0 1 2 3 4 5 6 7; do
    partitions+=(--block-instance "u_part$index")
done

# Scan shift
if wanted scan; then
    step scan-part python3 scripts/scan_shift.py --top polar_part --work "$work/scan_part" \
        --clock clk --clock tck "${models[@]}" "$part"
    if [ -n "$top" ]; then
        step scan-top python3 scripts/scan_shift.py --top polar_top --work "$work/scan_top" \
            --simulator verilator --threads "$threads" "${models[@]}" "$top" "$part"
    fi
fi

# Memory BIST through the IJTAG network, good macros and one faulty macro
if wanted bist; then
    step bist-part python3 scripts/bist_netlist.py --top polar_part --threads "$threads" \
        --work "$work/part_bench" "$part"
    step_fails bist-part-fault "reports macro path2 faulty" python3 scripts/bist_netlist.py --top polar_part \
        --threads "$threads" --work "$work/part_bench" --fault path2 "$part"

    # each partition alone behind its own SIB, then all eight together
    if [ -n "$top" ]; then
        for case in ${bist_cases//,/ }; do
            step "bist-top-$case" python3 scripts/bist_netlist.py --top polar_top --threads "$threads" \
                --work "$work/top_bench" --case "$case" "$top" "$part"
            grep -h "^BIST PASS" "$work/logs/bist-top-$case.log" | sed "s/^/    /"
        done
        step_fails bist-top-fault "partition 3 reports macro sum faulty" python3 scripts/bist_netlist.py \
            --top polar_top --threads "$threads" --work "$work/top_bench" --case all --fault sum \
            --fault-partition 3 "$top" "$part"
    fi
fi

# Power ratios at the top, activity from gate-level runs of the top bench
if wanted power && [ -n "$top" ]; then
    for workload in workload partial idle; do
        step "activity-$workload" python3 scripts/power_activity.py --top polar_top --bench tb/polar_top_tb.sv \
            --threads "$threads" --work "$work/top_bench" --window-from-figures --plusarg "+test=$workload" \
            --plusarg +pass_bus=quiet --plusarg +watchdog_us=20000 --require-low pass_in_valid \
            --output "$work/power/$workload.saif" "$top" "$part"
    done
    spef=()
    if [ -n "$top_spef" ]; then
        spef=(--spef "$top_spef")
    fi
    step power-top python3 scripts/power_ratios.py --top polar_top --sdc sdc/polar_top.sdc \
        --scope power_activity/bench/dut --work "$work/power/ratios" --quiet pass_in_valid "${spef[@]}" \
        --block-spef "$part_spef" "${partitions[@]}" --full "$work/power/workload.saif" \
        --partial "$work/power/partial.saif" --idle "$work/power/idle.saif" "$top" "$part"
fi

# Clock-gated share and SLVT share
if wanted gating; then
    step gating-part python3 scripts/clock_gating.py --top polar_part "$part"
    step vt-part python3 scripts/vt_mix.py --top polar_part "$part"
    if [ -n "$top" ]; then
        step gating-top python3 scripts/clock_gating.py --top polar_top "$top" "$part"
        step vt-top python3 scripts/vt_mix.py --top polar_top "$top" "$part"

        # the top's own cells, with the partitions as their Liberty view
        part_lib=$(dirname "$part")/views/polar_part_typical.lib
        step gating-top-own python3 scripts/clock_gating.py --top polar_top --blackbox "$part_lib" "$top"
        step vt-top-own python3 scripts/vt_mix.py --top polar_top --blackbox "$part_lib" "$top"
    fi
fi

exit $failed
