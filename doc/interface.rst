Interfaces of polar_top and polar_part
======================================

The top ``polar_top`` takes frames of channel LLRs on one AXI4-Stream and
returns soft values on another, in the order the frames arrived. A register port
sets the dispatch and reports status and errors, and a JTAG TAP reaches the
memory BIST of each partition through an IEEE 1687 network. A 512-bit passing
bus crosses the block with a fixed latency of two cycles. The partition
``polar_part`` sees only the top's dispatcher, collector, clock gate and IJTAG
network. Everything below is what a testbench can see and drive at these ports.


Top ports
---------

Both streams follow the AXI4-Stream handshake. Every ``clk`` port is sampled and
driven on the rising edge of ``clk``, the register port on the rising edge of
``reg_clk``, and the TAP inputs on the rising edge of ``tck``.

.. list-table:: polar_top ports
   :header-rows: 1
   :widths: 24 8 8 12 48

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 850 MHz
   * - ``rst_n``
     - in
     - 1
     - none
     - core reset, active low
   * - ``llr_tdata``
     - in
     - 64
     - ``clk``
     - LLR input stream data
   * - ``llr_tvalid``
     - in
     - 1
     - ``clk``
     - LLR input valid
   * - ``llr_tready``
     - out
     - 1
     - ``clk``
     - LLR input ready
   * - ``llr_tlast``
     - in
     - 1
     - ``clk``
     - last LLR beat of a frame
   * - ``soft_tdata``
     - out
     - 64
     - ``clk``
     - soft output stream data
   * - ``soft_tvalid``
     - out
     - 1
     - ``clk``
     - soft output valid
   * - ``soft_tready``
     - in
     - 1
     - ``clk``
     - soft output ready
   * - ``soft_tlast``
     - out
     - 1
     - ``clk``
     - last beat of a result
   * - ``soft_tuser``
     - out
     - 16
     - ``clk``
     - tag of the frame, on every beat
   * - ``pass_in_data``
     - in
     - 512
     - ``clk``
     - passing bus entry data
   * - ``pass_in_valid``
     - in
     - 1
     - ``clk``
     - passing bus entry valid
   * - ``pass_out_data``
     - out
     - 512
     - ``clk``
     - passing bus exit data, defined only while ``pass_out_valid`` is 1
   * - ``pass_out_valid``
     - out
     - 1
     - ``clk``
     - passing bus exit valid
   * - ``reg_clk``
     - in
     - 1
     -
     - register port clock, 100 MHz
   * - ``reg_rst_n``
     - in
     - 1
     - none
     - register port reset, active low
   * - ``reg_req``
     - in
     - 1
     - ``reg_clk``
     - request
   * - ``reg_ack``
     - out
     - 1
     - ``reg_clk``
     - acknowledge
   * - ``reg_write``
     - in
     - 1
     - ``reg_clk``
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - in
     - 10
     - ``reg_clk``
     - word address
   * - ``reg_wdata``
     - in
     - 32
     - ``reg_clk``
     - write data
   * - ``reg_rdata``
     - out
     - 32
     - ``reg_clk``
     - read data, valid while ``reg_ack`` is 1 after a read
   * - ``tck``
     - in
     - 1
     -
     - test clock, 50 MHz
   * - ``tms``
     - in
     - 1
     - ``tck``
     - test mode select
   * - ``tdi``
     - in
     - 1
     - ``tck``
     - test data in
   * - ``tdo``
     - out
     - 1
     - ``tck`` falling
     - test data out, 0 outside Shift-IR and Shift-DR
   * - ``trst_n``
     - in
     - 1
     - none
     - test reset, active low, asynchronous
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, 0 in function
   * - ``test_mode``
     - in
     - 1
     -
     - test mode, 0 in function
   * - ``scan_in``
     - in
     - 16
     -
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     -
     - scan chain outputs, tied low in the RTL

The scan ports are connected only after synthesis, so a testbench of the RTL
holds ``scan_en``, ``test_mode`` and ``scan_in`` at 0.


