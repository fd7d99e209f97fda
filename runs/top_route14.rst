Top route 14: the repaired RTL on partition part_outline3
=========================================================

Route 14 runs the committed top flow on the RTL with the collector-idle repair
(commit 126ce90) and on the views of partition part_outline3, through
``make build/flow/polar_top/5_1_global_route.odb`` at 8 threads. It is the
first top of the release 1.1 flow with the tree stage's lock (commit a0259bc)
from an empty build folder. Flow synthesis gives 21,389 cells.

A first try on the views of part_outline2, whose die was 137.16 um, made a top
of 621.00 x 327.24 um, over the top's goal of 202,000 um\ :sup:`2`. It was
stopped in extra round 21 of its global route once that partition was found
over its own goal (runs/part_outline2.rst).

=================================  ============  ============
Figure                             Route 12      Route 14
=================================  ============  ============
tree hold buffers, all classes     2,190         1,936
on scan paths                      161           192
passing bus                        829           355
streams                            503           431
register port                      130           129
partition                          534           672
other                              33            157
setup WNS after the tree, SS       +93.3 ps      +71.1 ps
hold WNS after the tree, FF        +4.0 ps       -23.6 ps
global route                       11 extra      14 extra rounds, 22 min
global-route hold buffers          998           1,244
on scan paths                      280           331
partition                          698           794
setup WNS after global route       +53.2 ps      +26.4 ps
hold WNS after global route        +14.6 ps      +14.5 ps
pins over the slew limit           0             41
scan shift                         2,317         2,317 cycles
=================================  ============  ============

The tree stage's repair inserted 2,307 hold buffers, of which the class report
counts the 1,936 that stand at the end of the stage. Against route 12 the
passing-bus class fell and the partition and other classes rose. The
partition's views changed with the repair (mean clock latency 153, 188 and
250 ps at FF, TT and SS), and the cause of the rise was not looked into. All 41
slew pins are the scan-enable pins of passing-bus stage-2 flops
(``u_pass_stage2/out_data[25]`` to ``[291]``, 320.4 to 334.2 ps against 320 ps
at SS on global-route parasitics), on branches such as ``net18703``, which a
repair buffer (``wire18719``, BUFx24) drives to 24 of them. Why the buffered
branch still slews was not looked into, nor why the setup margin is half of
route 12's.

Detailed route
--------------

A first detailed route, with no iteration cap, was started through ``make`` on
12 threads beside CI to see its first iterations, and stopped in iteration 1
after about 50 minutes without a database. Iteration 0 had left 17,787 faults
in 24 min (route 12: 15,400 in 45 min) at a peak of 16.4 GB.
``-drc_report_iter_step 1`` writes its first report after iteration 1.

The stage was then run again through ``make build/flow/polar_top/5_route.odb``
on 12 threads, with ``-droute_end_iter 20`` (commit ee1d384; the stage's
database carries that script's content stamp, recorded again after a comment
in the script was reworded). It ended with 14 faults after 102.7 min, at a
peak of 18.8 GB and with no swap:

=========  ==============  ========  ==========
Iteration  Kind            Faults    Wall time
=========  ==============  ========  ==========
0          optimization    17,787    23 min
1          optimization    2,884     26 min
2          optimization    2,106     18 min
3          optimization    314       13 min
4 to 10    optimization    241 to    15 min in
                           213       all
11         optimization    16        53 s
12         guides          16        11 s
13         stubborn tiles  14        75 s
14 to 20   mixed           14        2.3 min in
                                     all
=========  ==============  ========  ==========

All 14 faults are M6 shorts of five spine nets (``spine_leg12780``,
``spine_leg12917``, ``spine_leg12959``, ``spine_leg13272`` and
``spine_leg13273``) against the obstruction of ``u_part0`` and against the
rails, between x = 158.45 and 159.00 um at y = 149.8 to 150.3 um, 1.1 to 1.6 um
inside the partition's east edge (x = 160.08 um). Two of the nets are scan
enables and data of passing-bus stage-1 flops driven by spine repeaters. The
stage's own report on the routed wires reads setup +50.9 ps at SS, hold
-13.5 ps at SS and -8.9 ps at FF on ``clk``, and two pins over the slew limit
(``u_north_chain/g_column[1].u_slice``, 330.4 and 328.6 ps against 320 ps).

ECO rounds
----------

``make gds-top`` then ran the two ECO rounds, the supply trim, the final stage
and the GDS on 8 threads, with the ECO routes on 12.

