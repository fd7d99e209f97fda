Release notes
=============

Release 1.0
-----------

Release 1.0 of harmattan-scl is commit 1fab8be. It holds the RTL of
``polar_part`` and ``polar_top``, the benches and the model, the constraints
of every mode, the flow scripts that take both levels from the RTL to GDS,
and the sign-off configurations with an empty pending list. Chip
integration takes the views that ``make handoff`` writes from the signed-off
databases (doc/integration.rst).

The released partition is run part_outline1 at its 54% outline
(runs/part_outline1.rst). The released top is route 9 after four ECO rounds
and the supply trim (runs/top_route9.rst). The README's table gives the
figures of this release, each with its run and commit.

The RTL is frozen, and a change to it needs a reason from a report, a
review or a failing test. The one change since the freeze is the frames-out
counter's pending bit (commit 1a606a6), which answered route 7's setup miss
from ``soft_tready`` into that counter's clock-gate enable
(runs/top_route7.rst).

How the released top was built
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Routes 8 and 9 rebuilt the top around the partition at its 54% outline
(runs/top_route8.rst). They take the frames-out counter's pending bit, a
clock plan whose delay is shared along the trunk (6,409 hold buffers at the
tree against route 7's 8,191), x4 stage-2 flops on the spine legs and a 20%
slew margin at global route.

Top global routing (``5_1_global_route.odb``) and detailed routing are
separate stages. Detailed routing runs on ``ROUTE_CORES`` (12) threads and
ends after the router's first stubborn-tiles pass (``-droute_end_iter 13``).
That pass needs about 74 GB, so a machine of 48 GB needs about 32 GB of swap
for it. Route 9's detailed route left 18 faults, each a signal wire against
a supply shape, and these go to the ECO.

The ECO first routes again the nets whose wires the router had cut on a pin
at a global-routing cell line (``flow/eco_pin_splits.tcl``, commit
778fc9b), because those cut points had stopped the router with DRT-1231 at
untouched flops. Should the router still stop so, ``scripts/eco_route.sh``
starts a new session with that pin's nets unrouted. The faults left after
rounds 1 and 2 lay on M3 against the pads of the supply's M2-M7 via stacks
in the west channel, and the last slew pins were on two nets that the
router took round a partition and on two INVx1 row-slice outputs. Rounds 3
and 4 answer them (commit d00ac69):

- From round 3 on, the ECO removes the supply stacks that the last router
  left against signal wires (``flow/eco_supply_trim.tcl``) and puts a
  repeater at the middle of two-pin nets that the router took round a
  partition (``flow/eco_path_repeaters.tcl``).
- Round 4 also sizes up drivers whose own output is within 5% of the slew
  limit (``flow/eco_upsize.tcl``).
- The final stage before fill (``5_trim.odb``) removes any stack that the
  last router left against a signal wire and runs the router's checker round
  each one.

Each round works on the round before's extracted wires and saves its repair
with new guides as a stage of its own (``5_2_eco_repair.odb``,
``5_4_eco2_repair.odb``, and on the top ``5_6_eco3_repair.odb`` and
``5_8_eco4_repair.odb``), whose detailed route ``scripts/eco_route.sh`` runs
in a new session. The partition goes through two such rounds and the top
through four.

What was run at the release commit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

We cloned the release commit into a new checkout whose ``build/`` folder was
the one that had built both levels, and ran these there (runs/release1.rst):

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Command
     - Result
   * - ``make -j3 signoff NUM_CORES=4``
     - SIGNOFF PASS on ``polar_part`` (29 checks) and on ``polar_top``
       (30 checks), flat timing met in all nine sessions of each level
       (top: setup +2.4 ps at SS, hold +8.9 ps at FF; partition: setup +2.4
       ps, hold +9.7 ps), and all 24 gate-level steps passed
   * - ``signoff run signoff/polar_part.toml --release``
     - SIGNOFF PASS, 29 checks
   * - ``signoff run signoff/polar_top.toml --release``
     - SIGNOFF PASS, 30 checks

In that checkout the content stamps held every flow stage current, so
``make -j3 signoff`` ran the sign-off of both levels, flat timing and the
gate-level checks, and no flow stage. The databases that they judged were
built by these runs of the same scripts:

- the partition, from synthesis through its two ECO rounds, in run
  part_outline1 (commits ceda5f5 and bcc6679, runs/part_outline1.rst);
- the top, from synthesis to detailed routing on those partition views in
  route 9 (commit 5ea6b44), its ECO rounds 1 and 2 at commit 3b5b714, and its
  rounds 3 and 4 and the supply trim at commit d00ac69 (runs/top_route9.rst).

The content stamps show the inputs of each of those stages unchanged at the
release commit. The exception is the comment and branch lines that rounds 3
and 4 added to the top's ECO scripts, which rounds 1 to 3 do not run and
whose stamps were recorded again by hand.

Rebuild from an empty build folder
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.0 was then built again from an empty ``build/`` folder with
``make -j3 signoff`` in a clean clone of commit 61adf2c, at the Makefile's
thread counts (8, and 12 for the top's detailed routing). The commits after
the release change documents and add the top's floorplan check, and no flow
stage, so this is the released flow. The machine had 47 GB of memory and was
given 40 GB of swap for the top's router. Wherever the rebuild got to, it
gave the released figures exactly (runs/release1.rst):

- The partition went through every stage, ran ``signoff run`` to SIGNOFF
  PASS with 29 checks (setup +2.371 ps, hold +9.723 ps, die 18,518
  um\ :sup:`2`, record passed), and met flat timing in all nine mode and
  corner sessions. Its first ECO round stopped on DRT-1231 at the same SE
  pin as in part_outline1 and went on in a new session.
- The top went through global route and detailed routing, and through the
  repair of its first ECO round. Its detailed route ended with 18 faults and
  setup +61.3 ps at SS on the extracted wires, as route 9's did.

Detailed routing of the top took 2 h 51 min on 12 threads, against 2 h 8 min
in route 9, and peaked at 47.8 GB resident with at least 13 GB more in swap.
The run was stopped in the detailed route of the top's first ECO round,
because the four rounds (about 4.5 h more) did not fit the time that was
left.

What was not run
~~~~~~~~~~~~~~~~

- From an empty build folder, the top's four ECO rounds, the supply trim,
  fill and GDS, the top's sign-off and flat timing, and the gate-level checks
  (which take the final netlists of both levels) have never been run.
  ``make handoff`` and ``make power-reports``, which ``make signoff`` does
  not call, were not run in the rebuild either. Route 9 alone took 27
  minutes from synthesis to global route, 2 h 8 min in detailed routing, and
  1 h 17 min, 1 h 24 min, 51 min and 46 min in the detailed routes of its
  four ECO rounds (runs/top_route9.rst).
- ``signoff run --release`` was not run on the rebuild.
- CI (``make ci``) does not build the top past synthesis, and runs only the
  lock, design, bench, coverage and mutants checks of the sign-off.

Known limitations
~~~~~~~~~~~~~~~~~

- Timing through the SRAMs rests on their typical-only view, and macro power
  on the fakeram Liberty or on the per-enable estimates, so every timing, IR
  and power figure that includes them is an estimate.
- The GDS holds no SRAM layout, so DRC and LVS see the SRAMs as empty cells.
  The top's DRC deck ran on 410 of its 2,046 windows, and the partition's on
  40 of 196.
- The flat setup margin at SS is +2.4 ps, on a path inside partition 1.
- The top's scan chains are unbalanced (81 to 3,286 flops), so a shift takes
  3,542 cycles.
- The top's detailed route needs swap on a machine of 48 GB, and a rebuild
  of the top takes about 10 h.
- At the release commit no check of the project measured the top's channel
  and spine widths. ``make check-floorplan-top``, added after it, reads them
  as 12.00 um on the released database (runs/checks_route9.rst), and is now
  part of ``make signoff``.
- Four M2-M7 supply stacks are left out in the west channel
  (doc/integration.rst, Power grid and bumps).

Release 1.1 (in progress)
-------------------------

Release 1.1 recovers area and power at the top and aims at a flow that rebuilds
both levels from an empty build folder within 6 h on a machine of 48 GB with no
swap. It is not released yet, and the figures below come from the runs named,
not from a release build.

RTL repairs since 1.0, each with a bench test that fails on the 1.0 RTL:

- STATUS[10] (collector idle) is 0 until the last soft beat of every accepted
  frame has left, not only until the last beat has left the row chain (top
  bench ``collector_idle``).
- ``rst_n`` no longer clears the BIST fail flags, which hold until the next
  run's first read. A capture in the two or three ``tck`` edges after a reset
  showed the failed run's done with cleared flags (partition bench
  ``bist_fault``).

The partition was built again with them (runs part_outline2 and
part_outline3, runs/part_outline2.rst), and its floorplan now rounds the core
side to the nearest 1.08 um step, which keeps the released outline. The top
was laid out with them in route 14 (runs/top_route14.rst), whose sign-off is
open only where the partition's is.

Changes to the top's flow since 1.0:

- Scan chains are stitched after the tree is built, in the order of the tree's
  leaves, and balanced to 2,317 flops each with a lock-up latch between the
  register-port clock and ``clk`` (``flow/top/scan_order.tcl``). Links whose
  ends stand in different margins or channels get a buffer at each corner of a
  path through them.
- Rails are tied to the M7 straps through three-cut via stacks, and the
  stream and scan pins are spread along their edges.
- The global router sees M7 open over the partitions (``flow/top/layers.tcl``),
  and the spine islands carry soft placement blockages.
- The detailed route ends after iteration 20 (``-droute_end_iter 20``), and
  the top has four ECO rounds: two of repair and routing; a third that routes
  again the nets left shorted against a partition, with M7 blocked over the
  partition around each fault (``flow/eco_edge_landing.tcl``); and a fourth
  (``flow/top/eco4.tcl``) that blocks M7 along the whole edge for a short
  still left, puts a repeater at the middle of two-pin nets over the slew
  limit, moves leaf clock buffers towards their flops
  (``flow/eco_clock_leaves.tcl``) and puts three buffers on ``tms``. The
  supply trim keeps the partitions' feeds.
- Every stage writes its wall time and peak memory to
  ``build/flow/stage_times.csv``.

============================================  ==================  ==================
Figure                                        Route 9 (1.0)       Route 12
============================================  ==================  ==================
tree hold buffers, all                        6,409               2,190
tree hold buffers on scan paths               4,451               161
global-route hold buffers                     2,632               998
global route, extra rounds                    28                  11
scan shift                                    3,542 cycles        2,317 cycles
detailed route, peak memory                   47.8 GB and swap    18.8 GB, no swap
detailed route, faults                        18 at iteration 13  16 at iteration 60
============================================  ==================  ==================

Route 12's detailed route was stopped in iteration 60 after 4 h 15 min and
wrote no database. Route 14, on the repaired RTL, ended its capped detailed
route with 14 faults in 102.7 min at 18.8 GB, and its four ECO rounds left
none. The sign-off of its final top gave SIGNOFF OPEN with 28 checks passed,
open only on ``levels``, the partition's open mutant draw; setup is +49.3 ps at
SS and hold +6.1 ps at FF, and flat timing, the gate-level checks, the power
reports and the hand-off pass (runs/top_route14.rst). Release 1.1 has no
signed-off top yet, and ``signoff run --release`` has not run on it.

Route 13 ran route 12's tree stage again with the cells locked while the
corner buffers are legalised, and gave 1,726 tree hold buffers; the flow takes
that from the next build on (runs/top_route11.rst).
