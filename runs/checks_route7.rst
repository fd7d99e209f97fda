Hand-off scripts on route 7's final netlists
=============================================

The power reports, the BIST through each partition's SIB and the hand-off views
were first built on route 7's final top (without its ECO) and the partition of
run part_signoff2, the last layouts with a full sign-off run at the time. The
design has since moved to the 54% partition outline, so every figure here
belongs to route 7 and is an estimate where it rests on the SRAMs' typical
view or the macro power figures.

Power reports
-------------

``scripts/power_reports.py`` (commit 584e9a7, the recipe of ``make power-reports``)
ran on the final top of route 7 (its netlist and typical SPEF, sign-off commit f8a25fc)
and the partition of run part_signoff2 (netlist and typical SPEF on all eight
instances), at TT in sta. The idle, partial and full-load activity is the
SAIF that ``scripts/gatelevel.sh`` wrote for route 7, whose logic netlists match
these two files byte for byte. The full-load run with the passing bus toggling was
simulated for this report with the same bench (commit e1aac94). Every pin of the
1,588,683 was annotated in each run, and the sums by level agree with sta's own
groups to within 0.1% (sta adds its groups in single precision).

Standard cells, passing bus quiet:

.. list-table::
   :header-rows: 1

   * - Workload
     - Top's own cells (mW)
     - Partitions (mW)
     - Clock network (mW)
     - Leakage (mW)
     - Standard cells (mW)
     - Against full load
   * - Idle
     - 2.900
     - 1.721
     - 2.688
     - 1.771
     - 4.621
     - 6.38% (limit 15%)
   * - Partial load (partitions 0 and 1)
     - 3.191
     - 14.317
     - 7.679
     - 1.660
     - 17.508
     - 24.16% (limit 40%)
   * - Full load
     - 3.519
     - 68.947
     - 28.737
     - 1.280
     - 72.465
     -
   * - Full load, bus toggling (IR)
     - 18.811
     - 68.949
     - 29.672
     - 1.270
     - 87.760
     -

Macro power is an estimate from the macro figures (128x64: 2.0 mW enabled,
0.15 mW disabled; 256x32: 1.6 and 0.12 mW), weighted by the ce_in duty that the
SAIF gives for each macro:

.. list-table::
   :header-rows: 1

   * - Workload
     - 128x64 mean duty
     - 256x32 mean duty
     - Macros (mW, estimate)
     - Total with standard cells (mW, estimate)
   * - Idle
     - 0.00%
     - 0.00%
     - 11.520
     - 16.141
   * - Partial load
     - 3.52%
     - 3.07%
     - 16.409
     - 33.917
   * - Full load
     - 18.68%
     - 14.57%
     - 37.090
     - 109.556
   * - Full load, bus toggling (IR)
     - 18.68%
     - 14.57%
     - 37.090
     - 124.850

The enable check (``tb/sram_enable_check.sv``) ran bound into the RTL top bench
for the same four workloads and found no macro enable without a write or a used
read: 0 of 0 (idle), 0 of 89,073 (partial), 0 of 305,625 (full, both bus
settings). The longest wait from a read to its capture was 11 cycles.

In idle the top's own clock network (2.622 mW) is more than half of the
standard-cell power, and the passing bus adds 15.3 mW at the top in the IR run.

Not checked: the activity windows hold one frame per partition, so a single
channel buffer's duty depends on where its frames fall (0% to 35.6% for the
128x64 macros at full load). The macro figures are typical-only estimates and
the fakeram Liberty power (193.5 mW at full load) is not used.

BIST through each partition's SIB
---------------------------------

``scripts/gatelevel.sh --threads 3 --steps bist`` (commit 3a87542) on the same
two netlists ran each partition's BIST reached through its own segment
insertion bit with the other seven closed, then all eight together, and a run
with faulty path-memory 5 and sum-memory models in partition 3. All 13 steps
passed, and the fault run failed as it must with ``partition 3 reports macro
sum faulty (diagnosis bit 10)``. The IJTAG path, measured in TCK cycles with a
marker bit, was 8 with every SIB closed, 17 with one partition's SIB open, 29
with its nested SIB open as well, and 80 and 176 with all eight open, so the
closed partitions are bypassed. Building the gate-level bench took 25 minutes
and about 14 GB, and each case then ran in 1 to 3 s.

The RTL bench's ``tap_bist`` run does the same for partitions 3, 0 and 7 alone
and then all eight, and ``tap_bist_fault`` names partition 3's faulty
macros; both pass under ``signoff run signoff/polar_top.toml --only bench``.
Simulated time grew from 45 to 104 us and from 14 to 49 us.

Hand-off views
--------------

``make handoff`` (commit 41f65f0) on the same databases wrote GDS, LEF, Liberty
at SS, TT and FF (one session a corner, no driving cell on the clocks), the
netlist, SPEF and one stand-alone SDC per mode for both levels, in 12.5 minutes
at 2.5 GB. ``scripts/check_handoff.py`` read them back and passed:

==========  ======================  ====================================
Level       Signal pins             Clock to output, SS / TT / FF
==========  ======================  ====================================
polar_part  157 in LEF, netlist     214.3 / 149.3 / 112.5 ps
            and each Liberty
polar_top   1,296                   978.2 / 718.2 / 567.0 ps
                                    (``llr_tready``)
==========  ======================  ====================================

The check failed as it must on six bad views made for it: a Liberty without
``frame_in_valid``, a LEF pin of the wrong direction, a fast Liberty with the
slow corner's figures, a netlist bus one bit short, an SDC that still sources
the sign-off kit's procedures, and an SDC with a reference register that does
not exist. Each SDC's port budgets count from the register nearest the mean
clock arrival, named in the file; it lay within 1.2 ps of the mean at every
corner. Not checked: the top's SPEF is one extraction under each corner's name,
since the kit has one set of extraction rules, and the Liberty test times one
port path with a 20 ns clock, so it shows that a path is timed, not that the
budgets are met.
