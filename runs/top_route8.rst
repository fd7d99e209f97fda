Top route 8: the 54% partition outline, a shared clock delay and slew margins
=============================================================================

Route 8 rebuilds the top around the partition at its 54% outline (136.08 um
square, runs/part_outline1.rst), which brings the die to 616.68 x 325.08 um.
It takes the top RTL with the frames-out counter's pending bit (commit
1a606a6), the scan outputs' func and mbist constraint, and the changes below,
each judged on route 7's data before this run.

Clock plan
----------

Route 7's tree stage added 8,191 hold buffers on about 21,000 synthesised top
cells. Sorted by the path each serves, 6,295 were on scan paths (a QN pin
straight into the next flop's SI), 746 on the passing bus, 419 on the streams,
129 on the register port and 31 at the partition boundary. The scan paths
crossed between taps, for example ``u_dispatcher/frame_data[63]`` under tap W0
into ``g_mask_word[8].word_value[48]`` under tap W1: the two clock paths shared
only the root and about 50 ps of trunk, and below that each ran through about
30 BUFx4f delay buffers of its own. Every tap took 200 to 580 ps of such delay
to meet the partitions' target (785.2 ps at SS, set by ``u_part3``, whose clock
pin the shared trunk reached at 512.8 ps, plus the partition's 272.4 ps of
internal latency). The 5% derate on those unshared paths, about 40 ps at FF,
missed hold on neighbours whose real skew was about 20 ps.

The clock plan now hangs the partitions' gates on a trunk of their own from the
root, and the top's taps on a second trunk behind ``clock_top_root``, with the
west taps on one hub. Once the branches are built, each trunk point takes the
delay that every tap below it still lacks, as far up the trunk as it goes, so
that neighbouring taps share it, and only the rest is put in front of each tap.
On route 7's placement and partition views (``TREE_ONLY=1`` runs of the tree
stage, then the stage's own repair):

===============================  ==============  ==============
Figure                           Route 7 plan    Shared delay
===============================  ==============  ==============
clock target, SS                 785.2 ps        742.1 ps
hold endpoints before repair     2,895           1,874
hold endpoints repaired          5,142           4,312
hold buffers                     8,299           6,379
setup WNS after repair           +35.9 ps        +37.2 ps
===============================  ==============  ==============

The remaining scan misses are between neighbours under one tap, whose clock
paths now share all but the local tree (for example 45.4 ps of common-path
credit on a ``g_mask_word`` pair), and the stream inputs, whose zero minimum
delay counts from the mean register arrival while the capturing flop's clock
takes the 5% late derate over the whole latency. Only a shorter latency would
help those.

Slew
----

Of route 7's 512 slew misses at SS, 421 were stage 2's ``out_data`` flops
(SDFHx1) driving their own 80 to 90 um legs: 240 to 300 ps on global-route
parasitics and 340 to 396 ps extracted, with 43% more wire capacitance once
routed. Scan flops are on the resizer's don't-use list, so no repair resized
them. The other 89 were row-slice logic and scan-enable nets of 47 to 49 loads,
1.23 to 1.29 times their global-route estimate. Global route now gives stage-2
flops on spine legs over 50 um the SDFHx4 size, and repairs slew with a 20%
margin, which on route 7's global route would have caught all 89.

Other changes
-------------

