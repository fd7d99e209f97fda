#!/bin/sh
# Partition unit benches: the PE exhaustively, then the model's cases at every list size
set -e
work=${1:-build/unit/part}
mkdir -p "$work"
status=0

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module min_sum_pe_tb -Mdir "$work/pe" \
    rtl/part/part_min_sum_pe.sv tests/unit/part/min_sum_pe_tb.sv > "$work/build_pe.log" 2>&1 \
    || { echo "FAIL build min_sum_pe_tb, see $work/build_pe.log"; exit 1; }
result=$("$work/pe/Vmin_sum_pe_tb" 2>&1 | grep -E "BENCH (PASS|FAIL)" | tail -1)
echo "min_sum_pe: $result"
[ "$result" = "BENCH PASS" ] || status=1

# The committed cases are decoded at the default list size of polar_part.
built=$(sed -n 's/.*parameter int LIST_SIZE = \([0-9]*\).*/\1/p' rtl/part/polar_part.sv)
[ -n "$built" ] || { echo "FAIL LIST_SIZE default not found in rtl/part/polar_part.sv"; exit 1; }

for list_size in 8 7 6; do
    verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 \
        --top-module polar_part_unit_tb -GLIST_SIZE=$list_size -Mdir "$work/list$list_size" \
        rtl/common/*.sv tb/models/*.sv rtl/part/*.sv tests/unit/part/polar_part_unit_tb.sv \
        > "$work/build$list_size.log" 2>&1 \
        || { echo "FAIL build LIST_SIZE=$list_size, see $work/build$list_size.log"; exit 1; }
    for cases in part_smoke part_mixed part_workload; do
        folder=tests/cases/$cases
        if [ $list_size != "$built" ]; then
            [ $cases != part_workload ] || continue
            folder=$work/cases/${cases}_list$list_size
            python3 tests/unit/part/list_cases.py tests/cases/$cases $list_size "$folder"
        fi
        for options in "" "+gaps +stalls"; do
            result=$("$work/list$list_size/Vpolar_part_unit_tb" +cases="$folder" $options 2>&1 \
                | grep -E "BENCH (PASS|FAIL)|FIGURE|Error" | tail -2 | tr '\n' ' ')
            echo "LIST_SIZE=$list_size $cases $options: $result"
            case "$result" in
                *"BENCH PASS"*) ;;
                *) status=1 ;;
            esac
        done
    done
done
exit $status
