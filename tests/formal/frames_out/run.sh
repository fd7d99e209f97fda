#!/usr/bin/env bash
# Equivalence of control_registers before and after the frames-out enable flop
set -euo pipefail

fail() {
    echo "FORMAL FAIL: $*"
    exit 1
}

root=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$root"
candidate=${1:-rtl/top/control_registers.sv}
work=${2:-build/formal/frames_out}

for tool in sby yosys yosys-abc z3; do
    command -v "$tool" > /dev/null || fail "$tool not found"
done
[ -f "$candidate" ] || fail "$candidate missing"

# The reference is the version of commit 5750009, whose gate enable came
# straight from frame_sent (tests/cases/formal).
reference=tests/cases/formal/control_registers_reference.sv
rm -rf "$work"
mkdir -p "$work"
[ -f "$reference" ] || fail "$reference missing"
cp "$reference" "$work/control_registers.old.sv"
sed 's/^module control_registers (/module control_registers_reference (/' \
    "$work/control_registers.old.sv" > "$work/reference.sv"
grep -q '^module control_registers_reference (' "$work/reference.sv" || fail "reference module not renamed"

cp "$candidate" "$work/candidate.sv"
cp rtl/common/clock_gate.sv rtl/common/sync_2ff.sv tb/models/icg_asap7.sv "$work/"
cp tests/formal/frames_out/frames_out_equivalence.sv tests/formal/frames_out/frames_out.sby "$work/"

# Unbounded proof from reset on abc pdr, bounded check across the 32-bit wrap
# on abc bmc3, and covers of the read cases on z3. The proof takes about four
# minutes on one core.
cd "$work"
if ! timeout 1200 sby -f frames_out.sby > sby.log 2>&1; then
    tail -n 20 sby.log
    fail "no proof, see $work/sby.log"
fi
for task in prove cover wrap wrap_cover; do
    grep -q "\[frames_out_$task\] DONE (PASS" sby.log || fail "$task gave no PASS, see $work/sby.log"
done
echo "FORMAL PASS: every output of control_registers equals the reference of commit 5750009"