Round 1's repair, on the routed stage's extracted wires, found one slew
violation and 14 hold endpoints (WNS -13.5 ps), inserted one buffer and 17 hold
buffers and routed 42 nets again, the nets of the 14 faults included (1.0 min,
2.8 GB). Its detailed route took 80.2 min at a peak of 19.2 GB: 1,951 faults
after iteration 0 (20 min), 1,468 after iteration 1 (23 min), 1,482 after
iteration 2 (10 min) and 29 after iteration 3 (11 min), then between 19 and 1
over iterations 4 to 60, a few seconds to a minute and a half each. It left one
fault, an M6 short of ``net13667`` against the obstruction of ``u_part4`` at
x = 158.97 to 159.00 um, as in the routed stage 1.1 um inside the partition's
east edge.

Round 2's repair (1.5 min, 2.6 GB) removed no supply stack, added no path
repeater and sized up no driver. With the partitions' early derate at 0.90 it
found 185 hold endpoints (WNS -0.4 ps) and inserted 198 hold buffers, and it
inserted 5 and then 14 buffers for slew, on 18 nets. It routed 433 nets again.
Its detailed route took 81.1 min at a peak of 19.3 GB: 2,196 faults after
iteration 0 (21 min), 998 after iteration 1 (23 min), 994 after iteration 2
(9 min) and 24 after iteration 3 (10 min), then 7 to 3 over iterations 4 to 62.
It left two faults of the same kind as round 1's: ``net13667`` again, and
``spine_leg12780`` (now driving the slew buffer ``wire18952``), shorted on M6
against ``u_part0`` at x = 158.84 to 159.00 um. The supply trim then removed
no stack.

Cause of the two faults
~~~~~~~~~~~~~~~~~~~~~~~

The partition's LEF obstructs M6 from x = 1.08 to 135.00 um of its 136.08 um,
leaving a 1.08 um strip along the edge, and leaves M7 open. Both nets run down
M7 over the partition, on tracks at x = 158.864 and 158.992 um, inside the
obstruction, and then need a horizontal M6 jog to an M5 track in the strip
(x = 159.132 um) that leads to a pin of a repair buffer in the channel
(``wire18952`` at x = 162.2 um, ``wire13683`` at x = 161.3 um). The jog's end
and its M6-M7 via lie over the obstruction. The detailed router kept such a
short through every later iteration and through both ECO rounds. The global
router's guides were not read; the likely cause is that they bring the net
down M7 over the partition, and the detailed router stays within them.

Third ECO round
~~~~~~~~~~~~~~~

A third round (``flow/eco_edge_landing.tcl``, ``flow/top/eco3.tcl``) reads the
second round's fault report, and for every short between a signal net and a
partition blocks M7 over the partition's obstructed area around the fault
(2.16 um across the edge and 4.32 um along it), before the incremental global
route gives the net new guides. The nets lose their wires and are routed again,
and the blockages are removed once the detailed router has run. With no such
fault, the round passes the second round's database on without routing. On
route 14 it blocked M7 at x = 156.68 to 159.00 um, y = 150.50 to 159.00 um
over ``u_part0`` and x = 156.81 to 159.00 um, y = 258.40 to 267.07 um over
``u_part4``. ``flow/top/eco_route.tcl`` takes the round as ``ECO_ROUND=3``;
its rounds 1 and 2 do what they did before, and the content stamps of
``5_eco`` and ``5_eco2`` were recorded again for the changed script.

The third round's detailed route, on 8 threads beside the sign-off of round 2's
top, took 94.5 min at a peak of 17.9 GB: 915 faults after iteration 0
(about 37 min), 781 after iteration 1, 790 after iteration 2, 7 after
iteration 3, then 5, then 2 from iteration 5, and 1 at the end. Two
further router sessions on the same target, started by ``make flat-timing``
and ``make gatelevel`` while the round's database did not yet exist, were
stopped within two minutes; they truncated the round's log, so the counts
above were read from it before that, and its later iterations are not on
record. ``spine_leg12780`` is clean. ``net13667`` now lands at
y = 267.39 um, 0.32 um above the blockage over ``u_part4`` (y = 258.40 to
267.07 um), with the same M6 short against the partition: the net comes down
M7 from y = 308.56 um, and a blockage 4.32 um along the edge only moved its
landing. A blockage over the whole length of the partition's edge, on the side
of the fault, leaves the net no landing over the obstruction; the fourth round
below makes that change.

Sign-off
--------

``signoff run signoff/polar_top.toml --record -j 6`` on round 2's top (the
final stage built from ``5_eco2`` before the third round existed) gave
SIGNOFF FAIL with 25 checks passed, in 95 min:

* routing: the two M6 shorts above;
* clocks: 8 of 6,842 clock pins over 60 ps at TT, the worst 61.6 ps at
  ``u_north_chain/g_column[2].u_slice/frame_skid[56]`` in every mode. Their
  leaf buffer ``clkbuf_3_1__f_...frame_skid_clk`` (BUFx12) stands at
  x = 249.7 um and its 11 flops at x = 307 to 316 um in the north margin,
  reached by a 55 um M4 wire. The buffer's own output slew is 20.7 ps, so the
  far pins' slew is the wire's. The tree stage's buffers of this gate
  (``clkbuf_2_0_0`` at 265.5 um, ``clkbuf_3_0`` at 282.4 um) also stand west
  of the gate at 295.3 um;
