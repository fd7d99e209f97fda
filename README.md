# harmattan-scl

A soft-output polar list decoder for a base-station baseband chip, in ASAP7 at 850 MHz.
The MIMO receiver sends each codeword's channel LLRs over a 64-bit AXI4-Stream and takes
back one 8-bit soft value per coded bit for its next detection pass. Eight copies of one
hardened partition, `polar_part`, decode codes of up to 1,024 bits with a list of six paths.
The top, `polar_top`, holds the frame dispatcher, the result collector, the register port,
the IEEE 1149.1 TAP with an IEEE 1687 network into every partition's memory BIST, and a
512-bit passing bus from the detector to the channel estimator.

![Routed partition](runs/part_outline1.png)

The partition routed at its 54% outline (136.08 um square, run part_outline1): path
memories and channel buffers in two columns along the west and east edges, the partial-sum
memory at the north centre and the codeword memory at the south centre, with the datapath
between them.

**Both levels are signed off.** `signoff run signoff/polar_part.toml` ends in SIGNOFF PASS
on the partition at its 54% outline, die-area goal included (28 checks pass, figures in
runs/signoff.csv, commit ceda5f5, runs/part_outline1.rst). `signoff run
signoff/polar_top.toml --record` ends in SIGNOFF PASS on the top (29 checks pass, commit
d00ac69, runs/top_route9.rst). The top is route 9 after four scripted ECO rounds and a
supply-trim stage. It meets setup and hold in every mode and corner (+54.7 ps at SS, +9.5 ps
at FF), has no pin over the slew limit, is clean in routing, LVS and DRC (on the windows that
the deck drew), and meets the die-area goal (616.68 x 325.08 um, 200,470 um2). Flat timing
across the hierarchy meets setup and hold in all nine sessions. `signoff/pending` is empty.

Release 1.0 is commit 1fab8be (doc/release.rst, runs/release1.rst). At that commit, in a clean clone with the
build folder kept, `make -j3 signoff` gave SIGNOFF PASS on both levels with flat timing and
every gate-level check passing, and `signoff run --release` gave SIGNOFF PASS on
`polar_part` (29 checks) and `polar_top` (30 checks). No flow stage ran again there, since
their inputs had not changed. A rebuild from an empty build folder was not run.