Partition ports
---------------

The partition has one parameter, ``LIST_SIZE`` (6 as built, 6 to 8 allowed).
Every ``clk`` output leaves a flop. ``frame_in_valid`` and ``frame_in_data``
land in plain capture flops, and ``result_ready`` passes one gate before the
``result_valid`` flop. ``frame_in_last`` is not used, because the partition
counts the channel words from n. ``rst_n`` drives the synchronous resets
directly. The IJTAG ports are used directly on ``tck``.

.. list-table:: polar_part ports
   :header-rows: 1
   :widths: 24 8 8 12 48

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - core clock, gated at the top
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - reset, active low, already synchronous to ``clk``
   * - ``frame_in_valid``
     - in
     - 1
     - ``clk``
     - frame word valid
   * - ``frame_in_ready``
     - out
     - 1
     - ``clk``
     - frame word ready
   * - ``frame_in_data``
     - in
     - 64
     - ``clk``
     - descriptor or channel word
   * - ``frame_in_last``
     - in
     - 1
     - ``clk``
     - last channel word of a frame, not used by the partition
   * - ``buffer_release``
     - out
     - 1
     - ``clk``
     - one-cycle pulse when a channel buffer is freed
   * - ``result_valid``
     - out
     - 1
     - ``clk``
     - result beat valid
   * - ``result_ready``
     - in
     - 1
     - ``clk``
     - result beat ready
   * - ``result_data``
     - out
     - 64
     - ``clk``
     - eight soft values
   * - ``result_last``
     - out
     - 1
     - ``clk``
     - last beat of a result
   * - ``clock_request``
     - out
     - 1
     - ``clk``
     - the partition needs its clock
   * - ``tck``
     - in
     - 1
     -
     - test clock
   * - ``ijtag_reset``
     - in
     - 1
     - none
     - test logic reset, active high, asynchronous
   * - ``ijtag_select``
     - in
     - 1
     - ``tck``
     - the IJTAG instruction is in the IR
   * - ``ijtag_capture``
     - in
     - 1
     - ``tck``
     - TAP in Capture-DR, qualified by select
   * - ``ijtag_shift``
     - in
     - 1
     - ``tck``
     - TAP in Shift-DR, qualified by select
   * - ``ijtag_update``
     - in
     - 1
     - ``tck``
     - TAP in Update-DR, qualified by select
   * - ``ijtag_si``
     - in
     - 1
     - ``tck``
     - segment scan input
   * - ``ijtag_so``
     - out
     - 1
     - ``tck``
     - segment scan output
   * - ``bist_clock_request``
     - out
     - 1
     - ``tck``
     - the BIST ``run`` bit
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable
   * - ``test_mode``
     - in
     - 1
     -
     - test mode
   * - ``scan_in``
     - in
     - 4
     -
     - scan chain inputs
   * - ``scan_out``
     - out
     - 4
     -
     - scan chain outputs, tied low in the RTL


LLR input stream
----------------

A frame is one descriptor beat, N/64 mask beats and N/8 LLR beats, with
``llr_tlast`` on the last LLR beat. A frame at N = 1024 is therefore 1 + 16 +
128 = 145 beats, and one at N = 64 is 1 + 1 + 8 = 10 beats.

.. list-table:: Descriptor beat
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - [15:0]
     - tag, returned on ``soft_tuser``
   * - [19:16]
     - n, with N = 2\ :sup:`n` and n from 6 to 10
   * - [31:20]
     - K, the number of information bits, carried but not checked
   * - [63:32]
     - reserved, ignored

Bit b of mask beat j is the frozen flag of u(64j + b), where 1 means frozen.
Byte b (bits 8b+7 to 8b) of LLR beat j is the signed LLR of coded bit 8j + b.
For example, at N = 1024 the flag of u(600) is bit 24 of mask beat 9, and the
LLR of coded bit 600 is byte 0 of LLR beat 75.

