Partition at its 54% outline: floorplan to sign-off
=====================================================

The locked limits at RTL freeze add a goal on the partition's die area, 17,700
to 18,600 um\ :sup:`2`, which is the near-square outline at 54% utilization
of its routed cells and macros. Run part_signoff2 had 19,712 um\ :sup:`2` and
50.8% after routing, because the floorplan's growth factor of 1.10 (scan, tree
and repair on top of the synthesised cells) was nearly ten times what the
routed run measured: 6,033.8 um\ :sup:`2` of cells from 5,705.8 um\ :sup:`2`
synthesised and 276.3 um\ :sup:`2` of scan, a factor of 1.009. With 1.01 the
floorplan stage sizes the core at 133.92 um and the die at 136.08 um
(specification, Partition floorplan). ``make views-part gds-part`` then ran the
committed stages from the floorplan, with the same RTL, macro columns, pins and
grid.

ECO
---

The route stage ended clean and missed setup at SS by 10.0 ps, with hold at FF
+3.5 ps. Its ECO repaired on the extracted wires (72 hold buffers, 3 slew
buffers, 11 resized cells) and routed 222 nets again, and the router stopped in
its third pass:

::

   [ERROR DRT-1231] Pin g_path\[5\].u_path/node_out\[12\]$_DFFE_PP_/SE does not have access point

That flop had not been touched or moved, and neither had its neighbours. A
second detailed route in the same session, with the flop's nets unrouted,
started from none of the old wires (16,549 faults in its first pass) and stuck
at 182 faults, cut spacing on V4 and V5 and metal spacing between clock roots
and the rails, through 64 passes. The ECO now keeps its repair and new guides
as a stage of its own and routes in a new session through
``scripts/eco_route.sh``, which starts again with the stopping pin's nets
unrouted. With unchanged cells locked during legalisation, the first try
stopped on the same pin after two passes, and the second routed clean after
five passes.

That round left setup at -2.1 ps and hold at FF at -3.8 ps, because the repair
estimates the nets it changes from wire-load models. A second round on the
first round's extracted wires (one cell swapped, 5 hold buffers, 16 nets
routed again, clean after four passes) closed both.

======================  ============  ============  ============  ============
Figure                  Route         ECO round 1   ECO round 2   Sign-off
======================  ============  ============  ============  ============
setup WNS, SS           -10.0 ps      -2.1 ps       +2.4 ps       +2.4 ps
hold WNS, FF            +3.5 ps       -3.8 ps       +9.7 ps       +9.7 ps
DRC faults              0             0             0             clean
======================  ============  ============  ============  ============

Sign-off
--------

``signoff run signoff/polar_part.toml -j 6 --record`` on ``6_final.odb`` and
``6_final.gds`` (commit ceda5f5, 16 minutes):

::

   SIGNOFF PASS polar_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=========================  ==================  ==================
Figure                     part_signoff2       This run
=========================  ==================  ==================
die area                   19,712.2 um2        18,517.8 um2
core area                  19,110.3 um2        17,934.6 um2
cell area                  6,033.8 um2         6,072.4 um2
utilization with macros    50.8%               53.9%
setup slack, SS            +11.3 ps            +2.4 ps
hold slack                 +9.6 ps             +9.7 ps
wire length                386,389 um          406,729 um
power (TT, estimate)       32.65 mW            32.72 mW
IR drop, VDD / VSS         0.39% (estimate)    0.28% / 0.31% (estimate)
=========================  ==================  ==================

``make flat-timing-part`` (commit bcc6679) timed the partition flat in sta in
all nine mode and corner sessions, and every one passed: setup +2.4 ps at SS in
func and mbist, hold +9.7 ps at FF, shift setup over 5 ns.

``bash scripts/gatelevel.sh --threads 2`` on the final netlist passed all five
steps: the four chains (947, 947, 947 and 945 flops) shift without a
mismatch, the BIST passes and reports path memory 2 when its model is faulty
(diagnosis bit 2), 98.95% of flops are behind clock gates and SLVT is 19.72%
of cells.

``make build/handoff/polar_part/polar_part.lef`` then wrote the partition's
hand-off views from this database, and ``scripts/check_handoff.py`` read them
back and passed: 157 signal pins agree in the LEF, the netlist and each
Liberty, every Liberty times one input and one output path in sta, clock to
``bist_clock_request`` is 201.0, 140.4 and 106.0 ps at SS, TT and FF, and the
three mode SDCs read alone with their two clocks.

The hold slack keeps more than the 4 to 6 ps by which flat timing at the top
found hold inside a partition worse than the partition alone. The setup margin
is small, and the top's flat timing must show it unchanged. DRC ran on 40 of
196 windows, as in every run. The picture is ``runs/part_outline1.png``.
