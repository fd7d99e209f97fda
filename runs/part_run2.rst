Partition run 2: placement with macro blockages and relaxed test pins
=====================================================================

Run 2 took the partition RTL as it stood after the first pipelining
changes through ``make place-part`` with three flow changes from run 1:
placement blockages over the 2.16 um macro halos, the routing layers
(M2 to M6) stored in the database, and ``scan_en`` and ``test_mode``
timed over eight core periods in the flow. Clocks are ideal and the SRAM
timing is a typical view with a 10% derate, so the slacks are estimates.

Yosys gave 66,535 cells. The floorplan stage counted 7,273 um2 of standard
cells besides 4,314 um2 of macros and sized the core at 153.36 um square.
After scan replacement (4,424 flops, 29 ``tck`` flops left unscanned),
the four chains hold 1,106 flops each.

The worst paths after repair, from ``report_checks`` at the slow corner:

=========  =====  =========  ===================================================================
Slack ps   Cells  Endpoints  Path
=========  =====  =========  ===================================================================
-610.8     54     80         ``g_path[*].u_path/leaf_llr`` to ``u_metric_sort/path_metric``
-306.5     38     64         ``u_codeword_memory`` read to ``u_soft_output/result_data``, ``low_half``
-199.4     41     56         ``u_soft_output/metric`` to ``u_soft_output/gap``
-143.2     40     84         ``u_metric_sort/ahead`` to ``u_metric_sort/survivor_metric``
-106.1     31     835        ``u_sequencer/leaf`` to the path units' LLR and node registers
-75.6      31     30         ``u_psum/g_count`` to ``g_path[6].u_path/node_out``
=========  =====  =========  ===================================================================

The first four are logic depth in the RTL, as in run 1. The sequencer
paths fan out from the middle of the partition to all eight path units,
whose registers sit beside their memories in the two columns, so about
a third of their delay is wire and buffering. ``repair_timing`` with
``-repair_tns 20`` worked on 227 of 1,139 failing endpoints::

    [INFO RSZ-0051] Resized 1923 instances: 322 up, 0 up match, 0 down, 1601 VT
    [WARNING RSZ-0062] Unable to repair all setup violations.

A separate global route of the placed database reported no overflow
(M2 45%, M3 39%, M4 18% used)::

    Total          3680428        878286           23.86%             0 /  0 /  0

=========================  ===========  ============
Figure                     Global       Placed
=========================  ===========  ============
WNS, slow corner           -745.1 ps    -610.8 ps
TNS, slow corner           -132.6 ns    -111.4 ns
Worst hold, ideal clocks   not read     +1.3 ps
Global-route overflow      not read     0
Design area                12,262 um2   12,301 um2
Utilisation                52%          52%
=========================  ===========  ============

Timing-driven global placement took 10 minutes of the 19-minute run,
most of it in the resizer's virtual repair between its two timing
iterations. No clock tree, routing or sign-off check was run.
