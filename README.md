# harmattan-scl

A soft-output polar list decoder for a base-station baseband chip, in ASAP7 at 850 MHz.
The MIMO receiver sends each codeword's channel LLRs over a 64-bit AXI4-Stream and takes
back one 8-bit soft value per coded bit for its next detection pass. Eight copies of one
hardened partition, `polar_part`, decode codes of up to 1,024 bits with a list of six paths.
The top, `polar_top`, holds the frame dispatcher, the result collector, the register port,
a TAP (IEEE 1149.1 controller, IDCODE and BYPASS, no boundary scan) with an IEEE 1687 network into every partition's memory BIST, and a
512-bit passing bus from the detector to the channel estimator.

![Routed partition](runs/part_outline3.png)

The partition routed at its 54% outline (136.08 um square, run part_outline3): path
memories and channel buffers in two columns along the west and east edges, the partial-sum
memory at the north centre and the codeword memory at the south centre, with the datapath
between them.

## Status

**Release 1.0 is commit 1fab8be, signed off on both levels.** There `make -j3 signoff`
gave SIGNOFF PASS on `polar_part` and `polar_top`, with flat timing met and every
gate-level check passing, and `signoff run --release` gave SIGNOFF PASS on both levels.
The released partition is run part_outline1, and the released top is route 9 after four
ECO rounds and the supply trim. A rebuild of the release from an empty build folder gave
the released figures wherever it got to, and was stopped in the top's first ECO round
(doc/release.rst, runs/release1.rst).

**Since release 1.0 two RTL faults have been repaired**, each with a bench test that fails
on the 1.0 RTL: STATUS[10] (collector idle) stays 0 until the last soft beat of every
accepted frame has left, and `rst_n` no longer clears the BIST fail flags, so a capture
right after a reset never shows a failed run's done with cleared flags. The partition with
the repair (run part_outline3, runs/part_outline2.rst) gives SIGNOFF OPEN: 27 checks pass,
flat timing passes, and the one open item is the mutants' draw, 25 of 30 caught against a
bar of 26, whose five survivors change nothing that an output can show
(runs/mutants_part.rst, `signoff/pending`). **The top with the repaired RTL (route 14,
runs/top_route14.rst) is laid out and gives SIGNOFF OPEN, open only where the partition is.**
Its detailed route, capped at 20 iterations, left 14 faults, and four ECO rounds brought
them to none. The sign-off of the final top (`signoff run signoff/polar_top.toml --record`
after round 4) passes 28 checks, and its one open check, `levels`, is the partition's open
mutant draw. Setup is +49.3 ps at SS and hold +6.1 ps at FF, the worst clock pin is at
43.5 ps against 60 ps at TT and the worst signal pin at 303.4 ps against 320 ps, and IR
drop is 1.30% and 1.36% (estimates). Flat timing passes in all nine sessions, and the
gate-level checks, the power reports, the hand-off and the top floorplan check pass on the
final netlists (runs/top_route14.rst). The fourth round (`flow/top/eco4.tcl`) blocks M7
along the whole edge of a partition where a net came down into its 1.08 um edge strip,
puts a repeater at the middle of a two-pin net over the slew limit, moves a leaf clock
buffer towards its flops, and puts three buffers on `tms` for the TAP's hold in flat
timing. Every ECO script under `flow/` runs in this build; none is kept for an earlier
layout only.

![Route 14, the top with the repaired RTL](runs/top_route14.png)

Route 14's final top, 616.68 x 325.08 um: the eight partitions in two rows, the spine
between them, the margins and channels with the top's cells, and the M6 straps.

| Figure | part_outline1 (release 1.0) | part_outline3 (repaired RTL) |
|---|---|---|
| Sign-off | SIGNOFF PASS | SIGNOFF OPEN, mutants 25 of 30 |
| Synthesised cells | 50,288 | 51,105 |
| Setup at SS, hold at FF | +2.4 ps, +9.7 ps | +10.4 ps, +10.0 ps |
| Die | 18,517.8 um2 | 18,517.8 um2 |
| Flat timing, nine sessions | pass | pass |

