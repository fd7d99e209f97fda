Top run 1: first placement with the partition's placed views
============================================================

The top was synthesised with the partition as a hardened block, whose
abstract and timing views were written from the placed partition of run 2
(no clock tree), and placed by ``flow/top/floorplan.tcl`` and
``flow/top/place.tcl``. The die came out at 694.44 x 363.96 um, because
the partition is 155.52 um square in that run instead of the plan's
123 um. Clocks are ideal, and the partition views carry an unbuffered
clock pin (375 fF) and no tree, so hold at the top is not meaningful yet
and every slack is an estimate.

Three tool problems decided the placement script:

* A fence (``dbRegion``) for each passing-bus stage made the global placer
  diverge at its first iteration (``GPL-0304``, region utilisation read
  as -0.091%), and detailed placement could not legalise into it
  (``DPL-0017``). The stages' flops and clock gates are now moved to their
  crossings after global placement and legalised there without a region.
* Placement blockages over the spine left taps in rows that detailed
  placement then rejected (``DPL-0004 Placed in rows check failed
  (375)``). The spine rows are now cut between the crossings, which is
  what the floorplan intends, and the blockages are gone.
* ``scan_en`` reached the partitions' scan-enable pins at the core period
  (``-1903.385`` at ``u_part7/scan_en``). The top now relaxes the test
  pins in the flow as the partition does.

After repair the only failing paths are the passing-bus legs:

=========  =====  =========  ===============================================
Slack ps   Cells  Endpoints  Path
=========  =====  =========  ===============================================
-467.1     12     142        ``u_pass_stage2`` to ``pass_out_data``
-205.0     8      30         ``pass_in_data`` to ``u_pass_stage1``
-51.2      9      4          ``u_pass_stage1`` to ``u_pass_stage2``
=========  =====  =========  ===============================================

The bus pins were spread over 222 um of each edge, so the outer legs ran
up to 110 um north or south of the spine besides the 170 to 180 um along
it. The next run keeps the bus pins within 36 um of the spine.

=========================  ===========
Figure                     Placed
=========================  ===========
WNS, slow corner           -467.1 ps
TNS, slow corner           -40.4 ns
Worst hold, ideal clocks   -392.7 ps
Design area                197,638 um2
Utilisation                79%
=========================  ===========

The top has no scan stitching and no power grid yet, and its placement
took 11 minutes, most of it in detailed placement of repair buffers that
the global placer had left over the partitions.
