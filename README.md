# harmattan-scl

A soft-output polar list decoder for a base-station baseband chip, in ASAP7 at 850 MHz.
The MIMO receiver sends each codeword's channel LLRs over a 64-bit AXI4-Stream and takes
back one 8-bit soft value per coded bit for its next detection pass. Eight copies of one
hardened partition, `polar_part`, decode codes of up to 1,024 bits with a list of six paths.
The top, `polar_top`, holds the frame dispatcher, the result collector, the register port,
the IEEE 1149.1 TAP with an IEEE 1687 network into every partition's memory BIST, and a
512-bit passing bus from the detector to the channel estimator.

![Placed partition](runs/part_run3.png)

![Routed top](runs/top_route6.png)

The partition placed in run 3 (138 um square): path memories and channel buffers in two
columns along the west and east edges, the partial-sum memory at the north centre and the
codeword memory at the south centre, with the datapath between them.

**The partition is signed off; the top is not.** `signoff run signoff/polar_part.toml`
ends in SIGNOFF PASS on the routed partition after its scripted ECO (28 checks pass,
figures in runs/signoff.csv, commit 649959f). The top has a planned clock (a trunk
along the margins, taps with local trees, every branch within 12 ps of one target). Route 3
routed it with no violation (setup +15.1 ps, hold -10.5 ps at FF, 881 slew pins), went to
GDS without its ECO, and had its first full `signoff run` (SIGNOFF FAIL, 20 checks pass,
among them lvs, power, crossings, grid, gatesim and mutants, runs/top_route3.rst). Since
then the partitions' scan inputs are held low with `scan_en` in the equivalence checks,
and rtl and equiv prove every register and macro input of route 3's final database.
The grid now reaches the die edge on M8 and M9 and its M2-M7 stacks keep the V6
spacing, which the IR and DRC failures of route 3 asked for. Repeater islands in the
spine, meant to cure the slew of the long bus legs, overflowed global routing at the
first crossing and were dropped (runs/top_route4.rst). Route 5, route 3's recipe with the
new grid, stopped before detailed routing at -79 ps of setup on input-port paths, because
the route stage chose the port budgets' reference register before any wire was estimated
(runs/top_route5.rst). Route 6 reads the constraints on global-route parasitics, passed
the stage's gate at -19.9 ps and routed to zero violations with setup met (+22.9 ps in
sign-off). Its ECO repaired the slew and hold misses but the detailed router stopped on a
pin without an access point, as on route 3, so route 6 went to GDS without it. Its full
`signoff run` (commit 28eda2c) ends in SIGNOFF FAIL with 23 checks passing: DRC is clean
now, and IR drop (6.70% against 1.8%), hold at the bus input (-31.9 ps), slew on the bus
legs, clock-pin slew on 12 registers and the scan-output budgets remain open
(runs/top_route6.rst). The open items are in `signoff/pending` and in the table below.

Since commit 5750009 the top RTL gates the row slices' handshake, the dispatcher, the
collector, the order FIFO and the settings registers (97.08% of the top's own flops on
synthesis, from 93.00%), which the clock-gating check asked for. Routes 3 to 6 were made
on the RTL before that commit; route 7, on the new RTL, has reached its clock tree
(runs/top_route7.rst).

