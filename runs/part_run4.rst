Partition run 4: supplies connected before the CI checks
========================================================

Run 4 took the partition RTL of the same list size as run 3, with the
sequencer's broadcast controls registered per path, through ``make
place-part``. The global placement stage now legalises its cells and runs
``global_connect`` before it saves ``3_1_global.odb``, so that the buffers
added by timing-driven placement reach the rails. Slacks rest on ideal
clocks and the SRAMs' typical view, so they are estimates.

The CI stage check then passes on the globally placed database::

    flow checks passed: 10 macros, constraints and supplies

and each of its failure conditions was seen to fail once, on a copy of
that database or its constraints:

==============================================  ===========================================================
Fault put in                                    What the check printed
==============================================  ===========================================================
an input named ``frame_valid`` in the SDC       ``port 'frame_valid' not found`` and the stage stops
``result_valid`` left out of the outputs        ``There is 1 unconstrained endpoint``
partial-sum memory moved onto the codeword one  ``u_codeword_memory/u_macro overlaps u_sum_memory/u_macro``
one flop's VDD pin disconnected                 ``clock_request$_SDFF_PN1_/VDD has no supply``
==============================================  ===========================================================

``scripts/check_floorplan.tcl`` passes on the same database (core 138.24 um
square, 49.4% before the tree, four chains of 947, 947, 947 and 945
flops). It failed on run 1's database, which set no routing layers, and
on a copy of run 3's with the west channel buffer turned to R0::

    FAIL: g_channel_buffer\[0\].u_buffer/u_macro (R0) is not on a column edge facing inward

``signoff run signoff/polar_part.toml --early`` on ``3_1_global.odb``
passed lock, placement (taps), constrained, exceptions and sdc.

=========================  ===========  ============
Figure                     Run 3        Run 4
=========================  ===========  ============
WNS, slow corner           +48.4 ps     +32.9 ps
Worst hold, ideal clocks   -2.8 ps      -0.5 ps
Global-route overflow      0            0
Design area                9,493 um2    9,451 um2
Utilisation                49.7%        49%
SLVT share                 20.7%        20.1%
=========================  ===========  ============

No clock tree, routing or full sign-off run was made.