The number of beats follows from n alone. A descriptor whose n lies outside 6 to
10 is dropped by itself, ERROR.descriptor is set, and the next beat is taken as
a descriptor. ERROR.tlast is set by every accepted beat whose ``llr_tlast``
differs from "this is the last LLR beat of a frame", a dropped descriptor
included, and nothing else changes. FRAMES_IN counts only descriptors with a
valid n.

Before each descriptor ``llr_tready`` is low while any of these holds, whatever
the descriptor contains:

* no enabled partition has a credit (a free channel buffer),
* the order FIFO holds 32 frames,
* CONTROL.dispatch_enable is 0,
* the core is in reset.

Within a frame ``llr_tready`` can fall only while the row chain towards the
chosen partition is full, and for at most three cycles at a time, except behind
a descriptor that waits for a partition's BIST.


Soft output stream
------------------

A result is N/8 beats. Byte b of beat j is the soft value of coded bit 8j + b,
``soft_tuser`` carries the frame's tag on every beat and ``soft_tlast`` marks
the last beat. Results leave in the order in which their descriptors were
accepted, whatever their lengths. A soft value is a signed 8-bit number whose
sign is the hard decision of the best path (positive for 0) and whose magnitude
is the metric distance to the best path that disagrees, as defined in the
specification. A magnitude of 0 gives 0x00 whatever the hard decision is.


Partition frame interface
-------------------------

The dispatcher sends the descriptor beat unchanged and then N/8 channel words,
with ``frame_in_last`` on the last. Byte b of channel word j is {frozen flag of
u(8j + b), 7-bit LLR of coded bit 8j + b}, the flag in bit 7. The LLR has been
clamped to [-63, +63]. Note that the flag and the LLR in one byte share an index
but belong to different vectors (u and x).

A word is taken in a cycle in which ``frame_in_valid`` and ``frame_in_ready``
are both 1. ``frame_in_ready`` leaves a flop, and because the pins land in
capture flops first, its value in a cycle is worked out from the words taken up
to two cycles before. Counted that way, it follows these rules:

* Before a descriptor, ready is 1 if the next channel buffer is free and no
  BIST is pending or running, and 0 otherwise. It is 0 in reset. A buffer
  counts as free from the cycle of its ``buffer_release`` pulse.
* Inside a frame, ready is 1 while two or more words of the frame are owed.
* With one word owed, ready is 1 after a cycle in which it was 0. After a cycle
  in which it was 1, the last word may already have been taken and the beat at
  the pins may be the next descriptor, so ready is then 1 only if the next
  buffer is free and no BIST is pending or running. Otherwise it is 1 every
  other cycle until the last word is taken.

The top's row slice relies on these rules. It sends the words inside a frame one
per cycle without looking at ``frame_in_ready``, and offers the descriptor and
the last word for one cycle each. It learns from its capture flop whether that
word was taken, and offers it again three cycles after the first offer if it
was not. A frame therefore always loads in full once its descriptor has been
taken, and a BIST requested during the load waits for it.

For example, suppose channel buffer A still holds a frame while a frame loads
into buffer B. The word before the last is taken in cycle t - 2, and the last
word reaches the slice late and is first offered in cycle t. Two words were
owed in cycle t - 1, so ready was 1 then, and in cycle t it is 0 because buffer
A is not free. The word is not taken. Ready is 1 in cycle t + 1, 0 in t + 2 and
1 in t + 3, so the second offer, in cycle t + 3, is taken.

``buffer_release`` pulses for one cycle once for each frame, at the end of its
last leaf, when the buffer's LLRs and frozen flags are no longer needed.

A result is N/8 beats on ``result_data`` in the same layout as the soft output
stream, with ``result_last`` on the last beat. Results leave in the order frames
arrived. They carry no tag, because the top's order FIFO keeps {partition, tag}
for each frame, and the top ends a result at the beat with ``result_last``. A
beat is taken in a cycle in which ``result_valid`` and ``result_ready`` are both
1, and ``result_valid`` stays 1 until then. ``result_valid`` is 0 in the cycle
after every taken beat, also from the last beat of one result to the first beat
of the next. The top learns one cycle late that a beat was taken, and its
``result_ready`` can still be 1 in the cycle after it, so the partition must
never offer a beat in that cycle. Between beats taken at once it is 0 for at
least four cycles, because a beat takes five cycles to form, and for longer
while the codeword pass, which the readout overlaps, has not yet written the next
beat's words. Once that pass is over it is exactly four. After a beat that waited
s cycles to be taken, the gap is at least max(1, 4 - s) cycles.