Routes 8 and 9 rebuilt the top around the partition at its 54% outline. They take the
frames-out counter's pending bit (commit 1a606a6), a clock plan whose delay is shared along
the trunk (6,409 hold buffers at the tree against route 7's 8,191), x4 stage-2 flops on the
spine legs and a 20% slew margin at global route (runs/top_route8.rst). Route 9's detailed
route left 18 faults once the machine had swap for the router's stubborn-tiles pass, which
needs about 74 GB. Its ECO had stopped on DRT-1231 (a pin without an access point) at
untouched flops; the cause was the router's cut points on pins at the global-routing cell
lines, and the ECO now routes those nets again first (commit 778fc9b). The last faults lay on
M3 against the pads of the supply's M2-M7 via stacks in the west channel, and the last slew
pins on two nets that the router took round a partition and on two INVx1 row-slice outputs.
The third ECO round removes the stacks that a router left against signal wires and puts a
repeater at the middle of such detours, and the fourth sizes up drivers whose own output is
near the limit (commit d00ac69).

The RTL is frozen: later changes need a reason from a report, a review or a failing test.
The one change since the freeze is the frames-out counter's pending bit (commit 1a606a6),
for route 7's setup miss from `soft_tready` into that counter's clock-gate enable.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Decode time, N = 1024, K <= 512 | 8,000 cycles (design target 7,600) | 7,038 cycles back to back | partition bench `+test=workload` (`signoff run signoff/polar_part.toml --only bench`), commit 0e46c19 |
| Throughput, eight partitions | 870 Mb/s | 989.8 Mb/s | top bench `+test=workload`, commit 0e46c19 |
| Pointer loop | 6 cycles | 5 cycles | RTL assertion in every bench run; `model/schedule.py` |
| Partition cells | estimate 24,000, ceiling 48,000 | 50,171 after flow synthesis (45,555 without buffers and ties) | runs/part_run3.rst |
| Top cells | estimate 12,000, ceiling 24,000 | 21,312 synthesised (sign-off size check passes); 36,385 in the routed top without taps, with the clock plan, hold and repair buffers | sign-off trial on the routed top, runs/top_route2.rst |
| Partition setup, slow corner, placed | WNS >= -0.059 ns (placement target) | +0.033 ns (ideal clocks, estimate) | runs/part_run4.rst, repeated from a clean clone (part_run6) |
| Partition setup and hold, routed, every mode and corner | 0 ns | setup +0.002 ns at SS, hold +0.010 ns at FF at the 54% outline (SRAM typical view, estimate) | `signoff run signoff/polar_part.toml --record` (SIGNOFF PASS), runs/signoff.csv, commit ceda5f5 |
| Partition flat timing in sta, every mode and corner | 0 ns | setup +2.4 ps, hold +9.7 ps at the 54% outline, all nine mode and corner sessions pass (estimate) | `make flat-timing-part` on the partition of runs/part_outline1.rst, commit bcc6679 |
| Top setup and hold | 0 ns | route 9 after four ECO rounds, full sign-off run: setup +0.055 ns at SS, hold +0.0095 ns at FF, met in every mode and corner (estimate; route 7: setup -0.025 ns) | `signoff run signoff/polar_top.toml --record` (SIGNOFF PASS), runs/top_route9.rst, commit d00ac69 |
| Top flat timing in sta | 0 ns | route 9 after four ECO rounds: setup +2.4 ps at SS (inside partition 1), hold +8.9 ps at FF, all nine mode and corner sessions pass (estimate) | `make flat-timing`, runs/top_route9.rst, commit d00ac69 |
| SLVT share | at most 28% of cells | 19.72% (final partition), 18.91% (route 9's final top with partitions), 10.33% of the top's own cells | `scripts/vt_mix.py` in `make -j3 signoff` on the final netlists, runs/checks_route9.rst, commit 1fab8be |
| Clock-gated flops | at least 95% | 98.95% (final partition), 98.84% (route 9's final top with partitions), 97.06% of the top's own flops (route 6: 93.00%) | `scripts/clock_gating.py` in `make -j3 signoff` on the final netlists, runs/checks_route9.rst, commit 1fab8be |
| Scan shift and BIST through the TAP, final netlists | every chain; BIST passes, fails on a faulty macro | 16 top chains (3,542 cycles) and 4 partition chains (1,203 cycles) shift with no mismatch; each partition's BIST passes reached alone through its own SIB (paths of 17 and 29 TCK cycles against 8 closed), and all eight together (80 and 176); a faulty sum memory in partition 3 is named | gate-level checks of `make -j3 signoff` on the final netlists, runs/checks_route9.rst, commit 1fab8be |
| Idle power | at most 15% of full load | 5.94% (route 9's final top with partitions and both SPEFs, TT, standard cells, estimate) | `scripts/power_ratios.py` in `make -j3 signoff`, and `make power-reports`, runs/checks_route9.rst, commit 1fab8be |
| Partial-load power | at most 40% of full load | 23.79% (same run, estimate) | `scripts/power_ratios.py` in `make -j3 signoff`, and `make power-reports`, runs/checks_route9.rst, commit 1fab8be |
| Static IR drop | partition share 0.6%, die 1.8% | 0.39% (partition alone, macro power weighted by its own workload, estimate); top route 9 after four ECO rounds: 1.31% on VDD, 1.37% on VSS (fakeram Liberty power, estimate) | runs/part_route1.rst, sign-off ir check, runs/top_route9.rst, commit d00ac69 |
| Top signal slew | 320 ps (library limit) | route 9 after four ECO rounds: no pin over in any mode or corner, 300 ps worst at SS (route 7: 512 pins over) | sign-off electrical check, runs/top_route9.rst, commit d00ac69 |
| Top clock-pin slew | 60 ps | met on route 7 (the clocks check passes; route 6: 88.3 ps at TT on 12 registers) | sign-off clocks check, runs/top_route7.rst |
| Partition outline | near square at 54% (die 17,700 to 18,600 um2) | 136.08 um square, 18,517.8 um2, 53.9% after routing (goal met) | sign-off goals check, runs/part_outline1.rst, commit ceda5f5 |
| Top outline | two rows of four, channels and spine 12 um (die at most 202,000 um2) | route 9: 616.68 x 325.08 um, 200,470 um2, 12 um channels and spine (goal met in the sign-off run; route 7: 211,565 um2) | sign-off goals check, runs/top_route9.rst, commit d00ac69 |
| DRC, LVS, routing | clean | partition clean in the sign-off run; top route 9 after four ECO rounds: routing and LVS clean, DRC clean on the 410 windows of 2,046 that the deck drew | runs/signoff.csv, runs/top_route9.rst, commit d00ac69 |
| Mutants | 85% of 30, 70% of 20 | partition 26/30 and 18/20; top 26/30 and 16/20, the other survivors shown invisible at the ports | `signoff run ...`, runs/mutants_top.rst; top figures from route 9's sign-off run, commit d00ac69 |
| Coverage | 90% lines and branches | 99.3% lines at both levels | `signoff run ... --only coverage` |

Figures that rest on the SRAMs' typical-only timing view or on the macro power estimates
are estimates. The list size was set to six from the trial synthesis (runs/list_size.rst):
at eight paths the partition came to 70,969 cells.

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

It ends with one `N passed, N failed` line. From a clean clone of commit 4dff5e8 with an empty HOME, `.ci/run` passed all 16 steps in 19 minutes on 15 cores.

Other targets: `make place-part`, `make place-top` (placed databases under `build/flow/`),
`make cts-part route-part gds-part views-part signoff-part` and `make cts-top route-top
gds-top signoff-top` (clock trees, routing, GDS, views and sign-off), `make flat-timing-part`
and `make flat-timing` (flat timing in sta), `make gatelevel-part` and `make gatelevel`
(scan shift, BIST through the TAP, power ratios, clock gating and Vt mix on the final
netlists), `make check-floorplan-top` (partition array, channels and spine of the final
top), and `make signoff`, which runs all of these from the sources (`make -j3 signoff`
runs the sign-off of both levels, flat timing and the gate-level checks side by side). Stages rerun when
the content of their inputs or recipe changes (`scripts/content_stamps.py`, stamps under
`build/stamps/`), not when only file dates do. `make signoff` takes the partition through
two scripted ECO rounds and the top through four, each on the round before's extracted wires.
Each round saves its repair with new guides as a stage of its own (`5_2_eco_repair.odb`,
`5_4_eco2_repair.odb`, and on the top `5_6_eco3_repair.odb` and `5_8_eco4_repair.odb`), and
`scripts/eco_route.sh` runs its detailed route. From the top's third round on, the ECO removes
the supply via stacks that the last router left against signal wires
(`flow/eco_supply_trim.tcl`), puts a repeater at the middle of two-pin nets that the router
took round a partition (`flow/eco_path_repeaters.tcl`), and, from the fourth, sizes up drivers
whose own output is within 5% of the slew limit (`flow/eco_upsize.tcl`). The top's final
stage before fill (`5_trim.odb`) removes any stack that the last router left against a signal
wire and runs the router's checker round each one. On the top, the nets whose wires the
router had cut on a pin at a global-routing cell line are routed again first
(`flow/eco_pin_splits.tcl`), since those cut points stopped the router with DRT-1231; should
it still stop so, a new session starts with that pin's nets unrouted. Top global routing
(`5_1_global_route.odb`) and detailed routing are separate stages, and top detailed routing
runs on `ROUTE_CORES` (12) threads and ends after the router's first stubborn-tiles pass,
whose remaining faults go to the ECO. That pass needs about 74 GB, so a machine of 48 GB
needs about 32 GB of swap for it. `make handoff` writes GDS, LEF, Liberty at SS, TT and
FF, netlist, SPEF and one SDC per mode for both levels under `build/handoff/` and reads
them back (`scripts/check_handoff.py`). `make power-reports` writes the idle, partial-load
and full-load power reports of the final top with its partitions, with the macro power
estimates weighted by enable duty and the SRAM enable check (`tb/sram_enable_check.sv`).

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
