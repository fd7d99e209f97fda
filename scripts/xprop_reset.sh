#!/usr/bin/env bash
# Four-state reset run in Icarus, on RTL or on a netlist
set -euo pipefail

fail() {
    echo "XPROP FAIL: $*" >&2
    exit 1
}

level="${1:-}"
shift || true
case "$level" in
    polar_part | polar_top) ;;
    *) fail "usage: $0 polar_part|polar_top [--netlist FILE]... [--replace FILE] [--work DIR]" ;;
esac

netlists=()
replacements=()
work=""
while [ $# -gt 0 ]; do
    case "$1" in
        --netlist) netlists+=("$2"); shift 2 ;;
        --replace) replacements+=("$2"); shift 2 ;;
        --work) work="$2"; shift 2 ;;
        *) fail "unknown argument $1" ;;
    esac
done

root="$(cd "$(dirname "$0")/.." && pwd)"
cd "$root"
if [ ${#netlists[@]} -gt 0 ]; then
    work="${work:-build/checks/xprop/${level}_gates}"
else
    work="${work:-build/checks/xprop/${level}_rtl}"
fi
mkdir -p "$work"

for tool in iverilog vvp yosys python3; do
    command -v "$tool" >/dev/null || fail "$tool not found"
done

bench="tests/xprop/${level}_xprop.sv"
[ -f "$bench" ] || fail "$bench missing"

# RTL sources, a --replace file standing in for its namesake
rtl=(rtl/common/*.sv rtl/part/*.sv)
if [ "$level" = polar_top ]; then
    rtl+=(rtl/top/*.sv)
fi
for replacement in "${replacements[@]}"; do
    [ -f "$replacement" ] || fail "$replacement missing"
    found=0
    for index in "${!rtl[@]}"; do
        if [ "$(basename "${rtl[$index]}")" = "$(basename "$replacement")" ]; then
            rtl[$index]="$replacement"
            found=1
        fi
    done
    [ $found = 1 ] || fail "no RTL file named $(basename "$replacement")"
done

# Design sources
if [ ${#netlists[@]} -gt 0 ]; then
    for netlist in "${netlists[@]}"; do
        [ -s "$netlist" ] || fail "netlist $netlist missing or empty"
    done
    python3 scripts/asap7_cell_models.py --output "$work/cells.v" "${netlists[@]}" \
        || fail "cell models not written"
    design=("${netlists[@]}" "$work/cells.v" tb/models/fakeram7_128x64.sv tb/models/fakeram7_256x32.sv)
else
    design=("${rtl[@]}" tb/models/*.sv)
fi

# Compile
if ! iverilog -g2012 -s "${level}_xprop" -o "$work/sim.vvp" "${design[@]}" "$bench" \
        >"$work/compile.log" 2>&1; then
    [ ${#netlists[@]} -eq 0 ] || { cat "$work/compile.log"; fail "Icarus could not compile the netlist"; }

    # Icarus rejects some SystemVerilog in the RTL, so yosys writes a plain
    # Verilog copy of the design and the bench runs on that instead. The
    # partition is written once and the top around it, because eight inlined
    # copies take Icarus many minutes to compile.
    echo "XPROP note: Icarus could not read the RTL as written:"
    grep -E ":[0-9]+: (error|syntax error)" "$work/compile.log" | sort -u | head -20 || true
    macros="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM"
    read_macros="read_liberty -lib $macros/fakeram7_128x64.lib $macros/fakeram7_256x32.lib"
    plain=("$work/polar_part_plain.v")
    yosys -q -l "$work/plain_part.log" -p "$read_macros; read_slang --top polar_part ${rtl[*]} tb/models/icg_asap7.sv; proc; bwmuxmap; opt_clean; write_verilog -noattr $work/polar_part_plain.v" \
        >/dev/null 2>&1 || { tail -20 "$work/plain_part.log"; fail "yosys could not write a plain copy of polar_part"; }
    if [ "$level" = polar_top ]; then
        yosys -q -l "$work/plain_top.log" -p "$read_macros; read_slang --blackboxed-module polar_part --top polar_top ${rtl[*]} tb/models/icg_asap7.sv; proc; bwmuxmap; opt_clean; write_verilog -noattr $work/polar_top_raw.v" \
            >/dev/null 2>&1 || { tail -20 "$work/plain_top.log"; fail "yosys could not write a plain copy of polar_top"; }

        # the plain partition has no parameters left to override
        python3 -c 'import re, sys; text = open(sys.argv[1]).read(); open(sys.argv[2], "w").write(re.sub(r"\bpolar_part #\(.*?\)\s*(\S+)\s*\(", r"polar_part \1 (", text, flags=re.S))' \
            "$work/polar_top_raw.v" "$work/polar_top_plain.v" || fail "plain copy of polar_top not written"
        plain+=("$work/polar_top_plain.v")
    fi
    echo "XPROP note: running on the plain copy ${plain[*]}"
    iverilog -g2012 -s "${level}_xprop" -o "$work/sim.vvp" "${plain[@]}" tb/models/*.sv "$bench" \
        >"$work/compile.log" 2>&1 || { cat "$work/compile.log"; fail "Icarus could not compile the plain copy"; }
fi

# Run
if ! timeout 1200 vvp -n "$work/sim.vvp" >"$work/sim.log" 2>&1; then
    tail -20 "$work/sim.log"
    fail "simulation stopped with an error"
fi
grep -E "^XPROP" "$work/sim.log" || true
grep -qx "XPROP PASS" "$work/sim.log" || fail "$level: a control output is unknown after reset (log $work/sim.log)"