``clock_request`` is 1 in reset and while the partition is loading a frame,
holds a frame in a buffer, decodes, runs a codeword pass, holds a result not
fully read, or has a BIST pending or running. It resets to 1 and falls one edge
after the partition has become idle. A partition must raise it within three of
its own clock edges after the edge that takes a beat, because the top's gate
stays open for only four cycles after the last transfer and sees
``clock_request`` through a capture flop.

The frame decode time ``frame_cycles`` is defined in the specification (Decode
time and throughput).


Passing bus
-----------

A beat that enters on ``pass_in_data`` with ``pass_in_valid`` 1 leaves on
``pass_out_data`` with ``pass_out_valid`` 1 exactly two ``clk`` cycles later,
and ``pass_out_valid`` is 0 in every cycle that has no such beat. The bus has no
ready and no stall.


Register port
-------------

An access is a four-phase handshake on ``reg_clk``:

#. The host raises ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata``
   set, and holds them unchanged until ``reg_ack`` rises.
#. The block raises ``reg_ack``. For a read ``reg_rdata`` is valid from then
   until ``reg_ack`` falls.
#. The host lowers ``reg_req``.
#. The block lowers ``reg_ack``. The host raises ``reg_req`` again only after
   that.

Outside reset ``reg_ack`` rises at most 8 ``reg_clk`` cycles after ``reg_req``
is sampled high, and falls at most 8 cycles after ``reg_req`` is sampled low.
The registers are 32 bits wide and live in the core domain. The core performs
each access on one ``clk`` edge between ``reg_req`` rising and ``reg_ack``
rising, called the performing edge below. A write changes its register on that
edge, and a read returns the register's value in the cycle before it.

.. list-table:: Registers
   :header-rows: 1
   :widths: 10 20 10 14 46

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x504C0001
     - constant
   * - 0x001
     - CONTROL
     - RW
     - 0x00000001
     - [0] dispatch_enable. While 0, ``llr_tready`` is held low before the next
       descriptor.
   * - 0x002
     - PARTITION_ENABLE
     - RW
     - 0x000000FF
     - [7:0] partition p may be given new frames
   * - 0x003
     - STATUS
     - RO
     - live
     - [7:0] partition p busy (its ``clock_request``), [8] order FIFO full,
       [9] dispatcher waiting for a descriptor: 1 while the next LLR beat is a
       descriptor, also while ``llr_tready`` is held low before it, [10]
       collector idle: 1 when no accepted frame has a soft beat still to leave
   * - 0x004
     - FRAMES_IN
     - RO
     - 0
     - frames accepted (descriptors with a valid n), wraps at 2\ :sup:`32`
   * - 0x005
     - FRAMES_OUT
     - RO
     - 0
     - frames whose last soft beat has left, wraps at 2\ :sup:`32`
   * - 0x006
     - ERROR
     - RW1C
     - 0
     - [0] descriptor with a bad n, [1] misplaced or missing ``llr_tlast``.
       Writing 1 clears a bit.

Bits without a field read 0, and writes to them are ignored. Every other address
reads 0 and ignores writes, and writes to RO registers are ignored. Every access
is acknowledged.


Test access
-----------

TAP
~~~

The TAP controller, the 4-bit instruction register, IDCODE and BYPASS follow
IEEE 1149.1. The block has no boundary-scan register and no SAMPLE/PRELOAD or
EXTEST. The instruction register captures 0101 and resets to IDCODE. ``tdo``
changes on the falling edge of ``tck`` and is 0 outside Shift-IR and Shift-DR.

