Partition route 1: clock tree to GDS and the first full sign-off
================================================================

Route 1 took the placed partition of run 4 (``3_place.odb``, from the
committed RTL) through ``make cts-part route-part gds-part views-part`` and
then ran ``signoff run signoff/polar_part.toml -j 5`` on ``6_final.odb``
and ``6_final.gds``. Every figure below rests on the SRAMs' typical-only
view with its 10% derate, so the timing figures are estimates.

Clock tree
----------

The tree is built from BUFx12 cells, with the clock wires estimated on M5.
The tree builder found the fourteen clock gates and eleven free flops on
``clk`` and built a subtree under every gate, balanced against the others::

    [INFO CTS-0011]  Clock net "clk" for macros has 14 sinks.
    [INFO CTS-0011]  Clock net "clk_regs" for registers has 11 sinks.

The ten SRAM clock pins are taken off ``clk`` before the tree and hung on
the ungated net nearest to each SRAM afterwards. There they were clocked
about 140 ps ahead of the flops, which cost the write paths (for example
``u_metric_sort/clone`` to ``g_path_memory[2]`` ``ce_in``, a deep path
through the sequencer and pointer table) their setup margin, while the read
paths kept 380 to 850 ps. ``cts.tcl`` therefore puts BUFx4f cells in front
of each SRAM clock pin until it is 30 ps ahead of the mean flop arrival
at the slow corner. We compared three leads on the same tree:

=================================  ==============  ==============
SRAM clock lead over mean flop     Setup WNS       Hold buffers
=================================  ==============  ==============
140 ps (gate level, no delay)      +7.4 ps         1,454
60 ps                              +9.9 ps         1,370
30 ps                              +5.0 ps         1,194
30 ps, 20 ps setup margin          +32.0 ps        1,194
=================================  ==============  ==============

The slacks are after post-tree repair on placement parasitics. Most hold
buffers are on scan paths between flops of different gated branches. At
the slow corner the flops are clocked 249 to 331 ps after the port (mean
303 ps), and the sequencer branch has the widest spread (249 to 320 ps).

Routing
-------

Global routing on M2 to M6 ended without overflow after repair::

    Total          2169651        657807           30.32%             0 /  0 /  0

Setup read +2.2 ps and hold +10.0 ps on global-route parasitics, so
detailed routing went ahead. It took 16,000 markers in its first pass,
2,389 in the second and ended clean::

    [INFO DRT-0199]   Number of violations = 0.

Unlike the runs the kit's notes describe, setup did not recover after
detailed routing. On extracted parasitics the slow corner misses by
8.8 ps, and the flow's own figure equals sign-off's to the picosecond.
Fill uses FILLER cells of both flavours (297,734 instances), and the GDS is
streamed by the flow's KLayout merge with the SRAMs as empty cells.

=========================  ============  ============  ==============
Figure                     Clock tree    Global route  Detailed route
=========================  ============  ============  ==============
Setup WNS, SS              +32.0 ps      +2.2 ps       -8.8 ps
Setup TNS, SS              0             0             -14.8 ps
Worst hold                 +5.9 ps       +10.0 ps      +3.2 ps (FF)
Overflow                   not run       0             0
Router markers             not run       not run       0
Design area                9,685 um2     9,693 um2     9,693 um2
=========================  ============  ============  ==============

Sign-off
--------

The run ended with::

    SIGNOFF FAIL polar_part (not signed off): 25 passed; failed: structure, slack, electrical, record

Routing, DRC (0 markers beyond the stock rules), LVS, grid, IR drop
(0.39%, against 0.6%), clocks (clock-pin slew 52 ps, port skew 53 ps),
power (32.7 mW), equivalence, gatesim, mutants and the frame-cycle goal
(7,038 cycles) passed. These failed:

``slack``. Four endpoints miss in the functional and BIST modes at SS::

    fail setup/func/SS: -0.008816 ns (at least 0), g_path[2].u_path/leaf_llr[0]$_DFFE_PP_/QN to u_metric_sort/path_metric[55]$_SDFFE_PP0P_/D; 4 of 8283 endpoints miss, by 0.01482 ns in all

These are the leaf LLR to path-metric paths of the sort, which were
already the tightest flop paths after the tree (+32 ps). Global-route
repair brought them to +2 ps and extraction took another 11 ps.

``electrical``. Up to 16 pins exceed the library's 320 ps transition,
the worst at FF::

    fail slew/func/FF: 16 pins over; worst g_path[3].u_path/_3266_/A2 0.3401 ns (at most 0.32)

They sit on two nets in ``g_path[3]`` and on the buffer pair
``place2537``/``place2538``, whose routed wires are longer than the
estimates that ``repair_design`` sized them for.

``structure``. Two inputs are not read by the netlist::

    fail unread_input: 2 unread inputs not listed under [[allow]] what = "unread_input": frame_in_last, test_mode

This is a property of the RTL, not of the layout. Either the partition
reads them or the sign-off configuration lists them with a reason.

``record``. ``runs/signoff.csv`` has no row for the partition yet. It is
written by a run with ``--record`` once the figures are final.

Routed ECO
----------

``flow/part/eco.tcl`` now stands between routing and fill. It reads the
routed database with its extracted SPEF at both corners, runs
``repair_design`` and setup and hold repair, legalises, destroys the wires
of every net on a new, resized or moved cell (251 nets) and routes them
again. It added 3 slew buffers and 87 hold buffers and swapped 19 cells to
SLVT. Detailed routing ended clean after four passes (638, 178, 145 and 0
markers). ``signoff run signoff/polar_part.toml -j 6 --only
slack,electrical,routing,clocks,placement,equiv`` on the new
``6_final.odb`` and ``6_final.gds`` passed all six checks:

=========================  ===============  ===============
Figure                     Before the ECO   After the ECO
=========================  ===============  ===============
Setup WNS, SS              -8.8 ps          +11.3 ps
Setup TNS, SS              -14.8 ps         0
Worst hold (FF)            +3.2 ps          +9.6 ps
Pins over the slew limit   16 (FF)          0
Router markers             0                0
Clock-pin slew, TT         52.1 ps          52.0 ps
Port skew                  53.1 ps          53.3 ps
Design area                9,693 um2        9,700 um2
=========================  ===============  ===============

The ECO database has not had a full sign-off run. DRC, LVS, grid, IR,
power, gatesim and the other checks passed on the database before the
ECO only, and ``structure`` and ``record`` still fail as above.

Not checked here: the views in ``build/flow/polar_part/views`` were
written from the database before the ECO and not read by the top, and no flat timing across the partition
boundary was run.