The RTL is frozen: later changes need a reason from a report, a review or a failing test.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Decode time, N = 1024, K <= 512 | 8,000 cycles (design target 7,600) | 7,038 cycles back to back | partition bench `+test=workload` (`signoff run signoff/polar_part.toml --only bench`), commit 0e46c19 |
| Throughput, eight partitions | 870 Mb/s | 989.8 Mb/s | top bench `+test=workload`, commit 0e46c19 |
| Pointer loop | 6 cycles | 5 cycles | RTL assertion in every bench run; `model/schedule.py` |
| Partition cells | estimate 24,000, ceiling 48,000 | 50,171 after flow synthesis (45,555 without buffers and ties) | runs/part_run3.rst |
| Top cells | estimate 12,000, ceiling 24,000 | 21,312 synthesised (sign-off size check passes); 36,385 in the routed top without taps, with the clock plan, hold and repair buffers | sign-off trial on the routed top, runs/top_route2.rst |
| Partition setup, slow corner, placed | WNS >= -0.059 ns (placement target) | +0.033 ns (ideal clocks, estimate) | runs/part_run4.rst, repeated from a clean clone (part_run6) |
| Partition setup and hold, routed, every mode and corner | 0 ns | setup +0.011 ns at SS, hold +0.010 ns at FF (SRAM typical view, estimate) | `signoff run signoff/polar_part.toml --record` (SIGNOFF PASS), runs/signoff.csv, commit 649959f |
| Partition flat timing in sta, every mode and corner | 0 ns | setup +11.3 ps, hold +9.6 ps (estimate) | `make flat-timing-part`, runs/checks_final1.rst |
| Top setup and hold | 0 ns | route 6 without its ECO, full sign-off run: setup +0.023 ns, hold -0.032 ns at SS on 49 endpoints (bus input), -0.008 ns at FF (estimate) | `signoff run signoff/polar_top.toml --record`, runs/signoff.csv, runs/top_route6.rst, commit 28eda2c |
| Top flat timing in sta | 0 ns | final top from route 6 (no ECO): func setup +11.3 ps, hold -43.3 ps at SS and -6.1 ps at FF; shift hold -38.4 ps at SS on the TAP's flops; mbist as func (estimate) | `scripts/flat_timing.sh --level top`, runs/top_route6.rst |
| SLVT share | at most 28% of cells | 19.58% (final partition), 18.83% (routed top of route 6 with partitions), 11.05% of the top's own cells | `scripts/vt_mix.py` in `scripts/gatelevel.sh` on route 6's final netlists |
| Clock-gated flops | at least 95% | 98.95% (final partition), 98.10% (routed top of route 6 with partitions); 93.00% of the top's own flops on route 6 (open), 97.08% on synthesis of the RTL of commit 5750009 | `scripts/clock_gating.py` in `scripts/gatelevel.sh` on route 6's final netlists; runs/top_route7.rst |
| Scan shift and BIST through the TAP, final netlists | every chain; BIST passes, fails on a faulty macro | 16 top chains and 4 partition chains shift unchanged; BIST passes and reports the faulty macro of partition 5 | `scripts/gatelevel.sh` on route 6's final netlists, runs/top_route6.rst |
| Idle power | at most 15% of full load | 7.05% (routed top of route 6 with partitions and both SPEFs, TT, standard cells, estimate) | `scripts/power_ratios.py` in `scripts/gatelevel.sh` on route 6's final netlists |
| Partial-load power | at most 40% of full load | 24.64% (same run, estimate) | `scripts/power_ratios.py` in `scripts/gatelevel.sh` on route 6's final netlists |
| Static IR drop | partition share 0.6%, die 1.8% | 0.39% (partition alone, macro power weighted by its own workload, estimate); top route 6, full load with the bus toggling: 6.70% on VDD, 5.35% on VSS (estimate, open) | runs/part_route1.rst, runs/top_route6.rst |
| Top clock-pin slew | 60 ps | 88.3 ps at TT on 12 of 6,840 registers (route 6, open) | sign-off clocks check, runs/top_route6.rst |
| Partition outline | near square at 54% | 138.24 um square, 49.4% before the clock tree | runs/part_run4.rst |
| DRC, LVS, routing | clean | partition clean in the sign-off run; top route 6 detail-routed to zero violations, DRC (436 of 2,176 windows) and LVS clean in its full sign-off run | runs/signoff.csv, runs/top_route6.rst, commit 28eda2c |
| Mutants | 85% of 30, 70% of 20 | partition 26/30 and 18/20; top 26/30 and 16/20, the other survivors shown invisible at the ports | `signoff run ... --only mutants`, runs/mutants_top.rst |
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
- the model's self-checks, the unit benches, the four-state reset runs and
  `scripts/check_failures.sh`, which shows each own check failing on its bad input.

It ends with one `N passed, N failed` line. From a clean clone of commit a7c703e with an empty HOME, `.ci/run` passed all 14 steps in 31 minutes on 15 cores.

Other targets: `make place-part`, `make place-top` (placed databases under `build/flow/`),
`make cts-part route-part gds-part views-part signoff-part` and `make cts-top route-top
gds-top signoff-top` (clock trees, routing, GDS, views and sign-off), `make flat-timing-part`
and `make flat-timing` (flat timing in sta), `make gatelevel-part` and `make gatelevel`
(scan shift, BIST through the TAP, power ratios, clock gating and Vt mix on the final
netlists), and `make signoff`, which runs all of these from the sources. Stages rerun when
the content of their inputs or recipe changes (`scripts/content_stamps.py`, stamps under
`build/stamps/`), not when only file dates do. `make signoff` takes the top through its scripted
ECO (`make eco-top`), whose detailed route has stopped with DRT-1231 on routes 3 and 6;
`TOP_FINAL_SOURCE=5_route` skips it, as both full sign-off runs of the top did. Top global
routing (`5_1_global_route.odb`) and detailed routing are separate stages.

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