* electrical: one pin over the 320 ps slew limit in every mode and corner,
  ``wire1406/A`` at 391 to 394 ps. Its net, from round 2's slew buffer
  ``wire18944`` (BUFx16f at 465.8, 109.6 um) to ``wire1406`` (611.6, 149.6
  um), has about 186 um of wire, nearly all on M2 and M3, through the channel
  and along the spine. Round 2's repair judged the new net by wire-load models
  (EST-0027) and its placement estimate, not by the layers the router took.

Every other check passed: setup +50.0 ps at SS (``llr_tdata[17]`` to the
dispatcher's clock gate), hold +10.3 ps, IR drop 1.30% on VDD and 1.36% on VSS
(estimate), DRC on the 410 windows of 2,046 that the deck drew, LVS, the
bench, equivalence and gate-level simulation, power 280.4 mW (estimate) and
the goals. The partition level is open (mutants), so ``levels`` is open.

``signoff run signoff/polar_top.toml --record -j 11`` on round 3's final top,
the committed flow's result, gave SIGNOFF FAIL with 25 checks passed (its last
check, DRC, ended after 3,494 s). Routing fails on the one short
of ``net13667`` against ``u_part4`` (158.98, 267.41 um), and clocks and
electrical on the same pins as above (61.6 ps and 394 ps). Setup is +50.2 ps at SS
and hold +5.7 ps (``scan_in[1]`` into the order FIFO in shift mode at FF;
+7.7 ps in func), and IR, DRC on the 410 windows drawn, LVS, the bench,
equivalence, gate-level simulation and mutants pass as on round 2's top. Its figures are in runs/signoff.csv.

Flat timing
-----------

``make flat-timing`` on round 3's final top (the top's and the partition's
netlists and SPEFs, 4 threads a session, beside the sign-off):

========  ========  ==========  =========  ======
Mode      Corner    Setup       Hold       Result
========  ========  ==========  =========  ======
func      slow      +10.4 ps    -18.5 ps   FAIL
func      fast      +258.9 ps   +4.0 ps    pass
func      typical   +204.0 ps   +13.2 ps   pass
shift     slow      +677.0 ps   -18.5 ps   FAIL
shift     fast      +888.1 ps   +13.6 ps   pass
shift     typical   +828.5 ps   +13.2 ps   pass
mbist     slow      +10.4 ps    -18.5 ps   FAIL
mbist     fast      +258.9 ps   +4.0 ps    pass
mbist     typical   +204.0 ps   +13.2 ps   pass
========  ========  ==========  =========  ======

The hold miss at SS is the same in every mode: ``tms`` into the TAP's state
flops (``u_tap/state[15]``, -18.5 ps; the report's ten worst endpoints, down to
``u_tap/ijtag_reset`` at -1.3 ps, all fail, and it lists no more). The flat constraints take the
input budget from a reference register inside ``u_part4``
(``u_ijtag/diagnosis_cell[5]``, 415 ps of ``tck`` latency at SS), while the
TAP's state flops sit at 538 ps, behind a chain of 18 delay buffers
(``delaybuf_0_`` to ``delaybuf_17_``) in front of the TAP's clock tree. The
sign-off's own port budget passes on the same path. ``make gatelevel`` was started after it and stopped within a minute, so
the gate-level checks, power reports, hand-off and the top floorplan check did
not run on round 3's top; they ran on round 4's (below).

Fourth ECO round
----------------

A fourth round (``flow/top/eco4.tcl``, stages ``5_8_eco4_repair`` and
``5_eco4``, commit 38505bd) acts on what round 3's top left for sign-off and
for flat timing, on round 3's routed database and its extracted wires:

* the edge-landing fault of ``net13667`` is blocked on M7 along the whole
  obstructed length of the partition's edge nearest the fault
  (``block_edge_landings`` with ``edge``): x = 156.81 to 159.00 um,
  y = 173.16 to 307.08 um over ``u_part4``. The stage stops if another net's M7
  wire lies within 0.1 um of such a blockage; none did;
* two-pin nets whose load slew at SS is over 320 ps take a BUFx6f at the middle
  of their wire, detour or not (``path_repeaters 320 0 0``): one,
  ``path_repeater18957`` at (519.2, 162.1 um) on ``net18928`` (209 um of wire
  for 185 um between its pins, 393.8 ps at ``wire1406/A``);