.. list-table:: Instructions
   :header-rows: 1
   :widths: 20 15 65

   * - Instruction
     - Code
     - Data register
   * - IDCODE
     - 0001
     - 32 bits, captures 0x1504C0DF
   * - IJTAG
     - 1000
     - the IJTAG network, with ``ijtag_select`` high
   * - BYPASS
     - 1111 and every unused code
     - 1 bit, captures 0

IJTAG network
~~~~~~~~~~~~~

Under IJTAG the scan path runs from ``tdi`` through the segments of ``u_part0``,
``u_part1`` and so on to ``u_part7``, and then to ``tdo``. The top drives each
segment's ``ijtag_capture``, ``ijtag_shift`` and ``ijtag_update`` high while the
TAP is in Capture-DR, Shift-DR or Update-DR with the IJTAG instruction, and all
segment flops act on the rising edge of ``tck``. ``ijtag_reset`` is high while
``trst_n`` is low or the TAP is in Test-Logic-Reset.

A partition segment contains these cells, in order from ``ijtag_si``:

.. list-table:: Segment cells in scan order
   :header-rows: 1
   :widths: 25 12 63

   * - Cell
     - Bits
     - In the path
   * - ``sib``
     - 1
     - always
   * - BIST register, bits 7 down to 0
     - 8
     - while ``sib`` is 1
   * - ``nested_sib``
     - 1
     - while ``sib`` is 1
   * - diagnosis register, bits 11 down to 0
     - 12
     - while ``sib`` and ``nested_sib`` are 1

The last cell in the path drives ``ijtag_so``. In Shift-DR every cell in the
path takes the value of the cell before it. In Capture-DR ``sib`` and
``nested_sib`` load their update values, the BIST register loads its status and
the diagnosis register its fail flags. In Update-DR ``sib`` and ``nested_sib``
take their shift values and bit 0 of the BIST register sets ``run``.
``ijtag_reset`` clears ``sib``, ``nested_sib`` and ``run``.

.. list-table:: BIST register
   :header-rows: 1
   :widths: 12 18 70

   * - Bit
     - Name
     - Captures
   * - [7:4]
     - fixed
     - 0101
   * - [3]
     - fail
     - 1 if any diagnosis flag is 1
   * - [2]
     - done
     - 1 from the end of a run until the next run starts, 0 after ``rst_n``
   * - [1]
     - busy
     - 1 while the March test runs. A pending request is not busy.
   * - [0]
     - run
     - the ``run`` bit, which is also ``bist_clock_request``

.. list-table:: Diagnosis register
   :header-rows: 1
   :widths: 20 80

   * - Bit
     - Macro
   * - [7:0]
     - path LLR memories 0 to 7
   * - [8]
     - channel buffer A
   * - [9]
     - channel buffer B
   * - [10]
     - partial-sum memory
   * - [11]
     - codeword memory

Busy and done reach the ``tck`` side through two-flop synchronisers, so a
capture shows them two to three ``tck`` edges late. The fail flags, and with
them bit 3 of the BIST register, capture as 0 unless that synchronised done is
1. At six paths diagnosis bits 6 and 7 always read 0.

With every SIB closed the path is 8 bits. An open segment adds 9 bits, and 12
more with its nested SIB open. In a path of length P, counting cells from 0 at
``tdi``, the k-th bit shifted in (from k = 0) ends in cell P-1-k after P shifts,
and the k-th bit to leave ``tdo`` is the captured value of cell P-1-k.

For example, to start the BIST of ``u_part2`` from reset:

#. Load IJTAG into the IR.
#. Shift 8 bits and update. Bit k goes to the SIB of partition 7-k, so the
   sequence 0, 0, 0, 0, 0, 1, 0, 0 opens only the SIB of ``u_part2``.
#. The path is now 17 cells. Cell 2 is the SIB of ``u_part2``, cells 3 to 10 its
   BIST register bits 7 to 0, cell 11 its nested SIB, and cells 12 to 16 the SIBs
   of partitions 3 to 7. Shift 17 bits in which bit 6 (cell 10, ``run``) and
   bit 14 (cell 2, to keep the SIB open) are 1, and update. ``run`` rises and
   the BIST is requested.