**Release 1.1** (top area and power recovery, and a top that rebuilds within 6 h on a
48 GB machine) is in progress and not signed off. Its top stitches the scan chains in the
order of the clock tree's leaves, balanced and with a lock-up latch between clocks, ties the
rails to the straps through three-cut via stacks and spreads the stream and scan pins. Its
global router now sees M7 open over the partitions, the spine islands keep other logic out,
and scan links that change margin or channel get corner buffers (runs/top_route11.rst).
Route 12 is the first top of 1.1 to clear global-route overflow. Its detailed route, on
12 threads with no iteration cap and no swap, peaked at 18.8 GB and reached 58 faults in
iteration 3 and 28 in iteration 6, then took until iteration 60 to reach 16, and was
stopped there after 4 h 15 min without a database. The detailed route now ends after
iteration 20, and route 14 (the repaired RTL) is the first top of 1.1 through its ECO
rounds and sign-off:

| Figure | Route 9 (release 1.0) | Route 12 | Route 14 (repaired RTL) |
|---|---|---|---|
| Tree hold buffers, all | 6,409 | 2,190 | 1,936 |
| Tree hold buffers on scan paths | 4,451 | 161 | 192 |
| Global-route hold buffers | 2,632 | 998 | 1,244 |
| Global route | 28 extra rounds | 11 extra rounds, 8 min 21 s | 14 extra rounds |
| Setup after global route, SS | not recorded | +53.2 ps | +26.4 ps, 41 slew pins over |
| Scan shift | 3,542 cycles | 2,317 cycles (16 chains within one flop) | 2,317 cycles |
| Detailed route, peak memory | 47.8 GB and 13 GB or more of swap | 18.8 GB, no swap | 18.8 GB, no swap; 14 faults after 20 iterations in 102.7 min |
| ECO rounds | four, then the supply trim; 0 faults | none | four; 0 faults (80.2, 81.1, 94.5 and 55.2 min of routing) |
| Sign-off | SIGNOFF PASS | not reached | SIGNOFF OPEN, 28 passed; open: levels (the partition's mutant draw) |
| Setup at SS, hold | +54.7 ps, +9.5 ps | not reached | +49.3 ps, +6.1 ps |

## Targets and results

Each figure below is from release 1.0 (commit 1fab8be), from the runs that built its
databases, or from its RTL and benches run again at a later commit. Figures that rest on the SRAMs' typical-only timing view or on the macro power
estimates are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Decode time, N = 1024, K <= 512 | 8,000 cycles (design target 7,600) | 7,038 cycles back to back | partition bench `+test=workload`, in `signoff run signoff/polar_part.toml --release` at commit 1fab8be and again with `--only bench` at commit 61adf2c (same RTL and bench), runs/release1.rst |
| Throughput, eight partitions | 870 Mb/s | 989.8 Mb/s | top bench `+test=workload`, in `signoff run signoff/polar_top.toml --release` at commit 1fab8be and again with `--only bench` at commit 61adf2c, runs/release1.rst |
| Pointer loop | 6 cycles | 5 cycles | RTL assertion in every bench run (every run of both benches passes at commit 61adf2c); `model/schedule.py` |
| Partition cells | estimate 24,000; planned count 48,000, size bar 72,000 synthesised | 50,288 after flow synthesis | sign-off size check, run part_outline1 (commit ceda5f5) and `--release` at commit 1fab8be, runs/signoff.csv |
| Top cells | estimate 12,000; planned count 24,000, size bar 36,000 synthesised | 21,380 after flow synthesis; the routed top's own standard cells are measured again in the release 1.1 rebuild | sign-off size check, route 9 (commit d00ac69) and `--release` at commit 1fab8be, runs/signoff.csv |
| Partition setup, slow corner, placed | WNS >= -0.059 ns (placement target) | +0.032 ns (ideal clocks, estimate) | placement of run part_outline1, runs/runs.csv, commit ceda5f5 |
| Partition setup and hold, routed, every mode and corner | 0 ns | setup +2.4 ps at SS, hold +9.7 ps at FF (estimate) | sign-off of run part_outline1 (`--record`, commit ceda5f5) and `--release` at commit 1fab8be; the same from an empty build folder at commit 61adf2c |
| Partition flat timing in sta, every mode and corner | 0 ns | setup +2.4 ps, hold +9.7 ps, all nine sessions pass (estimate) | `make -j3 signoff` at commit 1fab8be, runs/release1.rst |
| Top setup and hold | 0 ns | setup +54.7 ps at SS, hold +9.5 ps at FF, met in every mode and corner (estimate) | sign-off of route 9 (`--record`, commit d00ac69) and `--release` at commit 1fab8be, runs/top_route9.rst |
| Top flat timing in sta | 0 ns | setup +2.4 ps at SS (inside partition 1), hold +8.9 ps at FF, all nine sessions pass (estimate) | `make -j3 signoff` at commit 1fab8be, runs/release1.rst |
| SLVT share | at most 28% of cells | 19.72% (partition), 18.91% (top with partitions), 10.33% of the top's own cells | `scripts/vt_mix.py` in `make -j3 signoff` at commit 1fab8be, runs/checks_route9.rst |
| Clock-gated flops | at least 95% | 98.95% (partition), 98.84% (top with partitions), 97.06% of the top's own flops | `scripts/clock_gating.py` in `make -j3 signoff` at commit 1fab8be, runs/checks_route9.rst |
| Scan shift and BIST through the TAP, final netlists | every chain; BIST passes, fails on a faulty macro | 16 top chains (3,542 cycles) and 4 partition chains (1,203 cycles) shift with no mismatch; each partition's BIST passes reached alone through its own SIB (paths of 17 and 29 TCK cycles against 8 closed), and all eight together (80 and 176); a faulty sum memory in partition 3 is named | gate-level checks of `make -j3 signoff` at commit 1fab8be, runs/checks_route9.rst |
| Idle power | at most 15% of full load | 5.94% (top with partitions and both SPEFs, TT, standard cells, estimate) | `scripts/power_ratios.py` in `make -j3 signoff` at commit 1fab8be, and `make power-reports`, runs/checks_route9.rst |
| Partial-load power | at most 40% of full load | 23.79% (same run, estimate) | as above |
| Static IR drop | partition share 0.6%, top share 1.8% | partition 0.28% on VDD and 0.31% on VSS; top 1.31% on VDD and 1.37% on VSS (estimates) | sign-off ir check of run part_outline1 (commit ceda5f5) and of route 9 (commit d00ac69), runs/part_outline1.rst, runs/top_route9.rst |
| Top signal slew | 320 ps (library limit) | no pin over in any mode or corner, 300 ps worst at SS | sign-off electrical check of route 9 (commit d00ac69) |
| Top clock-pin slew | 60 ps at TT | met (the clocks check passes); the figure was not recorded and is measured again in the release 1.1 rebuild | sign-off clocks check of route 9 (commit d00ac69) and `--release` at commit 1fab8be |
| Partition outline | near square at 54% (die 17,700 to 18,600 um2) | 136.08 um square, 18,517.8 um2, 53.9% after routing | sign-off goals check of run part_outline1 (commit ceda5f5) |
| Top outline | two rows of four, channels and spine 12 um (die at most 202,000 um2) | 616.68 x 325.08 um, 200,470 um2; channels and spine 12.00 um | sign-off goals check of route 9 (commit d00ac69); `make check-floorplan-top` on its final top (commit e7cea25), runs/checks_route9.rst |
| DRC, LVS, routing | clean | partition clean (DRC on 40 of 196 windows); top routing and LVS clean, DRC clean on the 410 windows of 2,046 that the deck drew | sign-off of run part_outline1 (commit ceda5f5) and of route 9 (commit d00ac69) |
| Mutants | 85% of 30, 70% of 20 | partition 26/30 and 18/20; top 26/30 and 16/20, the other survivors shown invisible at the ports (runs/mutants_top.rst) | partition: `signoff run signoff/polar_part.toml --only coverage,mutants` at commit 61adf2c (same RTL and bench as 1fab8be), runs/release1.rst; top: sign-off of route 9 (commit d00ac69) |
| Coverage | 90% lines and branches | partition 99.3% of lines and 98.6% of branches; top 99.2% and 96.6% | as for mutants |

The list size was set to six from the trial synthesis (runs/list_size.rst): at eight paths
the partition came to 70,969 cells.

## Tools

The project needs these installed tools, used where they lie:

- `signoff`, the sign-off command. Only its SIGNOFF PASS counts as signed off.
- OpenROAD and OpenSTA, OpenROAD-flow-scripts (synthesis, in `$FLOW_HOME`) with the ASAP7 platform, Yosys with `read_slang`, KLayout.
- Verilator 5 (benches) and Icarus Verilog (four-state runs).
- Python 3 with NumPy (model, vectors and own checks).

## Build and test

The test command is `make ci` (also what `.ci/run` calls). It runs, in parallel:

- `signoff run` with `lock,design,bench,coverage,mutants` on both levels;
- the partition flow through global placement (`make ci-flow`), which fails on an
  unconstrained endpoint, a constraint that matches nothing, an illegal macro or an
  unconnected supply, then `scripts/check_floorplan.tcl` and `signoff run --early` on both
  levels;
- the model's self-checks, the unit benches, the four-state reset runs, the two
  equivalence proofs of the top's clock gating (`tests/formal/`) and
  `scripts/check_failures.sh`, which shows each own check failing on its bad input.

It ends with one `N passed, N failed` line. From a clean clone of commit e9375ef with an empty HOME, `.ci/run` passed all 16 steps in 17 minutes on 15 cores, with nothing else running.

Other targets: `make place-part`, `make place-top` (placed databases under `build/flow/`),
`make cts-part route-part gds-part views-part signoff-part` and `make cts-top route-top
eco-top gds-top signoff-top` (clock trees, routing, ECO rounds, GDS, views and sign-off),
`make flat-timing-part` and `make flat-timing` (flat timing in sta), `make gatelevel-part`
and `make gatelevel` (scan shift, BIST through the TAP, power ratios, clock gating and Vt
mix on the final netlists), `make check-floorplan-top` (partition array, channels and spine
of the final top), `make handoff` (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and
one SDC per mode for both levels under `build/handoff/`, read back by
`scripts/check_handoff.py`) and `make power-reports` (idle, partial-load and full-load power
of the final top with its partitions, the macro power estimates weighted by enable duty, and
the SRAM enable check `tb/sram_enable_check.sv`).

`make signoff` builds both levels from the sources, two ECO rounds on the partition and three on the top included,
then runs the sign-off of both levels, flat timing, the gate-level checks and the top's
floorplan check (`make -j3 signoff` runs these last side by side). Stages rerun when the
content of their inputs or recipe changes (`scripts/content_stamps.py`, stamps under
`build/stamps/`), not when only file dates do. Every stage adds its wall time and peak memory
to `build/flow/stage_times.csv`. Top detailed routing runs on `ROUTE_CORES` (12) threads.
Release 1.0's top needed about 74 GB in its router's first stubborn-tiles pass, and so swap
on a 48 GB machine; release 1.1's top routes in 18.8 GB without swap, with the detailed
route ending after iteration 20 and three ECO rounds after it (runs/top_route14.rst). The
flow's stages and ECO rounds are described in doc/release.rst.

The model's tools are `python3 model/gen_cases.py` (regenerates `tests/cases/`) and
`python3 model/schedule.py` (cycle schedule and port-cycle report).

## Layout of the repository

| Folder | Holds |
|---|---|
| `rtl/` | SystemVerilog: `common/` wrappers, `part/` the partition, `top/` the top |
| `tb/` | the two self-checking benches and the macro and ICG models |
| `model/` | the bit-exact Python model, the cycle schedule and the vector generator |
| `tests/` | `cases/` vectors, `unit/` unit benches, `model/` model checks, `xprop/` four-state runs |
| `sdc/` | constraints by level and mode |
| `flow/` | ORFS synthesis settings and our own Tcl stages |
| `signoff/` | sign-off configurations, locked limits and the pending list (`signoff/pending`, with the project's own open rows under `checks:`) |
| `scripts/` | own checks and the CI runner |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | the run table and a record of each run that decided something |
