Release 1.0 runs
================

These ran at commit 1fab8be in a clean clone whose ``build/`` folder was the
one that had built both levels (doc/release.rst). The content stamps held
every flow stage current, so no flow stage ran.

``make -j3 signoff NUM_CORES=4`` took 2 h 10 min beside the two release runs:

.. code-block:: text

   SIGNOFF PASS polar_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS polar_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   polar_top  func     slow            2.4       14.7      437      8314 pass
   polar_top  func     fast          259.4        8.9      441      8359 pass
   polar_part func     slow            2.4       23.9       47       968 pass
   polar_part func     fast          253.8        9.7       46       965 pass
   PASS bist-top-all (4 s)
       BIST PASS: every partition with every SIB open, every macro passed its March test, IJTAG paths of 8, 80, 176, 8 TCK cycles, 3 s
   PASS bist-top-fault: failed as it must (3 s): BIST FAIL: partition 3 reports macro sum faulty (diagnosis bit 10), 3 s

The flat-timing lines above are the func sessions at SS and FF. The other
seven of each level passed too, and so did the other 22 gate-level steps.

``signoff run signoff/polar_part.toml --release -j 3``:

.. code-block:: text

   figures: bench_frame_cycles=7038 synth_cells=50288 die_area_um2=18518 ... setup_slack_ns=0.002371 hold_slack_ns=0.009723
   SIGNOFF PASS polar_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``signoff run signoff/polar_top.toml --release -j 4``:

.. code-block:: text

   figures: bench_throughput_mbps=989.8 ... die_area_um2=2.0047e+05 ... power_mw=280.53 period_ns=1.176 setup_slack_ns=0.054741 hold_slack_ns=0.00946
   SIGNOFF PASS polar_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both release runs compared their figures with ``runs/signoff.csv`` (record
passed) and checked the project's copies of the locked limits (lock passed).
The antenna check has no rules in the kit, and no ``[[fault]]``,
``[[rebuilt]]`` view or frozen file is configured.