* a leaf clock buffer that drives a register clock pin at 57 ps or more at SS
  moves to the middle of the way from its input's driver to the centre of its
  loads (``flow/eco_clock_leaves.tcl``): one, the frame_skid leaf of north-chain
  slice 2 (10 pins at 63.7 to 66.8 ps at SS), from (249.7, 309.4) to
  (288.4, 309.6 um);
* three BUFx2 (``tms_delay18958`` to ``18960``) behind the ``tms`` port. On
  placement estimates the stage's hold slack from ``tms`` at FF rose from
  +15.3 ps (round 3's extracted wires) to +45.0 ps.

Only the five new or moved cells moved in legalisation (largest move 13.0 um),
and nine nets were routed again. The repair took 1.0 min at 2.8 GB. Its
detailed route, on 12 threads, took 55.2 min at a peak of 19.4 GB: 925 faults
after iteration 0 (18.6 min), 639 after iteration 1 (17.8 min), 646 after
iteration 2, 14 after iteration 3, 2 after iterations 4 and 5, and 0 after
iteration 6. The round's own report on its extracted wires reads setup
+48.8 ps at SS, hold +9.4 ps at FF on ``clk``, and no pin over the slew limit.
The supply trim removed no stack, and ``make gds-top`` wrote the final top.

Sign-off of round 4's top
~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/polar_top.toml --record -j 8`` on round 4's final top,
beside ``make flat-timing`` and ``make gatelevel``, gave SIGNOFF OPEN with 28
checks passed; its last check, DRC, ended after 3,425 s. The one open check is
``levels``: the partition's own sign-off (run part_outline3) is open on the
mutants' draw (runs/mutants_part.rst, ``signoff/pending``). Every check that
failed on round 3's top passes:

* routing: no fault;
* clocks: 0 of 6,842 clock pins over 60 ps at TT, the worst 43.5 ps at
  ``u_north_chain/g_column[2].u_slice/frame_skid[53]``;
* electrical: no pin over 320 ps, the worst 303.4 ps at SS at
  ``u_north_chain/g_column[1].u_slice/_1487_/A2``.

Setup is +49.3 ps at SS and hold +6.1 ps at FF. IR drop is 1.30% on VDD and
1.36% on VSS, and power 280.4 mW (estimates). DRC passed on the 410 windows of
2,046 that the deck drew, and LVS, the bench, equivalence, gate-level
simulation, crossings and the top's mutants passed. Its figures replace round
3's in runs/signoff.csv.

Flat timing, gate-level checks and hand-off of round 4's top
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make flat-timing`` (4 threads a session) passed all nine sessions:

========  ========  ==========  =========  ======
Mode      Corner    Setup       Hold       Result
========  ========  ==========  =========  ======
func      slow      +10.4 ps    +11.7 ps   pass
func      fast      +259.6 ps   +4.0 ps    pass
func      typical   +204.6 ps   +16.0 ps   pass
shift     slow      +676.9 ps   +13.3 ps   pass
shift     fast      +888.1 ps   +13.6 ps   pass
shift     typical   +828.3 ps   +23.0 ps   pass
mbist     slow      +10.4 ps    +11.7 ps   pass
mbist     fast      +259.6 ps   +4.0 ps    pass
mbist     typical   +204.6 ps   +16.0 ps   pass
========  ========  ==========  =========  ======

The hold at SS is no longer on ``tms``: the worst endpoint is in ``clk``
(``u_north_chain/g_column[0].u_slice/result_entry[78]``, +11.7 ps), and the
worst at FF (+4.0 ps) is as on round 3's top.

``make gatelevel`` (3 threads) passed all of its steps on the final netlists:
the four partition chains and the 16 top chains of 2,316 or 2,317 flops shift
with no mismatch; the BIST through the TAP passes in each partition through its
own SIB (IJTAG paths of 8, 17, 29 and 8 TCK cycles) and in all eight together
(8, 80, 176 and 8), and fails as it must on a faulty path memory in the
partition and a faulty sum memory in partition 3 of the top (diagnosis bit 10);
idle power is 6.05% and partial-load power 23.90% of full load (TT, standard
cells, estimates); 98.84% of the flops with the partitions and 97.06% of the
top's own are behind a clock gate; and SLVT is 18.86% of the cells with the
partitions, 11.72% of the top's own and 19.44% of the partition's.

``make check-floorplan-top check-floorplan-top-faults`` gave TOP FLOORPLAN PASS
on the final top, and failed on each of its two bad copies as it must.

``make power-reports`` gave POWER REPORTS PASS: standard cells 4.383 mW idle,
17.320 mW at partial load and 72.447 mW at full load, macros 11.520, 16.409
and 37.090 mW at their enable duty (estimates); idle is 6.05% and partial load
23.91% of full load. ``make handoff`` wrote both levels' views and
``scripts/check_handoff.py`` read them back with PASS on ``polar_part`` and
``polar_top``.

Not run on round 4's top: ``signoff run --release`` on either level.
