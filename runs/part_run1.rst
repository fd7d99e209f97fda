Partition run 1: first placement of the full RTL
================================================

The partition RTL was synthesised by ORFS with LVT and SLVT, the stock
adder map off and ``-noabc``, and taken through our own floorplan, macro,
pin, power, global placement and repair stages (``make place-part``).
Clocks are ideal and the SRAM timing is the macros' typical view with a
10% derate, so every slack below is an estimate.

Synthesis
---------

Yosys gave 70,969 cells (6,683 of them buffers and ties, 5,087 flops) and
7,618 um2 of standard cells, about three times the plan's 24,000 cells
and 3,900 um2. SLVT cells are 26% of the total. The floorplan stage sized
the core at 157.68 um square for 54% after scan and repair, against the
plan's 123 um, so the top's die grows with it.

Global placement
----------------

The tool's own figure after timing-driven global placement::

    wns max -786.71
    tns max -871541.56

Every one of the worst endpoints was a scan-enable pin (``SE``) of a scan
flop or clock gate, reached from the ``scan_en`` port through a buffer
tree for about 10,000 pins. The flow's constraints time ``scan_en`` at
the core period, because it leaves the test pins free so that shift
paths get hold repair. In every sign-off mode ``scan_en`` is constant, and
it only changes between shift and capture on the 100 MHz shift clock.
We therefore time ``scan_en`` and ``test_mode`` over eight core periods in
the flow (``relax_test_pins`` in ``flow/setup.tcl``). The committed mode
constraints are unchanged.

With that change the same database reads ``wns max -695.10`` and ``tns
max -96808.02``. The remaining misses are all in the RTL:

=========  =====  =========  ===================================================================
Slack ps   Depth  Endpoints  Path
=========  =====  =========  ===================================================================
-695.1     56     80         ``g_path[*].u_path/leaf_llr`` to ``u_metric_sort/path_metric``
-272.0     36     64         ``u_codeword_memory`` read to ``u_soft_output/result_data``, ``low_half``
-246.6     38     83         ``u_metric_sort/ahead`` to ``u_metric_sort/survivor_metric``
-199.7     37     56         ``u_soft_output/metric`` to ``u_soft_output/gap``
-128.0     38     7          ``u_metric_sort/ahead`` to ``u_metric_sort/survivor_valid``
=========  =====  =========  ===================================================================

The first is the frozen-leaf update, which negates the leaf LLR, adds it
to the path metric, takes the minimum over eight paths, subtracts it and
saturates in one cycle (1,799 ps of arrival). The third and fifth are the
rank count and survivor multiplexer of the sort's last step. The soft
output paths combine a macro read (about 250 ps with the derate) with 36
levels of logic. None of these can be closed by the flow.

Repair
------

``repair_timing`` then took the worst path from -695 to -574 ps, mostly
by 1,294 swaps to SLVT::

    [INFO RSZ-0051] Resized 1475 instances: 181 up, 0 up match, 0 down, 1294 VT
    [WARNING RSZ-0062] Unable to repair all setup violations.

========================  ===========  ============
Figure                    Global       Placed
========================  ===========  ============
WNS, slow corner          -786.7 ps    -574.5 ps
TNS, slow corner          -871.5 ns    -74.7 ns
Worst hold, ideal clocks  not read     -7.1 ps
Design area               12,661 um2   12,683 um2
Utilisation               51%          51%
========================  ===========  ============

The global placement column is before the ``scan_en`` change and the
placed column after it. This run had no placement blockages over the
macro halos and set no routing layers, which ``check_floorplan.tcl``
reports on its database. Congestion was not measured.