#. Scan the same 17 bits again, with the same values, until the captured done
   (cell 8, the 9th bit out) is 1. Fail is cell 7, the 10th bit out.

BIST requests
~~~~~~~~~~~~~

A BIST is requested by a rising edge of ``run``. Updating ``run`` from 1 to 1
requests nothing, and clearing it stops nothing. A request is pending until the
partition holds no frame and no unread result and ``frame_in_ready`` has been 0
for two cycles before a descriptor. The BIST then runs for 7,683 ``clk``
cycles. A pending or started BIST completes even if ``run`` falls or
``trst_n`` is asserted. ``trst_n`` asserted within 10 ns of the Update-DR that
sets ``run`` may cancel the request.

Done falls when a run starts, but the fail flags clear only at the run's first
read, 128 ``clk`` cycles later. ``rst_n`` clears busy and done but not the fail
flags, which capture as 0 once the synchronised done has fallen. A capture
before the start or the reset has reached the ``tck`` side, and every capture
while the request is still pending, therefore shows the previous run's done and
fail flags together, never one run's done with another's flags. Software that has set ``run`` captures until it has seen
busy at 1 and then done at 1, and reads fail and the diagnosis register with
that done.


Resets
------

The minimum length of each reset is given in the specification (Resets). Edges
below are counted from the first edge of the reset's own clock that samples the
reset input in its new state. A reset clears its logic on an edge, and a
handshake that completes on that same edge belongs to the traffic that the reset
cuts. No port accepts a transfer after that edge while the logic behind it is
in reset.

.. list-table:: Reset timing at the ports
   :header-rows: 1
   :widths: 30 35 35

   * - Logic
     - Enters reset
     - Leaves reset
   * - Core of ``polar_top``
     - cleared by the 3rd ``clk`` edge that samples ``rst_n`` low.
       ``llr_tready`` and ``soft_tvalid`` are 0 after it.
     - ``llr_tready`` is 0 until the 3rd edge that samples ``rst_n`` high and
       may be 1 after it, so the first descriptor can be taken on the 4th.
   * - ``polar_part`` (its own ``rst_n`` port)
     - cleared by the 1st edge that samples its ``rst_n`` low, which is the 4th
       edge that samples the top's ``rst_n`` low. ``frame_in_ready`` and
       ``result_valid`` are 0 after it.
     - ``frame_in_ready`` may be 1 after the 1st edge that samples its
       ``rst_n`` high, the 4th edge that samples the top's ``rst_n`` high.
   * - Register port
     - cleared by the 3rd ``reg_clk`` edge that samples ``reg_rst_n`` low.
       ``reg_ack`` is 0 after it.
     - a ``reg_req`` held high is taken on the 5th edge that samples
       ``reg_rst_n`` high, once the acknowledge synchroniser has shown the core
       idle.
   * - TAP and IJTAG network
     - while ``trst_n`` is low, without ``tck``
     - from the first rising edge of ``tck`` after ``trst_n`` rises

``rst_n`` alone
~~~~~~~~~~~~~~~

The core domain is cleared: the dispatcher, the collector, the order FIFO, every
partition with its frames and results, the core registers (to their reset
values), the passing-bus valid flops and the partitions' BIST controllers.

* ``llr_tready`` and ``soft_tvalid`` are low while the core is in reset. A partly
  received frame and a partly sent result are dropped, and every frame in flight
  is lost. The source starts again with a descriptor.
* Every partition has both credits back, and a frame whose descriptor is
  accepted in the first cycle in which ``llr_tready`` is high after the reset is
  decoded like any other.
* A passing-bus beat that enters on or before the 1st edge that samples
  ``rst_n`` low leaves normally. Beats that enter from the 2nd edge that samples
  ``rst_n`` low to the 2nd edge that samples it high are dropped, and
  ``pass_out_valid`` is 0 from the 3rd edge that samples ``rst_n`` low. From the
  3rd edge that samples ``rst_n`` high the bus carries every beat again. No beat
  is ever repeated.
