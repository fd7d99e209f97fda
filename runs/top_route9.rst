Top route 9: route 8's flow on the partition's final views
==========================================================

Route 9 is route 8's top (runs/top_route8.rst) built again from synthesis on
the partition views of run part_outline1 after its second ECO round, which
are the views that ``make signoff`` uses. Route 8 had taken a copy made after
the first round. Nothing in the top's sources changed between the two.

Global route
------------

``make build/flow/polar_top/5_1_global_route.odb`` took the top from
synthesis to global route in 27 minutes on 8 threads. The tree stage built the
same target as route 8 (732.7 ps at SS, top register mean 729.6 ps) with
6,409 hold buffers, and global route cleared overflow in 28 extra rounds:

::

   Total          8517388       1268037           14.89%             0 /  0 /  0

===========================  ============  ============
Figure                       Route 8 GR    Route 9 GR
===========================  ============  ============
setup WNS, SS                +45.4 ps      -73.6 ps
hold WNS (after margin)      +13.1 ps      +13.3 ps
tree hold buffers            6,450         6,409
GR hold buffers              2,090         2,632
spine-leg drivers sized      2,695         2,556
landing buffers              102           73
pins over the slew limit     0             0
overflow                     0             0
wire length                  786,471 um    788,408 um
===========================  ============  ============

The setup figure is one endpoint, ``scan_in[14]`` into the SI pin of
``u_pass_stage2/out_data[104]``, under the flow's core-speed budget for scan
inputs (470 ps against ``clk``):

::

   470.0 1282.9 v input external delay
         1882.9   data arrival time
         1808.5   data required time
          -74.4   slack (VIOLATED)

Sign-off does not time that path at core speed. Its func and mbist modes hold
``scan_in`` at 0, and its shift mode gives the chains a 10 ns period. The path
is therefore no miss, and the next endpoint met setup. Detailed routing was
started with hold met and no overflow.

Detailed routing
----------------

The first detailed route ran on 8 threads and repeated route 8's course to
59 faults in 2 h 10 min. The kernel then killed it in its first
stubborn-tiles pass (iteration 13), as it had killed route 8's on 12 threads:

::

   Completing 40% with 59 violations.
   elapsed time = 00:13:38, memory = 42414.47 (MB).
   Out of memory: Killed process 32142 (openroad.bin) total-vm:49838128kB, anon-rss:49007732kB

Nothing else of size ran beside it, so the pass itself needs more than the
machine's 48 GB at either thread count. Up to iteration 12 the router held 13
to 19 GB. The stage now runs on 12 threads with ``-droute_end_iter 13``,
which ends the router after the first stubborn-tiles pass, and the machine was
given 56 GB of swap. The second run took the same faults through iteration 12
(the router repeats exactly), and iteration 13 took them from 59 to 18 with
48 GB resident and about 26 GB in swap:

==========  ===============  ================  ===========
Iteration   8 threads        12 threads        12 threads
            faults           faults            time
==========  ===============  ================  ===========
0           16,119           16,119            17 min
1           4,586            4,586             24 min
2           3,678            3,678             16 min
3           368              368               12 min
4           123              123               8 min
5           75               75                5 min
6 to 12     65 to 59         65 to 59          10 min
13          killed           18                34 min
==========  ===============  ================  ===========

::

   [INFO DRT-0199]   Number of violations = 18.
   [INFO DRT-0267] cpu time = 20:02:07, elapsed time = 02:07:42, memory = 43926.18 (MB), peak = 47770.52 (MB)

The 18 faults are 12 shorts and 6 spacing faults, each between a signal net
and a VDD or VSS shape (for example ``u_dispatcher/_0996_`` and VDD, and the
clock net ``clknet_3_7_0_u_dispatcher/g_mask_word[0].word_clk`` and VSS). The
ECO destroys those nets' wires and routes them again with its own repairs.

On the extracted parasitics of ``5_route.spef``, with the flow's SDC, route 9
is far closer to closure than route 7 was at the same stage:

===========================  ============  ============
Figure (flow SDC)            Route 7       Route 9
===========================  ============  ============
setup WNS, clk, SS           -40.6 ps      +61.3 ps
hold WNS, clk, SS            -19.2 ps      -8.2 ps
hold WNS, clk, FF                          -14.9 ps
pins over the slew limit     512           7 (446 ps worst)
===========================  ============  ============

