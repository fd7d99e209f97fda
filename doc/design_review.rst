Design review
=============

The plan was reviewed against the requirements by readers who had no part in it,
working concrete cases through it. DR1 to DR7 came from that review and DR8 to
DR10 from a later reading of the plan and the requirements. The plan was changed
as stated in each row, and the last column names the test or run that covers the
fix. Whether that test passes is recorded with the runs, not here.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - DR1
     - N = 1024, K = 512, two information bits in a row. The loop table had six
       cycles and the next leaf's g needed one more, so an information leaf cost
       seven cycles against five budgeted, and a frame 7,768 to 8,280 cycles.
     - high
     - Five-cycle loop with the macro read going through the crossbar straight
       into the processing element registers. At a left leaf the free elements
       form the sibling's LLR for both bit values, selected in cycle 4.
     - Assertion on every information leaf that the loop takes at most six
       cycles. The model's count for the worst mask, and ``FIGURE
       frame_cycles`` from partition bench run ``workload``.
   * - DR2
     - The g after u(255) needs the left subtree's combined partial sums, all
       depending on u(255), plus stored halves: 127 port cycles against 96.
       About 510 cycles per frame were not budgeted.
     - high
     - The model counts every port cycle of every macro, and the partial-sum
       organization (registers for low stages, codeword memory as a second bank
       while free) is chosen there to meet 7,600.
     - Port-cycle report of ``python3 model/schedule.py`` for the worst mask,
       and ``frame_cycles`` in partition bench run ``workload``.
   * - DR3
     - A passing-bus beat followed by ``pass_in_valid`` low. The gate closes with
       the valid flop still 1, so the next stage reloads the beat every cycle. In
       reset the valid flops are never clocked and ``pass_out_valid`` is unknown.
     - high
     - Valid flops on the free clock with a synchronous reset. Only the data
       flops are gated, by the valid entering their stage.
     - Top bench run with single beats, gaps and bursts, checking that
       ``pass_out`` equals ``pass_in`` two cycles later and never repeats. The
       four-state run after reset.
   * - DR4
     - Frames 1 to 16 fill a 16-entry order FIFO, a short frame finishes and
       returns its credit, and frame 17 is dispatched into a full FIFO. Results
       leave out of order with wrong tags, or a result is never read.
     - high
     - 32 entries, since eight partitions hold up to four frames each, and
       ``llr_tready`` held low before a descriptor while the FIFO is full.
     - Top bench run mixing N = 1024 and N = 64 frames with ``soft_tready`` low
       for longer than a decode, checking order, tags and that no frame is lost.
   * - DR5
     - ``trst_n`` held low with ``tck`` parked, then ``rst_n`` pulsed. TAP state,
       IR, SIBs and ``run`` keep their power-up values, so
       ``bist_clock_request`` is unknown and a ``run`` of 1 would test live
       buffers.
     - high
     - The unscanned ``tck`` registers reset asynchronously from ``trst_n``,
       which is asserted at power-up with ``rst_n``.
     - Four-state run with ``tck`` parked. Top bench run that resets the TAP
       alone in mid-traffic and checks that decoding is undisturbed.
   * - DR6
     - The flag of u(600) is in channel word 75, but flags were read only at the
       root. A buffer released once its LLRs were used would be overwritten by
       the next frame while its flags are still needed.
     - medium
     - Flags are read eight at a time into a flag register in idle buffer
       cycles, and the buffer is released only after the last leaf.
     - Partition bench run ``early_load``, in which the next frame loads as
       early as the partition allows, with masks whose upper halves differ
       between frames.
   * - DR7
     - Reset release drops the "in reset" term of a partition's clock gate, so
       the partition stays in reset until the dispatcher first opens the gate,
       three cycles before its first channel word, or deadlocks waiting for
       ``frame_in_ready``.
     - medium
     - ``clock_request`` resets to 1, so the partition keeps its clock through
       the release until it is idle.
     - Top bench run that releases ``rst_n`` and sends a frame to every
       partition from the first cycle that ``llr_tready`` allows.
   * - DR8
     - ``reg_rst_n`` falls just before a ``reg_clk`` edge. With asynchronous
       assertion the reset reaches some address and data flops of a write before
       the edge and the request flop after it, so the core performs the write
       with some bits cleared.
     - high
     - Every reset synchroniser of scanned logic asserts and releases
       synchronously (two plain flops, timed). The flops holding a request's
       address, data and write bit have no reset.
     - Top bench runs ``regport`` and ``resets``, with ``reg_rst_n`` in the
       middle of an access.
   * - DR9
     - ``rst_n`` alone during a BIST gives the dispatcher its credits back while
       ``run`` is still 1, and the BIST restarts over frames being loaded. A
       BIST started while a frame is held overwrites it.
     - high
     - A BIST starts on a rising edge of the synchronised ``run``, whose edge
       detector resets to "already seen", and only when the partition holds no
       frame or unread result. ``frame_in_ready`` is low while a BIST is pending
       or running.
     - Partition bench run ``bist_reset`` and top bench run ``bist_reset``.
   * - DR10
     - A release synchroniser on ``trst_n`` holds the TAP in Test-Logic-Reset
       for two more edges, so it misses the first two TMS values.
     - medium
     - The TAP's asynchronous resets come straight from ``trst_n``, and TMS must
       be high while ``trst_n`` is released.
     - Top bench run ``tap_bist``, with a TMS sequence that starts at the first
       ``tck`` edge.

The review did not check the passing-bus leg timing or the power ratios in
figures, for lack of cell data. Both are measured at placement and in the first
full pass.