- The landing and IJTAG-delay buffers' nets are named apart from the buffers
  (route 7's SPEF reader left 1,001 nets without parasitics).
- The ECO is two stages, repair with new guides (``5_2_eco_repair.odb``) and
  detailed route (``flow/top/eco_route.tcl``), which reroutes the nets of a
  pin that stops the router and restarts from the saved guides.
- Detailed routing was given 12 threads (route 7's router held about 17 GB at 8
  in its first passes).

Runs
----

``make build/flow/polar_top/5_1_global_route.odb`` took the top from synthesis
to global route on the partition views of run part_outline1 after its first ECO
round (a copy, since the partition's second round was then still running). The
top's die is 616.68 x 325.08 um, 200,470 um\ :sup:`2` against the goal of at
most 202,000 um\ :sup:`2`, and ``make bump-sources`` placed the 91 bumps from
(8.34, 12.54) um. The partitions' final views differ from that copy only inside
(second ECO round: one cell swapped, 5 hold buffers), so ``make signoff`` will
take the top again from synthesis on them.

Placement put 1,337 spine repeaters and ended the 16 chains on 447 top flops
each (81 in the register port's chain). The tree stage built a target of
732.7 ps at SS:

::

   trunk delay round 0: 5 trunk points padded with 31 buffers
   trunk delay round 1: 3 trunk points padded with 4 buffers
   tap delay round 0: 13 taps padded
   delay round 0: 89 branches padded
   clock target 732.7 ps, top register mean 729.3 ps
   [INFO RSZ-0032] Inserted 6450 hold buffers.

Global route resized 2,695 spine-leg drivers, stage-2 flops among them, put
102 landing buffers and 2,090 hold buffers, and needed 18 extra rounds to clear
overflow:

::

   Total          8517470       1265814           14.86%             0 /  0 /  0

===========================  ============  ============  ============  ============
Figure                       Route 7 tree  Route 8 tree  Route 7 GR    Route 8 GR
===========================  ============  ============  ============  ============
setup WNS, SS                +24.1 ps      +67.4 ps      -196.6 ps     +45.4 ps
hold WNS (after margin)      -15.9 ps      -1.8 ps       +2.1 ps       +13.1 ps
hold buffers                 8,191         6,450         2,568         2,090
pins over the slew limit     1             0             22            0
overflow                                                 0             0
wire length                                              818,010 um    786,471 um
===========================  ============  ============  ============  ============

The tree stage's hold buffers of route 8, sorted by the path each serves as for
route 7 (a buffer counts for the first class that its source or loads fall in):

=================  ========  ========
Class              Route 7   Route 8
=================  ========  ========
scan shift         6,295     4,451
passing bus        746       698
streams            419       241
register port      129       86
partition          31        305
other              201       636
all                7,821     6,417
=================  ========  ========

The counts are the hold cells left in each tree-stage database (the logs report 8,191 and 6,450 inserted). Scan paths are still the largest class. They now run between neighbours under
one tap, a QN pin straight into the next flop's SI, whose clock paths part only
below the tap, in the local tree or a gate branch padded on its own, so that the
8 ps hold uncertainty, the library hold time and the late derate on the last
stages outweigh a clock-to-QN of about 30 ps at FF. Stitching each chain in the
order of the clock tree's leaves would take most of them away; it has not been
tried. The partition class grew because the partitions' gates now hang on a
trunk of their own, whose delay the row slices next to them do not share. The
"other" class is mostly buffers behind spine repeaters and placement buffers,
whose loads the classification does not follow.

Route 7's global-route setup figure was ``scan_in[14]`` under the flow's
core-speed scan budget, which the route 8 chains no longer miss; the next
worst endpoint of route 7 had +15.7 ps. The slew count at global route is
judged with the 20% margin. With no overflow and every figure met, detailed
routing was started on 12 threads.

The picture of route 8 at global route is ``runs/top_route8.png`` (partitions
in blue, standard cells in grey, M7 straps in orange).

Detailed routing
----------------

The router went down faster than route 7's and then stopped at 55 faults, and
the kernel killed it in its first stubborn-tiles pass:

==========  ==============  ==============  ===========
Pass        Route 7 faults  Route 8 faults  Route 8 time
==========  ==============  ==============  ===========
0           22,192          19,837          19 min
1           5,656           4,834           22 min
2           5,247           4,221           16 min
3           681             389             10 min
4           202             69              7 min
5           136             55              1.4 min
6           101             55              1.0 min
7           79              55              0.9 min
8           60 (guides)     killed          over 14 min
==========  ==============  ==============  ===========

::

   Completing 40% with 55 violations.
   elapsed time = 00:13:48, memory = 43856.40 (MB).
   Out of memory: Killed process 27531 (openroad.bin) total-vm:49895268kB, anon-rss:48975676kB

Through pass 7 the router held 14.6 to 16.4 GB. The stubborn-tiles pass grew
from there to 26, 35 and 44 GB within 14 minutes, against the machine's 48 GB,
and nothing else of size ran beside it. Route 7, at 8 threads, peaked at
37.5 GB in the same kind of pass, so the memory of those passes grows with the
thread count. Detailed routing now runs on 8 threads (``ROUTE_CORES`` in the
Makefile). The first eight passes took 1 h 20 min at 12 threads, where route
7 needed about 1 h 50 min at 8 for the same passes, so the next run on 8
threads should take about 3 h again. No detailed route, ECO or sign-off run of
route 8 exists yet, so the extracted slew and hold of the changes above are
still unmeasured.