* A register access that is pending when ``rst_n`` falls waits and completes
  after the reset, so a read returns a value from after the reset and a write
  takes effect. Only an access whose ``reg_ack`` rises within 4 ``reg_clk``
  cycles after ``rst_n`` is sampled low may have been performed before the
  reset instead. Its read data is then whole, and a write may be undone by the
  reset. Every later access is performed once and acknowledged for itself.
* The TAP, the IR, the SIBs and the ``run`` bits are unaffected. A running or
  pending BIST stops, busy, done and fail read 0 (the fail flags are kept, and
  read 0 once the synchronised done has fallen), and the macros return to the
  decoder. A BIST starts again only after ``run`` has been cleared and set again.
  A rising edge of ``run`` while ``rst_n`` is low requests nothing.

``reg_rst_n`` alone
~~~~~~~~~~~~~~~~~~~

``reg_ack`` is low and the handshake state is cleared. An access that has
already reached the core is completed there in full but is not acknowledged. The
core, its registers and its traffic are undisturbed. After the reset a request
starts only once the previous handshake has returned to idle, so a ``reg_req``
held high through the reset is served as a new access after the release. A write
held through ``reg_rst_n`` may therefore be performed twice.

``trst_n`` alone
~~~~~~~~~~~~~~~~

The TAP goes to Test-Logic-Reset with IDCODE in the IR, every SIB closes and
every ``run`` bit is cleared. ``tdo`` is 0. A BIST that is pending or running
completes, and its status is not guaranteed afterwards, so a testbench must not
rely on done or fail from that run. Decoding and the register port are
undisturbed.

``trst_n`` acts without ``tck``. TMS must be high from before ``trst_n`` rises
until after the first rising edge of ``tck`` that follows. The TAP follows TMS
from that first edge on, so a sequence starting 1, 0 at the first two edges
reaches Run-Test/Idle at the second.


Requests that meet
------------------

The table gives the outcome wherever two requests can meet on one register, one
resource or one reset. Where the outcome depends on an order that the ports
cannot control, the table says which outcomes are allowed. Only ERROR can be
changed both by a write and by hardware. CONTROL and PARTITION_ENABLE change
only by writes, the port performs one access at a time, and writes to the RO
registers are ignored, so no other register sees a write meet an update.

