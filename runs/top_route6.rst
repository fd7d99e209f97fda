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

ECO
---

``make eco-top`` read the extracted parasitics with the constraints and
repaired 884 slew violations with 674 buffers and 434 hold endpoints with
1,208 hold buffers (10 ps margin); setup needed nothing. After legalisation
with the old cells locked, 3,473 nets lost their wires. The detailed router
then ran its first iteration for 26 min at 8 threads, reached 25,182
violations at 90%, and stopped with

::

   [ERROR DRT-1231] Pin u_north_chain/g_column\[2\].u_slice/result_entry\[147\]$_DFF_P_/SE does not have access point

a scan-enable pin of an untouched flop in a row slice, as on route 3
(``result_seen[31]``, runs/top_route3.rst). The stage's retry took the
flop's nets off and started the router again from its first iteration; that
second pass was stopped at its start, since it would have taken as long as
the first route and could meet the same error on another pin. The ECO has
now failed in the same way on both routes that reached it, so the route 6
database was finished without it (``TOP_FINAL_SOURCE=5_route``) for the
sign-off run below.

Neither the SE pin nor its net was among the repaired ones (the slew misses
are 512 buffer inputs and 371 flop D pins of the bus), which points to new
cells placed next to the flop rather than to a changed net. The ECO database
was not kept, so this was not checked.
The next attempt therefore cuts the ECO down instead of rerouting more: the
global-route stage repairs slew with a margin that covers the bus legs'
extracted coupling, and the passing bus's input ports get their hold
buffers before detailed routing, so that the ECO is left with a few nets.

Sign-off run
------------

``signoff run signoff/polar_top.toml -j 6 -D build=build/flow/polar_top_r6pre
--record`` on the route 6 database finished without the ECO (fill, names
and GDS as in ``make gds-top``), 1 h 21 min, commit 28eda2c:

::

   SIGNOFF FAIL polar_top (not signed off): 23 passed; failed: drc; open: ir, slack, clocks, electrical, constrained

===========  ===================================================================
Check        Outcome
===========  ===================================================================
drc          fails only because its pending row had nothing left to cover: the
             V6 markers of route 3 are gone with the 78 nm cut pitch of commit
             ceadfa0 (436 of 2,176 windows drawn); the row is removed
equiv, rtl   pass, with the partitions' scan inputs held low
lvs          pass
ir           VDD 6.70% (46.9 mV at x 23.4 um, y 169.8 um, the spine's west
             end), VSS 5.35%, against 1.8%
slack        setup +22.9 ps; hold -31.9 ps at SS on 49 endpoints, all from
             ``pass_in_data`` to the first bus stage; -12.7 ps at FF in shift
             (``scan_in[1]`` to the order FIFO)
electrical   892 pins over the slew limit at SS, 577 at TT, 418 at FF
clocks       88.3 ps of clock-pin slew at TT on 12 of 6,840 registers
             (``frame_skid`` leaves), against 60 ps
constrained  the scan outputs in func and mbist, as on route 3
power, grid, pass
gatesim,
mutants,
coverage
===========  ===================================================================

The IR figure is the first that the top's grid has given, since route 3's
run stopped on the unconnected north bumps. With 50 um tiles, the supply
pins of all eight partitions lie 34 to 36 mV down and the standard cells
between them 11 to 29 mV, so most of the drop is in the top grid between
the bumps and the partitions, not inside them. The grid needs more metal on
M8 and M9 or more via area into the partitions' rings; that is for the next
floorplan.

Flat timing (``scripts/flat_timing.sh --level top`` with this database's
netlist and SPEF, ``build/flat/top_r6pre``):

=====  =======  ==========  =========
Mode   Corner   Setup       Hold
=====  =======  ==========  =========
func   SS       +11.3 ps    -43.3 ps
func   FF       +221.3 ps   -6.1 ps
func   TT       +170.1 ps   -19.2 ps
shift  SS       +636.6 ps   -38.4 ps
shift  FF       +877.2 ps   -1.6 ps
shift  TT       +794.2 ps   -3.4 ps
mbist  SS       +11.3 ps    -43.3 ps
mbist  FF       +221.3 ps   -6.1 ps
mbist  TT       +170.1 ps   -19.2 ps
=====  =======  ==========  =========

The shift-mode hold misses at SS are the TAP's state and IJTAG control
flops on tck (``u_tap/ijtag_reset`` -38.4 ps). The sign-off run, with the
partitions as timing views, does not show them; the cause was not traced.

Layout
------

``runs/top_route6.png`` shows the routed database before fill (cells light
blue, partitions dark blue, M6 straps orange), drawn with
``flow/layout_boxes.tcl`` and ``flow/layout_image.py``.

Gate-level checks
-----------------

``scripts/gatelevel.sh --threads 8`` on route 6's final top netlist (no ECO)
with its SPEF and the final partition netlist (``build/gatelevel/top_r6pre``):

=====================  ==========================================================
Step                   Outcome
=====================  ==========================================================
scan shift             pass: 4 partition chains, 16 top chains (414 s)
BIST through the TAP   pass; with a faulty macro it fails as it must (partition 5,
                       macro sum, diagnosis bit 10), 1,427 s
power ratios           idle 7.05%, partial load 24.64% of full load (TT, standard
                       cells, passing bus quiet, estimate)
clock gating           partition 98.95%, top with partitions 98.10%, top's own
                       flops 93.00% (fails, 95% needed)
SLVT share             partition 19.58%, top with partitions 18.83%, top's own
                       cells 11.05%
=====================  ==========================================================

The top's own clock gating is the one failure; the RTL gates of commit
5750009 answer it and are measured on route 7 (runs/top_route7.rst).