Four of the seven slew pins are inputs of ``wire`` buffers that the resizer
put on long nets at global route (``wire13555/A`` at 446 ps), and three are in
row-slice logic of the north and south chains (up to 328 ps). The ECO repairs
slew and hold on these parasitics.

The picture of route 9 after detailed routing is ``runs/top_route9.png``
(partitions in blue, standard cells in grey, M6 straps in orange).

Sign-off run without the ECO
----------------------------

A copy of ``5_route.odb`` was filled and streamed as the stage scripts do,
and ``signoff run signoff/polar_top.toml -j 4 -D build=COPY`` judged it. The
timing groups read as follows (worst slack of each session, from the run's
``timing`` reports):

=======  =======  ===========  ===========  ================
Mode     Corner   Setup        Hold         Slew pins over
=======  =======  ===========  ===========  ================
func     SS       +57.0 ps     +8.4 ps      7 (446 ps)
func     TT       +212.0 ps    +13.6 ps     5
func     FF       +273.4 ps    -1.2 ps      5
shift    SS       +761.0 ps    -11.2 ps     7
shift    TT       +846.5 ps    -13.6 ps     5
shift    FF       +888.8 ps    -17.2 ps     5
=======  =======  ===========  ===========  ================

mbist equals func. Setup is met in every session, where route 7 missed by
24.9 ps. The hold misses are scan paths between neighbouring row-slice flops
(``result_entry[86]`` into ``west_result_data[61]`` in the north chain's
column 0), ``scan_in[7]`` into the south chain and ``reg_req`` into the
register port's request flop. The slew pins are the ones that the flow
reported. The other results of that run:

- routing and lvs fail on the router's 18 faults (12 shorts and 6 spacing
  faults on M3 against the supply's M3 shapes, 12 of them within 21 um of the
  west edge, where the stream pins are);
- crossings failed on ``u_register_port.request_wdata[11]`` (reg_clk) into
  ``scan_out[15]``, which func and mbist now time against clk. The register
  port's chain ends on that flop, and the scan outputs carry no data in those
  modes, so the crossing is listed with that reason, and crossings then
  passes 12 of 12 on the same database;
- lock, size, design, structure, equiv, coverage, bench, rtl, grid,
  placement, macros, gatesim, parasitics, corners, ir, clocks, constrained,
  exceptions and sdc pass.

ECO
---

The ECO's repair on ``5_route.spef`` put 3 buffers on the 7 slew nets and 67
hold buffers on 55 endpoints, and gave 150 nets to route again, the nets of
the 18 faults among them. Its detailed route left 2,096 faults after iteration
0 and 1,390 after iteration 1, and stopped in iteration 2, 40 minutes in, on
DRT-1231 at ``u_south_chain/g_column[1].u_slice/frame_main[3]$_DFF_P_/SI``,
an untouched flop. ``scripts/eco_route.sh`` started it again with that flop's
nets unrouted. The second try ran the same course (2,115 faults after
iteration 0, 1,390 after iteration 1) and stopped in iteration 2 on DRT-1231
at the D pin of ``u_dispatcher/g_mask_word[6].word_value[35]$_DFF_P_``,
another untouched flop, and the third and last try was started.

