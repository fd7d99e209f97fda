Top route 7: the gated top RTL through the clock tree
=====================================================

Route 7 takes the top RTL of commit 5750009, whose new clock gates raise the
top's own gated flops from 93.00% to 97.08% (``scripts/clock_gating.py`` on
``1_synth.v``: 131 clk, 63 tck and 6 reg_clk flops left on free clocks), through
synthesis, floorplan, placement and clock tree with route 6's recipe
(``make cts-top``). The tree stage's estimate:

===========================  ============
Figure                       Route 7
===========================  ============
setup WNS, SS                +7.9 ps
hold WNS                     -8.1 ps
hold buffers                 6,649
pins over the slew limit     26
area (outside partitions)    163,257 um2
===========================  ============

The worst slew pins are the scan-enable inputs of the passing bus's second
stage and of a row slice's new handshake gate (474 ps on a clone of
``u_control_gate``), left to the repair at global routing. Global and
detailed routing have not been run on this database.
