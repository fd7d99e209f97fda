List size from the trial synthesis
==================================

The plan builds the list at eight paths and accepts six to eight once trial
synthesis reports. We synthesised the partition at each list size with a
flat Yosys run (``abc -D 1176`` on the ASAP7 LVT slow-corner Liberty, macros
and the ICG as black boxes, no scan, buffering or clock tree), and through
the flow's own synthesis at eight and at six paths.

=========  ============  =========  ==============  =====================
LIST_SIZE  Yosys cells   Flops      Yosys area um2  Flow synthesis cells
=========  ============  =========  ==============  =====================
8          46,144        4,479      4,942           70,969 (part_run1)
7          38,338        3,979      4,159           not run
6          31,509        3,483      3,476           50,171 (part_run3)
=========  ============  =========  ==============  =====================

The flow's synthesis (``-noabc``, no adder map) gives 1.5 to 1.6 times the
Yosys count, because it keeps the adders and comparators as wide gate
trees for speed. The plan's estimate is 24,000 cells a partition and the
ceiling 48,000. Six paths is nearest the estimate, so ``LIST_SIZE``
defaults to 6, and the partition holds six path memories, two channel
buffers and the two 256x32 memories (ten macros, 80 at the top).

Most of the area scales with the square of the list size, since the
crossbar from the path memories into the PEs is ``LIST_SIZE`` by
``LIST_SIZE`` words of 64 bits, and the sort compares every pair of the
``2 x LIST_SIZE`` candidates. The decode time does not depend on it: the
partition bench gives ``frame_cycles`` 7,038 at both sizes.

After the change the partition bench passes all 11 runs
(``signoff run signoff/polar_part.toml --only design,bench``) and the top
bench all 12 runs, with ``throughput_mbps`` 989.8.
