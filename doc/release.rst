Release 1.0
===========

Release 1.0 of harmattan-scl is commit 1fab8be. It holds the RTL of
``polar_part`` and ``polar_top``, the benches and the model, the constraints
of every mode, the flow scripts that take both levels from the RTL to GDS,
and the sign-off configurations with an empty pending list. Chip
integration takes the views that ``make handoff`` writes from the signed-off
databases (doc/integration.rst).

What was run at the release commit
----------------------------------

We cloned the release commit into a new checkout whose ``build/`` folder was
the one that had built both levels, and ran these there (runs/release1.rst):

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Command
     - Result
   * - ``make -j3 signoff NUM_CORES=4``
     - SIGNOFF PASS on ``polar_part`` (29 checks) and on ``polar_top``
       (30 checks); flat timing met in all nine sessions of each level
       (top: setup +2.4 ps at SS, hold +8.9 ps at FF; partition: setup +2.4
       ps, hold +9.7 ps); all 24 gate-level steps passed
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

What was not run
----------------

- A build of every stage from an empty ``build/`` folder. Route 9 alone took
  27 minutes from synthesis to global route, 2 h 8 min in detailed routing,
  and 1 h 17 min, 1 h 24 min, 51 min and 46 min in the detailed routes of its
  four ECO rounds (runs/top_route9.rst), and the partition's flow comes
  before it. The top's detailed route needs about 74 GB for its first
  stubborn-tiles pass, so a machine of 48 GB needs swap for it.
- CI (``make ci``) does not build the top past synthesis, and runs only the
  lock, design, bench, coverage and mutants checks of the sign-off.

Known limitations
-----------------

- Timing through the SRAMs rests on their typical-only view, and macro power
  on the fakeram Liberty or on the per-enable estimates, so every timing, IR
  and power figure that includes them is an estimate.
- The GDS holds no SRAM layout, so DRC and LVS see the SRAMs as empty cells.
  The top's DRC deck ran on 410 of its 2,046 windows.
- The flat setup margin at SS is +2.4 ps, on a path inside partition 1.
- The top's scan chains are unbalanced (81 to 3,286 flops), so a shift takes
  3,542 cycles.
- At the release commit no check of the project measured the top's channel
  and spine widths. ``make check-floorplan-top``, added after it, reads them
  as 12.00 um on the released database (runs/checks_route9.rst).
- Four M2-M7 supply stacks are left out in the west channel
  (doc/integration.rst, Power grid and bumps).
