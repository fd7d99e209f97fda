Partition run 3: placement timing met with the pipelined RTL
============================================================

Run 3 took the partition RTL after the sort, soft-output, PE and
sequencer paths of runs 1 and 2 had been pipelined and the list size set
to 6, through ``make place-part``. The only flow change was a full TNS
repair after placement (``repair_timing -repair_tns 100``), because run 2
had left most of the sequencer's 835 failing endpoints untouched. Clocks
are ideal and the SRAM timing is a typical view with a 10% derate, so the
slacks are estimates.

Yosys gave 50,171 cells (4,616 buffers and ties, 3,822 flops). With six
paths the partition holds eight 128x64 macros, four in each column, and
the floorplan stage sized the core at 138.24 um square from 5,701 um2 of
standard cells and 3,592 um2 of macros. Scan replacement turned 3,793
flops into scan flops and left the 29 ``tck`` flops alone. The chains
hold 949, 949, 949 and 946 flops.

The global placement report reads ``wns max 0.00`` and ``tns max 0.00``.
After repair the worst setup path is a sequencer leaf register to a path
memory address, at the slow corner::

    Startpoint: u_sequencer/leaf[1]$_DFFE_PP_
    Endpoint: g_path_memory[3].u_memory/u_macro
             48.4   slack (MET)

A global route of the placed database reported no overflow::

    Total          2988037        639332           21.40%             0 /  0 /  0

=========================  ===========  ============
Figure                     Run 2        Run 3
=========================  ===========  ============
Cells after synthesis      66,535       50,171
Core side                  153.36 um    138.24 um
WNS, slow corner           -610.8 ps    +48.4 ps
TNS, slow corner           -111.4 ns    0
Worst hold, ideal clocks   +1.3 ps      -2.8 ps
Global-route overflow      0            0
Design area                12,301 um2   9,493 um2
Utilisation                52%          49.7%
SLVT share                 not read     20.7%
=========================  ===========  ============

The placement target of -0.059 ns is met with 107 ps to spare, before
the clock tree. ``scripts/check_floorplan.tcl`` passes on the placed
database.

The CI stage check (``flow/part/check.tcl``) failed on this run's
globally placed database with 3,834 findings, every one a supply pin
without a net (``g_path[1].u_path/place2587/VSS has no supply``) and
``PSM-0069`` on both grids. The buffers that timing-driven global
placement inserts have no supply connections, and unlegalised cells do not
sit on the rails. The global placement stage now legalises and runs
``global_connect`` before it saves its database. No clock tree, routing
or sign-off check was run.

.. image:: part_run3.png
   :width: 400

The picture (``make image-part``) shows the placed partition: standard
cells grey, SRAMs blue and the M6 supply straps orange, north up.