Every DRT-1231 so far, on routes 3, 6, 7 and 9, was on a pin of a cell that
the ECO did not touch, and on route 9 it came only once the router ripped up
wider regions in iteration 2. The router's pin access at the start of each
try covered all 50,276 instances and found no pin without an access point
(``#stdCellPinNoAp = 0``), so the points are lost during the route, not
missing from the start. Unrouting one flop's nets per try does not reach the
cause. Destroying every wire and keeping the guides, as the partition's ECO
does after two stops, costs about as much as a full detailed route on the
top; it has not been run there.

The top's ECO on route 7
------------------------

While route 9 was routing, the top's ECO ran for the first time, on route 7's
routed database and its partition views. Its repair stage took 21 minutes: 172
buffers on 175 slew nets, 169 hold buffers on 160 endpoints, and 689 nets to
route again. The two setup endpoints that it could not repair are scan inputs
under the flow's core-speed budget. Its detailed route stopped on DRT-1231 at
``u_dispatcher/g_mask_word[13].word_value[63]$_DFF_P_/SE``, an untouched flop,
26 minutes in; ``scripts/eco_route.sh`` unrouted that flop's nets and started
it again, which ran iteration 0 to 8,568 faults in 45 minutes on 4 threads.
That try was stopped at iteration 1 to leave route 9's router the memory, so
the ECO's end on route 7 was not seen.

The cause of DRT-1231
---------------------

The router's source (``FlexDRWorker::initNet_term_helper``) raises DRT-1231
when a window takes in a pin of a net but none of that pin's access points
lies inside the window. It finds a routed net's pins from the ends of its
wires inside the window. The router cuts every wire where it crosses a
window's edge, and window edges lie on the global-routing cell lines (every
0.57 um here). A routed database read in a new session keeps those cut
points. Both stops were such a point: the wire of
``u_south_chain/g_column[1].u_slice/_0375_`` was cut at x = 188.670 um, on
a cell line that crosses the 0.123 um M2 stub of the flop's SI pin
(188.549 to 188.672 um), with its access point at x = 188.577 um on the
other side. The same held at the D pin of
``u_dispatcher/g_mask_word[6].word_value[35]$_DFF_P_`` (x = 21.090 um).
Iteration 2 edges its 7-cell windows on the cell lines 2, 9, 16 and so on,
and that line was one of them.

A probe over ``5_route.odb`` listed every net with an M1 or M2 wire point or
a V1 or V2 via exactly on a cell line inside one of its pins' boxes: 48 nets,
both stopping nets among them, 43 of the points on the lines of iteration
2's windows. ``flow/eco_pin_splits.tcl`` (commit 778fc9b) now unroutes those
nets before the ECO's detailed route, so that they are routed again from
new guides; on the ECO's repair database it found 47.

ECO round 1
-----------

With that step the ECO's detailed route ran through in its first try, in
1 h 17 min on 12 threads with a peak of 40.7 GB (its stubborn-tiles passes
start at iteration 8 here):

==========  ==========  ========
Iteration   Faults      Time
==========  ==========  ========
0           2,563       17 min
1           1,470       17 min
2           1,396       8 min
3           93          8 min
4 to 7      37 to 31    5 min
8           10          14 min
9 to 12     10 to 9     5 min
13          7           4 min
==========  ==========  ========

Seven faults are left, each an M3 wire against an M3 pad of a supply via
stack under an M6 strap (4 shorts, 3 spacing faults). Five of them lie
within 21 um of the west edge, where the stream pins are packed, for
example ``u_dispatcher/_3490_`` against VSS at (3.960, 117.163) um.

The filled and streamed top of round 1 (``make build/flow/polar_top/6_final.gds``
with ``TOP_FINAL_SOURCE = 5_eco``) went through ``make signoff-top`` on 8
jobs. Setup and hold are met in every mode and corner, timed on the
partition's views:

=======  =======  ===========  ===========
Mode     Corner   Setup        Hold
=======  =======  ===========  ===========
func     SS       +58.1 ps     +10.7 ps
func     TT       +211.1 ps    +13.2 ps
func     FF       +273.3 ps    +9.6 ps
shift    SS       +760.9 ps    +10.7 ps
shift    TT       +846.4 ps    +12.3 ps
shift    FF       +888.7 ps    +9.6 ps
=======  =======  ===========  ===========