.. list-table:: Meeting requests
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - ERROR write of 1 to a bit whose performing edge is the edge on which
       hardware sets it
     - The bit stays set.
   * - ERROR write that clears one bit on the edge on which hardware sets the
       other
     - The written bit is cleared and the other is set.
   * - Read of FRAMES_IN while descriptors are accepted
     - The count includes every descriptor with a valid n accepted at least two
       ``clk`` edges before the performing edge, and none accepted later. A
       descriptor accepted on the edge before the performing edge is counted
       by the next read.
   * - Read of FRAMES_OUT while results leave
     - The count includes every result whose last soft beat was taken on an
       edge before the performing edge, and none taken on it or later. No
       result is counted twice or skipped.
   * - Read of STATUS or ERROR
     - The value in the cycle before the performing edge. ERROR shows an
       offending beat from the second edge after the edge that took it.
   * - STATUS read while a partition's BIST is pending or running
     - Bit p is 1, as for a partition with work.
   * - CONTROL or PARTITION_ENABLE write while descriptors are offered
     - A frame already started completes on the partition chosen for it, and
       ``llr_tready`` stays as it is inside a frame. A descriptor accepted up to
       one edge after the performing edge can still be sent by the old value,
       and every later descriptor goes by the new value. Seen from the port,
       descriptors accepted before ``reg_req`` rises use the old value, those
       accepted after ``reg_ack`` rises the new one, and those in between
       either.
   * - CONTROL.dispatch_enable or every PARTITION_ENABLE bit cleared
     - ``llr_tready`` stays low before the next descriptor until a write
       enables dispatch again. Frames already accepted are decoded and their
       results leave as usual.
   * - Partition disabled while it holds frames
     - Its frames are decoded and their results leave in order. It is given no
       new frame.
   * - Frames of different lengths finishing out of order in different
       partitions
     - Results leave in the order of their descriptors, each with its own tag.
   * - A partition's channel buffer freed in the cycle a frame is dispatched to
       it
     - Both are counted, so the partition keeps the right number of credits.
   * - Order FIFO full while the oldest result is read out
     - The oldest frame's entry is freed when the collector takes its last beat
       from the row chain, while at most one earlier beat of that result still
       waits to leave on the soft stream. ``llr_tready`` can then rise before
       the next descriptor.
   * - ``llr_tvalid`` and ``soft_tready`` both low, or both streams stalled
       at once
     - The streams do not wait for each other. Every beat is held until it is
       taken, and none is lost or repeated. Every frame whose last LLR beat
       has been accepted is decoded and its result offered without further LLR
       input, once the results ahead of it have left.
       ``soft_tready`` low stalls the LLR stream only before a descriptor, once
       no enabled partition has a free channel buffer or the order FIFO holds
       32 frames, and never inside a frame.
   * - BIST requested while the partition holds frames or unread results
     - The BIST waits until they are decoded and read out, and
       ``frame_in_ready`` is low before the next descriptor meanwhile. No frame
       is lost or changed.
   * - BIST requested while a frame is loading
     - The frame loads in full, is decoded and read out, and then the BIST
       runs.
   * - Descriptor sent to a partition with a BIST pending or running
     - It waits in the row chain, and ``llr_tready`` stays low until the BIST
       has run. Clearing the partition's enable bit first avoids the stall.
   * - ``run`` cleared during a BIST
     - The BIST completes.
   * - ``run`` set again while the partition's request is pending
     - One BIST runs.
   * - ``run`` cleared and set again while the partition's BIST runs
     - The second request is dropped, because the controller ignores a start
       while it is busy. A rising edge of ``run`` after the capture that shows
       done at 1 starts a new run. An edge that reaches the partition within a
       few ``clk`` cycles of the end of a run, before software can have seen
       done, may be dropped or may start a new run, so software sets ``run``
       again only after it has captured done at 1.
   * - Update-DR that closes an open SIB
     - ``run`` and ``nested_sib`` take the values shifted into their cells in
       the same update. A 1 in the ``run`` cell then keeps ``run`` set, or sets
       it and requests a BIST. Opening a SIB changes neither.
   * - BIST requested in several partitions by one update
     - Each partition runs its own BIST as soon as it is idle, and their done
       bits can rise in different captures.
   * - TAP taken to Test-Logic-Reset with TMS during a BIST
     - As under ``trst_n`` alone. The BIST completes and its status is free.
   * - ``rst_n`` during a BIST
     - As under ``rst_n`` alone. The BIST stops and does not restart while
       ``run`` stays 1.
   * - ``trst_n`` during a BIST
     - As under ``trst_n`` alone. The BIST completes and its status is free.
   * - ``trst_n`` during frame traffic
     - Decoding, results and register accesses are undisturbed.
   * - ``reg_rst_n`` in the middle of an access
     - As under ``reg_rst_n`` alone. The access is completed in the core whole or
       not at all, and is not acknowledged.
   * - ``rst_n`` in the middle of an access
     - As under ``rst_n`` alone.
   * - Register access during a BIST
     - Performed as usual.
   * - ``rst_n`` and ``reg_rst_n`` together, as at power-up
     - Both domains are cleared, provided ``rst_n`` stays low for its minimum
       length after ``reg_rst_n`` is asserted, so that the register port's
       request flop is cleared before the core leaves reset. The first access
       after both releases is performed once. A shorter ``rst_n`` can let the
       core perform the flop's power-up value as a write.
   * - ``rst_n`` and ``trst_n`` together, as at power-up
     - Both domains are cleared, ``bist_clock_request`` is 0 and no BIST
       starts.
