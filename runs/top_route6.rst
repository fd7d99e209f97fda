Top route 6: constraints read on global-route parasitics
========================================================

Route 6 is route 5 from its clock tree (``4_cts.odb``) with the route
stage reading the constraints only after global-route parasitics are
estimated (commit 19a4008, runs/top_route5.rst). Global routing took
1 min 16 s to no overflow (825,672 um). Setup repair ended at -1.8 ps on
one endpoint (RSZ-0062) where route 5 ended at -47.0 ps, and hold repair
added 3,428 buffers on 3,396 endpoints. The stage's estimate after the
repairs and legalisation:

===========================  ============  ============  ============
Figure                       Route 3       Route 5       Route 6
===========================  ============  ============  ============
setup WNS, SS                -3.22 ps      -79.0 ps      -19.9 ps
setup TNS                    -12.3 ps      -255.5 ps     -50.8 ps
hold WNS                     -28.4 ps      -23.3 ps      -23.2 ps
hold endpoints missing       12            17            14
slew misses                  70            73            79
area (outside partitions)    163,655 um2   163,656 um2   163,656 um2
===========================  ============  ============  ============

Setup lies within the stage's 50 ps gate, and detailed routing started at
8 threads. That first run was cut off in its second iteration. Global
routing and its repairs now form a stage of their own
(``flow/top/global_route.tcl``, commit e88b76b), so the detailed route
started again from the saved global-route database, at 8 threads.

Detailed routing
----------------

The router reached zero violations after 53 iterations in 2 h 47 min
(route 3 stopped at 8 after 14 iterations). It held 51 shorts on M3 from
the 7th to the 12th iteration, which the stubborn-tile iterations cleared,
at a peak of 31.4 GB. Timing on the extracted parasitics
(``reports/route_summary.txt``):

===========================  ============  ============
Figure                       Route 3       Route 6
===========================  ============  ============
wire length                  770,299 um    770,985 um
vias                                       394,739
DRC markers after routing    8             0
setup WNS, SS                              +20.7 ps
setup TNS                                  0
hold WNS, SS                               -30.3 ps
hold WNS, FF                               -13.2 ps
pins over the slew limit                   892
===========================  ============  ============

The worst hold paths run from ``pass_in_data`` to the passing bus's first
stage. The input delay counts from the register nearest the mean clock
arrival (722 ps at SS), and the stage 1 flops are clocked 135 ps later, so
the three repeaters on the way are not enough. The slew misses are the long
bus legs that the sign-off run of route 3 found at 881 pins (519 ps worst
here, against 320 ps). Both are for the scripted ECO on extracted
parasitics (``make eco-top``), whose stage now reads the constraints on the
extracted parasitics as well.
