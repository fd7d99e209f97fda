Gate-level checks and hand-off views of route 9's final top
============================================================

These ran on route 9's final top after its four ECO rounds and the supply
trim (``6_final`` from ``5_trim``, commit d00ac69, runs/top_route9.rst) and
the signed-off partition of run part_outline1, with the recipes of ``make
gatelevel``, ``make handoff`` and ``make power-reports``. The gate-level
checks are those of ``make -j3 signoff`` at the release commit 1fab8be
(doc/release.rst). The same checks on round 2's top, at commit 3b5b714, gave
the same figures to the last digit shown, except where a figure of round 2
is given below. Figures that rest on the SRAMs' typical-only view or the
macro power figures are estimates.

Gate-level checks
-----------------

``make gatelevel`` (``scripts/gatelevel.sh`` on 3 threads, all 24 steps
passed, in 95 minutes beside the two sign-off runs and flat timing; 68
minutes on round 2's top with less beside it):

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - Scan shift, partition
     - 4 chains, 1,203 cycles, no mismatch and no unknown bit
   * - Scan shift, top
     - 16 chains, 3,542 cycles, no mismatch and no unknown bit
   * - BIST, partition alone
     - every macro passed its March test; with a faulty ``path2`` model the
       run fails and names it (diagnosis bit 2)
   * - BIST through the TAP, each partition alone
     - partitions 0 to 7 each pass, reached through their own segment
       insertion bit with the other seven closed; IJTAG paths of 8, 17, 29
       and 8 TCK cycles (all closed, its SIB open, its nested SIB open,
       closed again), so the closed partitions are bypassed
   * - BIST through the TAP, all eight
     - passes with every SIB open, paths of 8, 80, 176 and 8 TCK cycles
   * - BIST with a faulty macro
     - with faulty path-memory 5 and sum-memory models in partition 3 the
       run fails and names ``partition 3 reports macro sum faulty
       (diagnosis bit 10)``
   * - Power ratios (TT, standard cells, estimate)
     - idle 5.94% and partial load 23.79% of full load (at most 15% and
       40%); 4.355, 17.432 and 73.283 mW, every one of 1,582,156 pins
       annotated (round 2: 4.354, 17.431 and 73.282 mW)
   * - Clock gating
     - 98.95% of the partition's flops, 98.84% of the whole top's 37,361,
       97.06% of the top's own
   * - Vt mix
     - SLVT 19.72% of the partition's cells, 18.91% of the whole top's
       437,058, 10.33% of the top's own

The first top BIST step, which builds the gate-level bench, took 54 minutes
beside the sign-off runs (36 minutes on round 2's top);
each later BIST case ran in 1 to 4 s.

Hand-off views
--------------

``make handoff`` wrote GDS, LEF, Liberty at SS, TT and FF (one session a
corner, no driving cell on the clocks), netlist, SPEF and one stand-alone
SDC per mode for both levels under ``build/handoff/`` (13 minutes on round
2's top; on the final top it ran beside the sign-off run), and
``scripts/check_handoff.py`` read them back and passed:

==========  ===========================  ==============================
Level       Signal pins                  Clock to output, SS / TT / FF
==========  ===========================  ==============================
polar_part  157 in LEF, netlist and      201.0 / 140.4 / 106.0 ps
            each Liberty                 (``bist_clock_request``)
polar_top   1,296                        886.6 / 648.6 / 509.9 ps
                                         (``llr_tready``; round 2:
                                         886.5 ps at SS)
==========  ===========================  ==============================

Each Liberty loaded in sta and timed one input and one output path, and
each mode's SDC was read alone with its clocks (2 at the partition, 3 at the
top).

Floorplan
---------

``scripts/check_floorplan.tcl`` on the final partition database
(``DATABASE=build/flow/polar_part/6_final.odb``) passed: core 133.92 um
square at 54.3% utilisation, the macro columns and their orientation,
signal pins on the south edge on M5 at most with the supplies on M6 straps,
the routing layers, and four chains of 945 to 947 flops. The script covers the partition only.

``make check-floorplan-top`` (``scripts/check_top_floorplan.tcl``) on the
final top passed: eight partitions in two rows of four, each north partition
over its south neighbour, channels of 12.00 um between them and a spine of
12.00 um (at most 12 um). On a copy of that database with ``u_part1`` moved
5 um east it failed as it must, on a 17.00 um channel and on ``u_part5`` no
longer standing over ``u_part1``. The die is 616.68 x 325.08 um.

Power reports
-------------

``make power-reports`` (``scripts/power_reports.py``, 22 minutes, 38 on round
2's top) on the final
netlists, the top's typical SPEF and the partition SPEF on all eight
instances, at TT, with the activity of ``make gatelevel`` and one more
gate-level run with the passing bus toggling. Every one of 1,582,156 pins was
annotated in each run. All figures are estimates:

============================  ==============  ==============  ==============
Workload                      Standard cells  Macros          Total
============================  ==============  ==============  ==============
Idle                          4.355 mW        11.520 mW       15.875 mW
Partial load (2 of 8 busy)    17.437 mW       16.409 mW       33.846 mW
Full load                     73.285 mW       37.090 mW       110.375 mW
Full load, bus toggling (IR)  88.573 mW       37.090 mW       125.663 mW
============================  ==============  ==============  ==============

Idle is 5.94% and partial load 23.79% of full load in standard cells, with
the passing bus quiet (at most 15% and 40%). At full load the top's own
cells take 3.243 mW (2.559 mW of it in clock nets) and each partition 8.59
to 8.89 mW. The macro figures weight 2.0 and 0.15 mW (128x64) and 1.6 and
0.12 mW (256x32) by each macro's enable duty in the run: 18.68% and 14.57%
mean duty at full load. The fakeram Liberty view would give 193.5 mW for the
macros and is not used. The enable check (``tb/sram_enable_check.sv``, bound
into the RTL bench for the same workloads) found no enable without a write
or a used read: 0 of 305,625 enabled cycles at full load, 0 of 89,073 in
partial load and 0 of 0 in idle.
