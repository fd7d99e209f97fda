#!/usr/bin/env bash
# Equivalence of frame_dispatcher with and without its clock gates
set -euo pipefail

fail() {
    echo "FORMAL FAIL: $*"
    exit 1
}

root=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$root"
candidate=${1:-rtl/top/frame_dispatcher.sv}
work=${2:-build/formal/dispatcher_gating}

for tool in sby yosys yosys-abc z3; do
    command -v "$tool" > /dev/null || fail "$tool not found"
done
[ -f "$candidate" ] || fail "$candidate missing"

# The reference is the last version without the framing, dispatch and credit
# gates, from the commit before 5750009 (tests/cases/formal).
reference=tests/cases/formal/frame_dispatcher_reference.sv
rm -rf "$work"
mkdir -p "$work"
[ -f "$reference" ] || fail "$reference missing"
cp "$reference" "$work/frame_dispatcher.old.sv"
sed 's/^module frame_dispatcher (/module frame_dispatcher_reference (/' \
    "$work/frame_dispatcher.old.sv" > "$work/reference.sv"
grep -q '^module frame_dispatcher_reference (' "$work/reference.sv" || fail "reference module not renamed"
if grep -q 'u_framing_gate' "$work/reference.sv"; then
    fail "reference already has the framing gate"
fi

cp "$candidate" "$work/candidate.sv"
cp rtl/common/clock_gate.sv tb/models/icg_asap7.sv "$work/"
cp tests/formal/dispatcher_gating/dispatcher_gating_pair.sv \
    tests/formal/dispatcher_gating/dispatcher_gating_check.sv \
    tests/formal/dispatcher_gating/dispatcher_gating.sby "$work/"

# Unbounded proof by induction on z3 from any state the two versions share,
# and covers from reset that show the inputs can drive a frame through.
cd "$work"
if ! timeout 1200 sby -j 2 --sequential -f dispatcher_gating.sby > sby.log 2>&1; then
    tail -n 20 sby.log
    fail "no proof, see $work/sby.log"
fi
for task in prove cover; do
    grep -q "\[dispatcher_gating_$task\] DONE (PASS" sby.log || fail "$task gave no PASS, see $work/sby.log"
done
grep -q "\[dispatcher_gating_prove\] summary: engine_0 (smtbmc z3) returned pass for induction" sby.log \
    || fail "induction did not close, see $work/sby.log"
echo "FORMAL PASS: every output and register of frame_dispatcher equals the ungated version of commit 5750009^"
