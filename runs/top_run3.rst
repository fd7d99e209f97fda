Top runs 2 to 4: bus stages seeded before placement, grid and scan
=================================================================

Run 2 kept the partition views of run 1 and only narrowed the bus pins to
36 um either side of the spine. The outer legs still failed by the same
amount (``-386.957`` at ``pass_out_data[280]`` after repair). The path
showed why::

    u_pass_stage2/out_data[280]$_DFF_P_   522.18  180.90   (flop, third crossing)
    wire10662                             355.70  162.00   (repair buffer, second crossing)
    wire4772                              684.23  165.78   (repair buffer, east margin)

Global placement had put the stage-2 flops near the second crossing and
buffered their legs from there. Moving the flops to the third crossing
afterwards left the buffers behind, so each leg ran back west and then
east again, through eleven buffers. Run 3 therefore moves each stage's
flops and clock gate to its crossing before global placement and holds
them there (``FIRM``), so the placer's repair buffers the legs from the
right place. Detailed placement legalises them afterwards.

Run 3 also used the views of partition run 4 (140.40 um square, so a die
of 633.96 x 333.72 um) and the top's power grid: M1 and M2 rails in the
top's rows, M7 straps every 10.8 um that cross the partitions' M6 straps,
M8 pairs every 25 um, and an M9 pair beside each bump column. Both grids
pass ``check_power_grid`` (without terminals, since the bumps are
sign-off's sources). The top netlist was the one synthesised for run 1,
because the top RTL of that hour did not synthesise (see below).

========================  ============  ============  ============
Figure                    Run 1         Run 2         Run 3
========================  ============  ============  ============
WNS, slow corner          -467.1 ps     -387.0 ps     +47.2 ps
TNS, slow corner          -40.4 ns      -29.9 ns      0
Worst hold, ideal clocks  -392.7 ps     not read      -304.3 ps
Global-route overflow     not read      not read      0
Design area               197,638 um2   not read      161,242 um2
Placement time            11 min        10 min        5 min
========================  ============  ============  ============

A global route of run 3 left M7 almost unused (0.31%) and M2 at 21%.
The hold figures come from partition views written before any clock
tree, whose clock pin is one unbuffered net of 375 fF, and are not
meaningful until the partition has a tree.

.. image:: top_run3.png
   :width: 500

Partitions are blue, the top's cells grey, north up.

The top RTL changed during these runs so that ``row_slice`` keeps its
three result entries in an unpacked array written from three gated
clocks. Yosys leaves that as a memory it cannot map::

    Warning: Cell row_slice$polar_top.u_north_chain.g_column[0].u_slice.result_entry is an unmapped internal cell of type $mem_v2.
    ERROR: Found 8 problems in 'check -assert'.

Once the entries were kept as one packed register, the top synthesised
again (21,320 cells with the eight partitions) and its early check
passed lock, exceptions, constrained and sdc. Runs 3 and 4 were placed
from the earlier netlist.

Run 4 added scan to the top. The register port's 81 flops form chain 15
alone, because the chains carry no lock-up latches, and chains 0 to 14
take 362 to 373 of the top's core flops each and then two or three of the
partitions' 32 chains. The TAP's 71 ``tck`` flops stay unscanned. The
first attempt put only 7 flops in chain 15: odb escapes the brackets in
an instance name (``request_wdata\[29\]``) and the timer does not, so the
names are now compared without them. With scan the worst setup slack is
+17.1 ps, hold -298.1 ps (same caveat as above), 161,931 um2 and no
global-route overflow.