mbist equals func. The slack check failed only on its pending row, which
no longer had anything to hold, and so did goals (200,470 um2 against at
most 202,000 um2). drc passed on the 410 windows that it drew of 2,046;
mutants, ir, clocks, crossings and the other checks passed too, and record
failed on the figures recorded for route 7. The run took 69 minutes. electrical stays open: 6 pins over the
slew limit at SS and 4 at TT and FF, worst ``wire13551/A`` at 498 ps at SS
(sign-off and the flow's own report agree). The
repair had put a BUFx2 (``wire23318``) to drive that wire buffer's input
net, which is routed over 228 um, judging the new net by wire-load models, which count no wire
(EST-0027). lvs stays open on the four shorts.

Flat timing of round 1 (``make flat-timing``) meets setup everywhere
(+2.4 ps at SS in func) but misses hold in func at FF by 1.8 ps on 11
endpoints, all ``result_seen`` flops of the north chain's column 1 fed from
partition 5's ``result_data`` outputs. On those paths the partition's fast
view gives 237 ps from its clock pin to the output, where the flat netlist
gives 230 ps, and the flow's view had left more than its 10 ps margin
there.

ECO round 2
-----------

The second round (commit 3b5b714) starts from round 1's database and its
extracted wires. It unroutes the nets of round 1's 7 faults, repairs slew
once more on placement estimates after the repair on extracted wires, and
repairs hold with the partitions' arcs at an early derate of 0.90 in place
of 0.95, for the gap between the partition's fast view and flat timing. Its
repair put 4 buffers on 6 slew nets on the extracted wires, 204 hold
buffers on 181 endpoints, and 7 buffers on 5 nets on placement estimates,
and gave 432 nets to route again; 34 more were cut on a pin at a cell line.
Its detailed route ran through in its first try, in 1 h 24 min on 12
threads beside the sign-off and flat-timing runs of round 1, with a peak of
24.8 GB:

==========  ==========  ========
Iteration   Faults      Time
==========  ==========  ========
0           2,105       24 min
1           1,167       22 min
2           1,117       8 min
3           49          8 min
4 to 6      32 to 31    7 min
7           5           11 min
8 to 11     5 to 4      5 min
==========  ==========  ========

The router ended after iteration 11 (it logged iterations 12 and 13 as
skipped) with 4 faults:
the shorts of ``net17955`` to VDD at (3.276, 129.853) um and of
``u_dispatcher/_3490_`` to VSS at (3.960, 117.163) um, and spacing faults
of ``net11159`` and ``net20566`` to VSS at x = 20.1 and 20.4 um, all on M3
against the pads of the supply via stacks under the straps nearest the west
edge. Two slew pins are left in the flow's report, ``place11221/A`` at 392
ps and ``wire13648/A`` at 378 ps, each the far end of a wire buffer's net
routed over 291 and 273 um and driven by a BUFx12f and a BUFx6f. Neither
net was split in either round, and their slews stayed as in round 1
(392 and 378 ps). Both nets date from before detailed routing.

Flat timing of round 2 (``make flat-timing`` on the filled and streamed
top of ``5_eco2``, both netlists with their SPEF) meets setup and hold in
all nine sessions. mbist gives the same figures as func:

=======  =======  ===========  ===========
Mode     Corner   Setup        Hold
=======  =======  ===========  ===========
func     SS       +2.4 ps      +10.7 ps
func     TT       +200.0 ps    +13.3 ps
func     FF       +258.9 ps    +9.4 ps
shift    SS       +758.7 ps    +33.3 ps
shift    TT       +875.6 ps    +21.7 ps
shift    FF       +935.7 ps    +11.9 ps
=======  =======  ===========  ===========

Round 1's hold miss of 1.8 ps at FF is now +9.4 ps. Setup at SS is +2.4
ps, as in round 1, on a path inside partition 1
(``g_path[4].u_path/leaf_llr[7]`` to ``u_metric_sort/path_metric[32]``),
the partition's own margin in its flat timing alone.

Sign-off of round 2
-------------------

``signoff run signoff/polar_top.toml -j 6 --record`` (commit 3b5b714, 69
minutes) on the filled and streamed top of ``5_eco2``:

=======  =======  ===========  ===========  ================
Mode     Corner   Setup        Hold         Slew pins over
=======  =======  ===========  ===========  ================
func     SS       +54.4 ps     +10.7 ps     4 (392 ps)
func     TT       +211.4 ps    +13.3 ps     2
func     FF       +271.3 ps    +9.5 ps      2
shift    SS       +761.1 ps    +9.6 ps      4
shift    TT       +846.5 ps    +12.9 ps     2
shift    FF       +888.8 ps    +9.5 ps      2
=======  =======  ===========  ===========  ================

mbist equals func. The verdict was SIGNOFF FAIL with 24 checks passing:

- slack and goals failed only on their pending rows, which had nothing left
  to hold (the die is 200,470 um2 against at most 202,000 um2);
- electrical is open on the 4 slew pins at SS: ``place11221/A`` (392 ps),
  ``wire13648/A`` (378 ps) and two row-slice outputs in the north chain's
  column 3 (``_1261_/Y`` at 328 ps, ``_1275_/Y`` at 323 ps);
- routing is open on the router's 4 faults and lvs on their 2 shorts;
- drc passed on the 410 windows that it drew of 2,046; ir passed at 1.31%
  on VDD and 1.37% on VSS (at most 1.8%, macro power from the fakeram
  Liberty, an estimate); power gave 280.5 mW on the workload at TT;
  mutants 26 of 30 and 16 of 20; coverage 99.2% of lines and 96.6% of
  branches; bench 17 of 17;
- the run recorded its figures in ``runs/signoff.csv``.

The pending list then holds only electrical, routing and lvs, each with
these figures. ``runs/top_route9_eco.png`` shows round 2's top before fill
(partitions in blue, standard cells in grey, straps in orange).

Causes left after round 2
-------------------------

The 4 faults lie on M3 next to the pads that the supply's via stacks leave
on M3 at every rail under the straps 4, 15 and 20 um from the west edge,
where the stream pins enter. Every round of the
router has left some there (18, 7, 4), so rerouting alone does not reach
them. The two long slew nets want a buffer at their middle; neither
resizer pass split them, on extracted wires or on estimates.

ECO rounds 3 and 4, and the supply trim
---------------------------------------

Round 2's sign-off had left two classes that rerouting alone did not reach,
each read from its paths and shapes:

- The 4 faults lie on M3 between a signal wire and the M3 pad of an M2-M7
  via stack, one of the stacks that tie each rail to every M7 strap of its
  net. The stacks are arrays of seven cuts, so each leaves a pad about
  0.5 um wide on M3 at every rail under a strap. The router's rounds had
  left 18, 7 and then 4 such faults, all in the west channel.
- ``place11221/A`` and ``wire13648/A`` are the far ends of two-pin nets from
  the spine (y = 170 um) to the north chain (y = 309 um) whose pins are 141
  and 144 um apart. Their wires go east round partition 2 and up on M7
  along its east edge at x = 307.3 um, 291 and 273 um in all. The resizer
  buffers along the straight line over the partition, so neither of its
  passes split the wire that the router drew.

Three scripted stages answer them (commit d00ac69):

- ``flow/eco_supply_trim.tcl`` reads a router's violation report and, for
  each fault between a supply net and a signal net on a routing layer,
  removes the supply stack whose pad it names: the cuts V2 to V6 and the
  M5 and M6 pads at that point. The rail keeps the stacks at its other
  straps. The stage ``5_trim`` applies it after the last round and then
  runs the router's checker (``drt::check_drc``) in a 4 um box round each
  removed stack, in a session of its own, and fails on any fault there.
  On round 2's database that check found the 4 faults before the trim and
  none after it.
- ``flow/eco_path_repeaters.tcl`` gives a two-pin net whose load is within
  5% of the 320 ps limit on extracted wires, and whose wire is at least 1.5
  times its pins' distance, a BUFx6f at the point of its wire as far from
  the driver as from the load, moved 2 um out of any partition that it lies
  over.
- ``flow/eco_upsize.tcl`` (round 4) sizes up each standard cell whose own
  output is within 5% of the limit to the next drive of its family and Vt.

Round 3 (``ECO_ROUND=3``, from ``5_eco2``) removed the 4 stacks ahead of its
route, put path repeaters on both long nets at (310.2, 237.4) and (310.2,
238.8) um, in the channel east of partition 2, repaired 5 slew nets with
2 buffers at a 5% margin and 1 hold endpoint with 1 buffer, and gave 14
nets to route again, 30 more being cut on a pin at a cell line. Its
detailed route ran through in its first try, in 51 minutes on 12 threads
with a peak of 20.9 GB, and ended with no fault:

==========  ==========  ========
Iteration   Faults      Time
==========  ==========  ========
0           1,259       16 min
1           777         16 min
2           753         7 min
3           7           7 min
4 and 5     3           3 min
6           0           4 min
==========  ==========  ========

On its extracted wires the flow's report gave setup +62.1 ps at SS, hold
+8.2 ps at FF (before the sign-off's own timing), and two pins over the
slew limit: the row-slice inverters ``u_north_chain/g_column[3].u_slice/
_1261_`` and ``_1275_`` at 330.9 and 323.3 ps. Both are INVx1 cells, each
driving a partition's ``frame_in_data`` pin (25 fF). The resizer's
``repair_design`` counted them (RSZ-0034) and changed neither, on
extracted wires and on estimates alike. As INVx2 they come to 174.4 and
167.8 ps on the same wires.

Round 4 (``ECO_ROUND=4``, from ``5_eco3``) sized up ``_1261_``, ``_1275_``
and their neighbour ``_1272_`` (309.0 ps) from INVx1 to INVx2, found no
fault to trim and no detour to split, repaired 10 hold endpoints with 10
buffers (the larger inverters are faster into the partitions'
``frame_in_data`` pins), and gave 26 nets to route again. Its detailed
route ran through in its first try in 46 minutes on 12 threads, with a
peak of 21.1 GB, and ended with no fault. On its extracted wires the flow's
report gave setup +60.7 ps at SS, hold +9.5 ps at FF and no pin over the
slew limit. The trim stage (``5_trim``) then found no fault in round 4's
report and removed nothing more, so the final top lacks the 4 stacks that
round 3 removed (``eco3_trim_before.txt``), out of the grid's stacks at
every rail and strap crossing.

The trim alone was also tried on round 2's database, as a fallback, in a
scratch build (``-D build=``): its sign-off run passed routing and lvs
(failing only on their pending rows, which had nothing left to hold), ir,
grid and slack, and left electrical open on round 2's 4 slew pins. That run
was stopped before its drc and record checks had ended, once round 4 was
routed.

Sign-off of round 4
-------------------

``signoff run signoff/polar_top.toml -j 8 --record`` (commit d00ac69, 61
minutes, with the pending list empty) on the filled and streamed top of
``5_trim``:

=======  =======  ===========  ===========  ==================
Mode     Corner   Setup        Hold         Worst slew
=======  =======  ===========  ===========  ==================
func     SS       +54.7 ps     +14.7 ps     300 ps
func     TT       +212.6 ps    +14.2 ps     274 ps
func     FF       +274.1 ps    +9.5 ps      282 ps
shift    SS       +761.1 ps    +11.0 ps     300 ps
shift    TT       +846.5 ps    +14.0 ps     274 ps
shift    FF       +888.8 ps    +9.5 ps      282 ps
=======  =======  ===========  ===========  ==================

mbist equals func. The verdict is SIGNOFF PASS with 29 checks passing:

- electrical: no pin over the 320 ps limit in any mode or corner, against
  4 at SS after round 2;
- routing: 0 violations, opens or shorts on 38,385 signal nets; lvs: no
  short or open, and every n-well reaches a tap;
- drc: no fault on the 410 windows that the deck drew of 2,046;
- ir: 1.31% on VDD and 1.37% on VSS (at most 1.8%, an estimate), as after
  round 2, so the 4 stacks that round 3 removed do not show;
- goals: 200,470 um2 against at most 202,000 um2, and 989.8 Mb/s against at
  least 870;
- power 280.5 mW on the workload at TT (macro power from the fakeram
  Liberty, an estimate), mutants 26 of 30 and 16 of 20, coverage 99.2% of
  lines and 96.6% of branches, bench 17 of 17 items.

The run wrote its figures to ``runs/signoff.csv``. Flat timing
(``make flat-timing``) on the same top meets setup and hold in all nine
sessions:

=======  =======  ===========  ===========
Mode     Corner   Setup        Hold
=======  =======  ===========  ===========
func     SS       +2.4 ps      +14.7 ps
func     TT       +200.6 ps    +14.2 ps
func     FF       +259.4 ps    +8.9 ps
shift    SS       +755.7 ps    +33.3 ps
shift    TT       +875.6 ps    +21.7 ps
shift    FF       +935.7 ps    +11.9 ps
=======  =======  ===========  ===========

mbist again equals func. The setup figure at SS is still the path inside
partition 1. ``runs/top_route9_final.png`` shows the final top before fill
(partitions in blue, standard cells in grey, straps in orange).

Not checked
-----------

- The flow's stages from synthesis to round 2 were not run again after
  rounds 3 and 4 were added, since their recipes did not change. Their
  content stamps were recorded again by hand for the comment and branch
  lines that the new rounds added to ``eco.tcl`` and ``eco_route.tcl``.
- The top's channel and spine widths were read as 12.0 um by a one-off
  probe on round 2's database. ``make check-floorplan-top`` now measures
  them on the final top (12.00 um, runs/checks_route9.rst).
- The removed stacks were checked by the router's checker in their boxes
  and by the sign-off's routing, lvs, grid and ir checks, not by a check of
  the grid's own.
