Soft-output polar list decoder
==============================

The decoder sits beside the MIMO detector of a base-station baseband chip. For
each polar codeword it takes the channel LLRs from the detector, decodes them
with a successive-cancellation list of six paths, and returns one 8-bit soft
value for every coded bit, which the detector uses in its next pass.

The design has two levels in ASAP7. The partition ``polar_part`` decodes one
codeword of up to 1,024 bits at a time and is hardened once. The top
``polar_top`` places it eight times (``u_part0`` to ``u_part7``) and holds the
frame dispatcher, the result collector, the register port, the test access and a
512-bit passing bus that the detector sends through our block to the channel
estimator. The core clock ``clk`` runs at 850 MHz (1.176 ns).

Ports, stream formats, registers and the test network are specified in the
interface specification.

.. list-table:: Targets
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Target
   * - Throughput
     - 870 Mb/s of coded bits with eight partitions at full load
   * - Decode time
     - at most 8,000 ``clk`` cycles for a frame of up to 1,024 bits with up to
       512 information bits, and 7,600 as the design target
   * - Pointer loop
     - at most six cycles from a leaf decision to the next LLR read
   * - Cells
     - estimated at 24,000 per partition and 12,000 at the top. The
       sign-off's planned count is 48,000 for the partition and 24,000 for
       the top, and its size check allows at most 1.5 times that in the
       synthesised netlist (72,000 and 36,000 cells)
   * - Timing
     - setup at SS (0.63 V, 100 C), hold at SS and FF, 5% OCV, 35 ps setup and
       8 ps hold uncertainty
   * - Threshold voltage
     - SLVT at most 28% of cells, LVT unrestricted
   * - Outlines
     - partition near square at 54% utilization, channels at the top at most
       12 um wide
   * - Routing layers
     - partition up to M6, top up to M7, M8 and M9 for power
   * - Static IR drop
     - at most 3% per rail at 1.25 times full-load power
   * - Power
     - idle at most 15% and partial load at most 40% of full load
   * - Clock gating
     - at least 95% of flops behind a clock gate


Decoding algorithm
------------------

The RTL and the Python model implement this algorithm bit for bit, with the same
quantization and tie-breaking, so every soft value can be compared exactly.

Code
~~~~

A frame has N = 2\ :sup:`n` coded bits with n from 6 to 10. The encoder computes
x = u F\ :sup:`⊗n` with F = [[1, 0], [1, 1]] and no bit reversal. For a node of
2m bits this means that the first half of x is the sum (xor) of the encoded left
and right halves of u, and the second half is the encoded right half alone. A
frozen mask marks the bits u(i) that are fixed at 0. The others are information
bits.

LLRs
~~~~

A positive LLR means bit 0. The hard decision hd(L) is 1 exactly when L < 0, so
L = 0 decides 0. Channel LLRs arrive as signed 8-bit values, and the dispatcher
clamps them to the symmetric range [-63, +63] so that they fit 7 bits. Inside
the decoder LLRs are signed 8-bit values in [-127, +127]. The partition holds
them in sign-magnitude form (a sign bit and a 7-bit magnitude, with zero always
positive), which gives the same values. The channel words carry 7-bit two's
complement LLRs, and the sequencer converts them once as they are read.

Successive cancellation
~~~~~~~~~~~~~~~~~~~~~~~

The decoding tree has the root at stage n, holding the N channel LLRs a(0) to
a(N-1), and a node at stage s holds 2\ :sup:`s` LLRs. For a node with LLRs a(0)
to a(2m-1):

* The left child gets f(a(i), a(i+m)) for i < m, where
  f(x, y) = sign(x) sign(y) min(\|x\|, \|y\|) and sign(0) is positive. The result
  is 0 when the minimum is 0.
* The right child gets g(a(i), a(i+m), b(i)) = sat127(a(i+m) + a(i)) when b(i) is
  0 and sat127(a(i+m) - a(i)) when b(i) is 1. Here b is the partial-sum vector of
  the left child (its decided bits re-encoded), and sat127 clamps to
  [-127, +127].
* The node's own partial-sum vector is (b\ :sub:`L` xor b\ :sub:`R`,
  b\ :sub:`R`).

Leaf i at stage 0 decides u(i). The final codeword x of a path is the
partial-sum vector of its root.

Path metrics and the list
~~~~~~~~~~~~~~~~~~~~~~~~~

The list holds ``LIST_SIZE`` = L logical paths, numbered 0 to L-1, each with a
valid flag and an unsigned 10-bit path metric (0 to 1023). L is 6 as built,
and the parameter accepts 6 to 8. At the start of a frame only logical path 0
is valid, with metric 0.

Deciding bit v at a leaf with LLR L costs pen(v) = \|L\| if v differs from
hd(L), and 0 otherwise.

At a frozen leaf every valid path takes u = 0 and its metric becomes
t = pm + pen(0). The logical order stays as it was.

At an information leaf each logical path l offers two candidates c = 2l + v, one
for each bit value v, with the exact 11-bit metric t\ :sub:`c` = pm\ :sub:`l` +
pen\ :sub:`l`\ (v). A candidate is valid when its path is. The 2L candidates are
sorted in ascending order of the key (invalid, t\ :sub:`c`, c), which puts valid
candidates first, then lower metrics, and on equal metrics the lower candidate
index. The first L candidates become the new logical paths 0 to L-1 in that
order. New path j takes the whole state of candidate j's parent path together
with its decided bit, and its valid flag is the candidate's.

After every leaf, frozen or not, the metrics are normalised. With m the smallest
t over the valid paths, every valid path gets pm = min(t - m, 1023). After an
information leaf m is the metric of new path 0. Invalid paths keep a metric of
0, which has no meaning.

For example, at the first information leaf only path 0 is valid. With a leaf LLR
of 0 both candidates cost 0, and the tie goes to candidate 0, so new path 0
decides 0 and new path 1 decides 1.

Soft values
~~~~~~~~~~~

After leaf N-1 the best path is the valid logical path with the lowest metric,
the lower index winning a tie. After an information leaf that is path 0. For
coded bit k let h = x\ :sub:`best`\ (k). The magnitude is the smallest
difference pm\ :sub:`p` - pm\ :sub:`best` over the valid paths p with
x\ :sub:`p`\ (k) different from h, limited to 127, and it is 127 when no valid
path disagrees. The soft value is +magnitude when h is 0 and -magnitude when h
is 1, as a signed 8-bit number. A magnitude of 0 gives 0x00 whatever h is.

For example, take three valid paths with final metrics 0 (the best), 5 and 9. If
the best path has x(k) = 1 and only the path with metric 9 disagrees, the soft
value is -9. If both others disagree, it is -5.

The frozen mask alone decides which leaves carry information. The descriptor's
count K is carried for the host's records and is never checked.


Partition
---------

List size
~~~~~~~~~

The list size moves the partition's area most, because the crossbar from the
path memories to the paths is ``LIST_SIZE`` by ``LIST_SIZE`` words of 64 bits
and the sort compares every pair of the 2L candidates. The trial synthesis
(run record, List size from the trial synthesis) took the partition through a
flat Yosys run at each list size, with the macros and the clock gate as black
boxes and no scan, buffering or clock tree:

.. list-table:: Trial synthesis of polar_part
   :header-rows: 1
   :widths: 20 25 25 30

   * - ``LIST_SIZE``
     - Cells
     - Flops
     - Area (um\ :sup:`2`)
   * - 8
     - 46,144
     - 4,479
     - 4,942
   * - 7
     - 38,338
     - 3,979
     - 4,159
   * - 6
     - 31,509
     - 3,483
     - 3,476

The flow's own synthesis gave 70,969 cells at eight paths (partition run 1)
and 50,171 at six (partition run 3), 1.5 and 1.6 times the Yosys count. The
six-path figure includes 4,616 buffers and ties (45,555 without them). It is
over the planned count of 48,000 and well inside the sign-off's size bar of
72,000, and the released partition synthesises to 50,288 cells. Six paths
comes nearest the estimate of 24,000 cells, so ``LIST_SIZE`` is 6 and the
partition holds ten macros: six path memories, two channel buffers and the
two 256x32 memories, 80 macros at the top. The decode time does not depend on
the list size.

Memories
~~~~~~~~

Every macro is single-ported, so in one cycle it either reads or writes, and
none has a write mask. A read returns its word on the clock edge after the one
that sampled it. The chip enable of a macro is high only in cycles that read or
write it, which is the main lever on macro power.

.. list-table:: Partition memories
   :header-rows: 1
   :widths: 20 20 10 25 25

   * - Memory
     - Macro
     - Count
     - Word
     - Contents
   * - Path LLR memory
     - ``fakeram7_128x64``
     - 6, one per path
     - eight 8-bit LLRs
     - LLRs of stages 3 to n-1 of one physical path, 127 words at N = 1024
   * - Channel buffer
     - ``fakeram7_128x64``
     - 2
     - eight bytes of {frozen flag, 7-bit LLR}
     - one frame each, so one frame is decoded while the next loads
   * - Partial-sum memory
     - ``fakeram7_256x32``
     - 1
     - 4 bit positions of 8 path slots
     - stored left halves of stages 4 to n-1, 252 words at N = 1024
   * - Codeword memory
     - ``fakeram7_256x32``
     - 1
     - 4 bit positions of 8 path slots
     - final codewords of the surviving paths, 256 words at N = 1024

Each macro sits inside a wrapper (``sram_128x64`` or ``sram_256x32``) whose
multiplexer hands the macro to the BIST controller while a BIST runs.

In a path memory stage s starts at word 2\ :sup:`s-3` - 1, so at N = 1024
stage 9 fills 64 words, stage 8 fills 32, and so on down to one word for stage
3, which gives the 127 words. Stages 0 to 2 (seven LLRs per path) are kept in
registers next to the processing elements.

A 256x32 word holds four bit positions of eight path slots, bit 8p + k being
position p of slot k, whatever the list size. At six paths slots 6 and 7 are
written as 0 and never read. The partial-sum memory has one region per stage,
and the region of stage s starts at word 2\ :sup:`s-2` - 4 and holds the
2\ :sup:`s` partial sums of a stage-s left child in 2\ :sup:`s-2` words. The
codeword memory holds the N bits of the final codewords from word 0.

Units
~~~~~

The sort and prune unit takes the 2L candidates of an information leaf (12 at
six paths) and keeps the best L with the ties broken as above. It has no
sorting network. In the leaf's decision cycle every difference between two
candidate metrics is formed as one four-operand sum of the registered metrics
and penalties. Its sign, with the valid flags and the tie rule, gives the order
of that pair, and the pairwise order is registered. In the second cycle each
candidate's rank is the number of candidates ahead of it, and a one-hot rank
table (candidate c holds rank r) is registered, together with each candidate's
metric less the lowest valid one, saturated to 1023. In the third cycle each
new path picks its parent, decided bit, valid flag and normalised metric by an
OR over its column of the table, and the survivors are registered. A frozen
leaf updates and normalises the metrics in its decision cycle from the same
pairwise differences.

The pointer table names, for each logical path and each stage from 3 to 9, the
physical path memory that holds its LLRs. A write of a stage points that stage
back at the path's own memory, and a clone copies the parent's row. The same
pointer names the slot in the partial-sum memory that holds the path's stored
half of that stage, so the slot pointers need no table of their own. In the
clone cycle the table's outputs already show the new rows, so the next read is
started in that cycle. The codeword pass of a finished frame reads a copy of the
slot pointers taken at its last leaf, because the next frame's first descent
rewrites the table. The pointers drive the crossbar, ``LIST_SIZE`` by
``LIST_SIZE`` words of 64 bits from the path memories to the paths, and the
macro enables: a read enables only the memories that a valid path points at,
and a write enables the memories of the valid paths.

The processing element array has four min-sum elements per path, each computing
f or g on one pair of LLRs per cycle. A node at stage 4 or above streams one
64-bit output word (eight LLRs) every three cycles through the path memories'
shared address, in a fixed pattern of read, read and write. At the two root
nodes both operand words come from the active channel buffer, whose words go to
every path, so a word takes two cycles. Nodes of stage 3 and below compute in
registers. A stage-3 node loads its eight LLRs with one path-memory read, or on
the first descent takes them from the element outputs in the write cycle of the
stage-4 node that produced them. The stage 0 to 2 registers are copied by the
clone map, so a leaf needs no macro access. At a left leaf two of the four
elements are free, and they form the sibling leaf's LLR for both values of the
bit being decided.

The g of a node needs the partial sums of its left child, which depend on that
subtree's last decided bit. They are the XOR of the stored left halves along
the subtree's right spine, with stages 4 and up in the partial-sum memory and
stage 3 and below in the path registers. When a left subtree of stage 4 or
above completes, the partial-sum unit walks its word pairs (eight positions,
one g operand word) in bit-reversed order, so each stored word is read once and
only the spine words that change between pairs are read again. Each pair goes
into a two-entry buffer, from which the sibling's g takes it and from which
both of its words are written back during the g into the region of the
subtree's stage, where they are the stored half for the nodes above. A full
buffer holds the walk and an empty one stalls the g. The root's left half is
combined in the same way during the root g.

After the last leaf the same walk over the whole tree writes the codewords of
the surviving paths into the codeword memory. This codeword pass starts once
the previous result has been read out and runs alongside the next frame's first
descent, which needs no partial sums. The next frame's first leaf decision
waits for it. The codeword memory holds codewords only and is never used as a
second partial-sum bank.

The soft-output unit copies the final metrics and valid flags when the codeword
pass starts. Because the metrics are normalised, the best path is the first
valid path at metric 0, and every gap is the metric itself. The gaps are
saturated to 127 and put in order once, at the start of the readout. A result
beat then takes five cycles: two codeword reads, one cycle for the data to land,
one to form the eight soft values and load them into the port flops, and one
while the beat is offered on ``result_*``. The unit does not wait for the beat
to be taken. It starts the next beat's reads at once, and holds the formed beat
until the port flops are empty again. A beat is read as soon as the codeword
pass has written its word pair, so the readout overlaps the codeword pass.
``result_valid`` is therefore 0 in the cycle after every taken beat. Between
beats taken at once it is 0 for at least four cycles, and for longer while the
codeword pass has not yet written the next beat's words. Once that pass is over
it is exactly four. After a beat that waited s cycles to be taken, the gap is at
least max(1, 4 - s) cycles.

The sequencer walks the tree in order. It starts the node operations and drives
the addresses, the macro enables and the clock-gate enables of the units and
paths. Its state machines compute their next state ahead of their registers, and
each path unit and each path memory gets its own registered copy of the controls
and the address. In partition run 2 the shared registers drove both macro
columns and missed the cycle by up to 106 ps. Frozen flags come from the active
channel buffer, eight at a time, into a flag register that holds the current and
the next group, in cycles when the root nodes do not read the buffer. The buffer
is released (a ``buffer_release`` pulse) at the end of the frame's last leaf.

The frame interface writes incoming channel words into the channel buffer whose
turn it is, and the buffers are decoded in the order they were filled. The port
pins land in capture flops, so a word is written one cycle after the cycle in
which it was taken, and ``frame_in_ready`` leaves a flop whose value is worked
out from the words taken two cycles before. The rules it follows are given in
the interface specification (Partition frame interface). The frame length
follows n in the descriptor, and ``frame_in_last`` is not used. The MBIST
controller and the IJTAG segment are described under `Test`_.

A partition can hold four frames at once: two in the channel buffers, one whose
leaves are done and which waits for its codeword pass, and one whose result is
being read out.

Pointer loop
~~~~~~~~~~~~

The pointer loop runs from a leaf decision through the sort and the pointer
rewrite to the next LLR read through the new pointers. It must take at most six
cycles, and it takes five. The table starts in the cycle in which the leaf LLRs
of all paths are registered.

.. list-table:: Pointer loop of one information leaf
   :header-rows: 1
   :widths: 10 90

   * - Cycle
     - Work
   * - 1
     - Leaf flag and leaf LLRs of all paths registered. The 2L candidate
       metrics and their pairwise order are formed and registered.
   * - 2
     - Ranks and normalised metrics formed, one-hot rank table registered.
   * - 3
     - Survivors picked from the table and registered.
   * - 4
     - Clone: pointer table, path metrics, stage 0 to 2 registers and the
       sibling's leaf LLR rewritten by parent and bit. The next node's read is
       started through the new pointers (``ce_in`` high).
   * - 5
     - Read data from the macros through the crossbar into the processing
       element input registers.

A right leaf needs no macro read, because its LLR was selected in cycle 4. Its
cycle 1 is therefore the left leaf's cycle 5, and two information bits in a row
take four cycles each. For a left leaf A and a right leaf B the node after B
starts its read in cycle 8 and has its data in cycle 9. The schedule model
fails on any loop longer than six cycles, and so does an assertion in the
sequencer, which checks every information leaf in every bench run. Its counter
is 1 in the cycle after the decision, so a read started at a count of k has its
data in cycle k + 2, and the assertion allows k up to 4. The reads start at a
count of 3. A copy of the assertion held to four cycles fails at the first
information leaf of the workload run.

Cycle schedule
~~~~~~~~~~~~~~

Every macro has a single port, so the decode time is set by port cycles. The
schedule model ``model/schedule.py`` steps the sequencer, sort, partial-sum
unit, soft output and frame input cycle by cycle as the RTL does, books every
macro access, and fails if a single-port macro is used twice in one cycle. The
path memories share one address and count as one port. Run as ``python3
model/schedule.py``, it decodes two equal frames of N = 1024 and K = 512 back to
back for twelve masks: a constructed mask, six structured ones (information in
leaf pairs, in the first half, in the last half, on left leaves, on right
leaves, and closing subtrees), four random ones, and the worst found by a hill
climb of 300 swaps. Every one takes 7,038 cycles from result to result and 6,981
to 6,982 cycles from the last channel word of the first frame to its first
result beat, counted between the ``clk`` edge that takes the last channel word
and the edge that takes the first result beat (6,981 in the model, 6,982 at list
sizes 6, 7 and 8 with the words sent as the row slice sends them). That is 562
cycles below the design target and 962 below the limit.

The sequencer never skips a frozen subtree, and an information leaf costs three
cycles more than a frozen one, so the count depends on K alone. At N = 1024 it
is 5,502 + 3K cycles back to back (5,502, 6,270 and 7,038 at K = 0, 256 and
512).

.. list-table:: Port cycles of one decode at N = 1024, K = 512 (python3 model/schedule.py --list-size 6)
   :header-rows: 1
   :widths: 24 40 18 18

   * - Macro
     - Activity
     - Port cycles
     - Enables
   * - Channel buffer
     - frame load
     - 128
     - 128
   * - Channel buffer
     - frozen flags
     - 128
     - 128
   * - Channel buffer
     - root f reads
     - 128
     - 128
   * - Channel buffer
     - root g reads
     - 128
     - 128
   * - Path memories
     - f reads
     - 704
     - 3,599
   * - Path memories
     - f writes
     - 448
     - 2,053
   * - Path memories
     - g reads
     - 768
     - 4,608
   * - Path memories
     - g writes
     - 448
     - 2,688
   * - Path memories
     - stage 3 reads
     - 128
     - 766
   * - Partial-sum memory
     - spine reads for the g
     - 516
     - 516
   * - Partial-sum memory
     - spine reads for the codewords
     - 252
     - 252
   * - Partial-sum memory
     - subtree half writes
     - 768
     - 768
   * - Codeword memory
     - codeword writes
     - 256
     - 256
   * - Codeword memory
     - readout reads
     - 256
     - 256

The enables column counts macro-cycles, so for the path memories it adds up
the memories that each access turns on. The model counts a read as enabling one
memory per valid path, which is an upper bound, because paths that share a
memory enable it once. The g waits 290 cycles in all for the partial-sum
buffer, and these stalls are part of the 7,038 cycles. The port cycles do not
depend on the list size.

The same run prints the pointer loop of two information leaves in a row, which
matches the table above.

Decode time and throughput
~~~~~~~~~~~~~~~~~~~~~~~~~~

The partition bench reports ``FIGURE frame_cycles``, once, in its ``workload``
run. Frames are sent back to back and ``result_ready`` is held high. For every
frame after the first the figure counts the cycles from the previous frame's
first result beat to this frame's first result beat, and for the first frame it
counts from the ``clk`` edge that takes its last channel word to the edge that
takes its first result beat (6,981 to 6,982 cycles). The figure is the largest
value over the frames with at most 512 information bits, and it must not exceed
8,000. The run sends four frames of N = 1024 and K = 512 and reports 7,038, the
model's figure.

The top bench reports ``FIGURE throughput_mbps`` in its ``workload`` run. All
eight partitions are enabled, and 24 frames of N = 1024 and K = 512 are sent
with no gaps on either stream while the passing bus toggles. The first eight
frames fill the partitions and are left out. The window runs from the first
soft beat of frame 8 to the first soft beat of frame 16, and the figure is the
coded bits of frames 8 to 15 divided by the window's length at the bench clock
period. It must be at least 870. The run reports 989.8 Mb/s, which is eight
frames of 1,024 bits every 7,038 cycles.


Top
---

Frame dispatcher
~~~~~~~~~~~~~~~~

The dispatcher frames the LLR stream by the descriptor's n alone. It keeps the
frozen mask of the frame that it is forwarding, clamps every LLR to 7 bits and
sends the chosen partition the descriptor word unchanged and then N/8 channel
words, each holding eight {frozen flag, LLR} bytes. It marks the last channel
word by its count, not by ``llr_tlast``. The partition therefore stores no mask
and loads one word per cycle.

Each partition has two credits, one per channel buffer. A credit is spent one
cycle after its descriptor is accepted and returned by ``buffer_release``.
Before each descriptor the dispatcher picks, round robin starting after the last
partition chosen, an enabled partition with a credit. After ``rst_n`` the search
starts at partition 0. The choice is registered, and ``llr_tready`` in front of
a descriptor is computed from the same next-state value, so an accepted
descriptor always goes to the partition chosen for that cycle. The order of the
chosen partitions goes into an order FIFO of 32 entries of {partition, tag} for
the collector. 32 entries cover eight partitions holding four frames each.

Result collector
~~~~~~~~~~~~~~~~

The collector sends a grant down the row chain to the partition at the head of
the order FIFO and streams that partition's result onto the soft output with
the tag of the FIFO entry. The result ends with the beat that carries
``result_last``, and the entry is popped when that beat leaves the chain. The
next grant waits until then, so the chains never hold beats of two results and
results leave in the order their descriptors were accepted.

Row chains
~~~~~~~~~~

The dispatcher and collector reach the partitions through two chains of register
slices, one along the north edge for the upper row (``u_part4`` to ``u_part7``)
and one along the south edge for the lower row (``u_part0`` to ``u_part3``),
with one slice per column. Partitions are numbered west to east in each row.
Channel words travel east through a main and a skid register in each slice, and
results travel west through a three-entry queue, so every ready between slices
comes from a flop. The data flops load only with a transfer. The slice also
passes the partitions' status west to the dispatcher and the registers,
registers the partition's reset once and holds the partition's clock gate.

Every ``clk`` pin of the partition is driven by a flop of the slice or lands in
one. ``frame_in_valid``, ``frame_in_data``, ``frame_in_last`` and
``result_ready`` leave flops. ``frame_in_ready``, ``result_valid``,
``result_data``, ``result_last``, ``buffer_release`` and ``clock_request`` land
in plain capture flops, with no logic in front of them. ``bist_clock_request``
goes straight into the slice's synchroniser.

Because ``frame_in_ready`` is captured first, the slice learns one cycle late
whether a word was taken, and the partition's ready flop works from the words
it took two cycles before. The two sides therefore share the handshake rules of
the interface specification (Partition frame interface). Inside a frame the
partition keeps ready high while two or more words are owed, so the slice sends
those words one per cycle without looking at ready. The descriptor and the last
word are offered for one cycle only. The slice then waits for the captured
ready of that cycle, and if the word was not taken it offers it again three
cycles after the first offer. A descriptor or a last word therefore holds the
slice for two cycles, or five when it is offered again, and a frame of N = 1024
(a descriptor and 128 channel words) takes about 131 cycles on the chain, fewer
than its 145 beats on the LLR stream.

Results land in the slice's capture flops and enter its queue one cycle later,
so a result beat takes one cycle more through the slice of its own column than
through the others. The slice's ready to the partition allows for a beat in the
capture flops and one more on its way, so with the queue draining every cycle
ready stays high. The slice sees the last beat of a result one cycle after it
was taken, and its ready can still be high in that cycle. The partition never
offers a beat then, because ``result_valid`` is 0 in the cycle after every
taken beat.

``buffer_release`` and ``clock_request`` travel west with the status, through
the capture flop and one register in each slice on the way to the dispatcher.

Passing bus
~~~~~~~~~~~

``pass_in_*`` is registered twice and leaves as ``pass_out_*`` exactly two
cycles later. In each stage the valid flop runs on the free clock with a
synchronous reset, and the 512 data flops sit behind a clock gate enabled by the
valid bit entering that stage. A stage therefore never repeats a beat, and its
data flops hold still while the bus is quiet. The bus has no back-pressure.

Register port
~~~~~~~~~~~~~

The register port runs on ``reg_clk`` (100 MHz) with a four-phase
request/acknowledge handshake. A request is captured in ``reg_clk`` flops,
passed to the core through a synchroniser, performed on the core registers, and
acknowledged back through a second synchroniser. The registers hold control,
status, frame counters, error flags and the per-partition enables.

Test access
~~~~~~~~~~~

A TAP whose controller, IDCODE and BYPASS follow IEEE 1149.1 (with no boundary
scan), with an IJTAG instruction, places an IEEE 1687 network between ``tdi``
and ``tdo``. The network is hierarchical and built from segment insertion bits
(SIBs), the SIB-based hierarchical network of IEEE P1687 Access Network Design
Approaches (section Design Approaches). Its top level is a chain of eight SIBs,
one in each partition, so with every SIB closed the path is eight bits long and
one partition is reached without shifting through the other seven. An open
partition SIB adds that partition's BIST register and a nested SIB in front of
its diagnosis register.

Partition clock gates
~~~~~~~~~~~~~~~~~~~~~

The top has one clock gate per partition, in its row slice. Its enable is high
while the captured ``clock_request`` is 1, while the synchronised
``bist_clock_request`` is 1, while the slice holds a channel word for the
partition or the collector's grant to it is open, for four cycles after the
last of these transfers, while the partition's reset is asserted, and in test
mode. ``clock_request`` reaches the gate through the capture flop, so a
partition must raise it within three of its own clock edges after the edge that
takes a beat, or its clock stops with the frame inside. The partition as built
raises ``clock_request`` on the edge after the one that takes a descriptor and
holds it until its result has been read. ``clock_request`` resets to 1, so
a partition keeps its clock through the release of reset until it is idle.


Clocks and crossings
--------------------

``clk`` (850 MHz), ``reg_clk`` (100 MHz) and ``tck`` (50 MHz) are asynchronous
to each other. The partition has ``clk`` and ``tck`` only. Every crossing goes
through the two-flop synchroniser wrapper ``sync_2ff``, and data that crosses
beside a synchronised bit is held stable until the far side has used it.

.. list-table:: Crossings
   :header-rows: 1
   :widths: 22 22 56

   * - From
     - To
     - What crosses
   * - ``reg_clk``
     - ``clk``
     - request level, synchronised. Address, write data and write bit are held
       in ``reg_clk`` flops until the acknowledge returns.
   * - ``clk``
     - ``reg_clk``
     - acknowledge level, synchronised. Read data is held in a ``clk`` register
       until the request falls.
   * - ``tck``
     - ``clk``
     - BIST ``run`` into the partition, and ``bist_clock_request`` into the top's
       clock gate enable, both synchronised.
   * - ``clk``
     - ``tck``
     - BIST busy and done, synchronised. The fail flags cross without
       synchronisers and are let through only while the synchronised done is 1.
       They hold from the end of a run until the first read of the next run,
       128 ``clk`` cycles after its start, which outlasts the two to three
       ``tck`` edges by which the synchronised done lags, and ``rst_n`` does
       not clear them.
   * - pins
     - each domain
     - ``rst_n`` and ``reg_rst_n`` through their reset synchronisers.
       ``trst_n`` acts asynchronously without one.

The read-data register and the request's address, data and write flops have no
reset. A reset of one side while the other side reads them can then never show a
word with some bits cleared.

Where a reset of one side meets a handshake in flight, the synchronisers' reset
values decide the outcome. The core's request synchroniser resets to 0, so a
request that is still high when the core leaves reset is seen as new and
performed. The ``reg_clk`` side's acknowledge synchroniser resets to 1, so after
``reg_rst_n`` the port waits until it has seen the core's acknowledge low before
it starts a new request.


Resets
------

Each of the three reset inputs clears its own domain. ``rst_n`` and
``reg_rst_n`` pass through ``reset_sync``, two plain flops that assert and
release synchronously, and every scanned flop resets synchronously and active
low from one of them. Assertion is synchronous as well, because an asynchronous
assertion could reach the address and data flops of a register write before a
clock edge and the request flop after it. The synchroniser output is the raw
input while ``test_mode`` is 1. The partition's ``rst_n`` is the top's
synchronised reset, registered once in the row slice. The partition uses it
without a further register, and every clock gate inside it opens while it is
low, so the partition clears on the first edge that samples it low.

Only the unscanned test logic (TAP state, instruction register, SIBs, BIST
register and ``run``) resets asynchronously. It takes ``trst_n`` directly, with
no release synchroniser, because a synchroniser would keep the TAP in
Test-Logic-Reset for two edges and the first two TMS values would be lost. TMS
must therefore be high while ``trst_n`` is released. In Test-Logic-Reset with
TMS high every test-logic flop loads its reset value, so the first ``tck`` edge
after the release does the same whether or not it meets the flops' recovery
time.

.. list-table:: Minimum reset lengths
   :header-rows: 1
   :widths: 15 20 65

   * - Reset
     - Minimum
     - What it must cover
   * - ``rst_n``
     - 64 ``clk`` cycles (75 ns), with ``clk`` running
     - In the core, two synchroniser stages and the clearing edge, then the
       slice register and the partition's clearing edge. At power-up it must
       also outlast the clearing of the register port's request flop, which
       takes ``reg_rst_n``'s synchroniser and clearing edge, within four
       ``reg_clk`` cycles (40 ns).
   * - ``rst_n`` of ``polar_part``
     - 16 ``clk`` cycles, with ``clk`` running
     - the partition's own clearing edge, with its clock gates opened by the
       reset itself, and margin. The partition bench resets it for exactly 16
       cycles, and the top holds it low as long as its own ``rst_n``.
   * - ``reg_rst_n``
     - 4 ``reg_clk`` cycles, with ``reg_clk`` running
     - two synchroniser stages, the clearing edge and one cycle of margin
   * - ``trst_n``
     - 20 ns, no ``tck`` needed
     - the reset net's insertion delay and the flops' minimum pulse width, with
       margin

At power-up all three resets are asserted together. ``trst_n`` is needed then so
that every signal that leaves the ``tck`` domain starts from a known value even
while ``tck`` is parked. ``rst_n`` must not be released before the register
port's request flop has been cleared, because the core would take that flop's
power-up value as a request and perform a write with unknown address and data.
The four-state run of the top showed exactly that, with ``dispatch_enable`` and
``partition_enable`` going unknown, when ``rst_n`` was held for 16 ``clk``
cycles, and it passes at 64. Whenever the register port's state is unknown,
``rst_n`` is therefore held low for 64 ``clk`` cycles after ``reg_rst_n`` has
been asserted. What each reset does when it is asserted alone is specified in
the interface specification, together with the outcome of every request that
meets one.

A BIST request after ``rst_n`` needs a fresh rising edge of ``run``. The
partition's synchroniser of ``run`` and the flop that remembers its previous
value both reset to 1 (already seen), so a ``run`` bit left at 1 through a core
reset cannot start a second BIST over buffers that the dispatcher has just
credited again.


Test
----

Scan
~~~~

Every flop is scanned except the TAP and the IJTAG network, which the BIST run
covers. ASAP7's scan flops have no asynchronous reset, so the scanned logic uses
synchronous resets only. The reset synchronisers, which assert and release
synchronously, are scanned too, and ``test_mode`` bypasses them. The RTL ties
``scan_out`` low, and the flow stitches the chains. The partition has four
chains, cut by x after global placement, of 947, 947, 947 and 945 flops. The top
has sixteen chains, and each of them takes two partition chains: chain i of an
upper partition and then chain i of the lower partition in the same column. The
chain therefore leaves the partition array on the south edge, where the scan
outputs are.

The top's own flops are stitched after the clock tree is built, before any hold
repair. We walk the built tree depth first from the clock port, taking at each
net the nearest flop or branch next. Neighbours in a chain then share a leaf net
wherever the chain allows, and otherwise hang on sibling branches, so the skew
between them is small and few need a hold buffer. The walk is split by the
leaf's half of the die, each half is regrouped by tap from west to east (the
walk's order is kept within a tap), and each half is cut into the chains in
turn. A chain starts on flops of the south half, runs through a piece of the
north half's walk to the scan input of its upper partition, and after the lower
partition ends on flops of the south half again. The chains take the partition
columns from west to east, four chains a column, and the register-port flops
lead the chain whose south piece passes nearest them. Each chain's scan input
and output stand together at one of sixteen places spaced evenly along the
south edge, and a chain takes the pair nearest its two ends. The flow times the
scan ports at core speed, so the chain ends stay near them.

A link between two chain pieces, or to a partition's scan pins, can run across
the die. The resizer buffers a long link along the straight line between its
pins, and the legaliser then moves those buffers to the nearest rows, which put
pieces of route 11's links on opposite sides of a partition, where no
horizontal layer is free. Before that repair, a link whose ends stand in
different margins or channels therefore gets a BUFx4f at each corner of a path
through them. The path moves north or south only in the west and east margins
and the channels, and east or west only in the south or north margin, or in the
spine where that saves more than 200 um. A link from a channel or margin to a
pin in a margin row takes the one corner where the two meet, and a link with
both ends in one channel, margin or the spine takes none. The hop from an
upper partition's scan output to the lower partition's scan input, for
example, runs along the north margin to the nearest channel, down it and back
along the south margin. No piece of a planned path runs over a partition, and
the resizer's buffers between the corners stay in the rows of the piece. No chain ends on a partition's
scan output, whose path to the scan output port would not fit the ``clk`` period
that ``func`` and ``mbist`` give it, or on a synchroniser's first stage. The top
flops are shared out so that every chain has the same length within one flop:

.. list-table::
   :header-rows: 1

   * - Part of a chain, in shift order
     - Flops
   * - Register-port flops, in one chain only, then the lock-up latch
     - 81
   * - Top ``clk`` flops on leaves in the south half
     - about 140
   * - Top ``clk`` flops on leaves in the north half
     - about 140
   * - Chain i of the upper partition
     - 945 or 947
   * - Chain i of the lower partition in the same column
     - 945 or 947
   * - Top ``clk`` flops on leaves in the south half
     - about 140

The 81 register-port flops run on ``reg_clk``. They lead one chain, and the walk
of the ``clk`` tree starts beside them. They reach the chain's ``clk`` flops
through a lock-up latch (``scan_lockup``, a DLLx1 that repair may resize), which
is clocked by ``reg_clk`` and open while ``reg_clk`` is low. On a shift edge the
next ``clk`` flop therefore takes the bit that the last ``reg_clk`` flop held
before that edge, whichever of the two clocks arrives first. The latch adds no
shift cycle, and no chain ends on a ``reg_clk`` flop. On the early top of
release 1.1 (the top placed on the partition's placed abstract) the chains hold
2,316 or 2,317 flops, so a shift takes 2,317 cycles, against 3,542 on route 9.

In the ``shift`` mode every clock runs at 100 MHz, ``scan_en`` is 1, and every
clock gate is held open through its test enable, which takes ``scan_en``. The
tester must drive ``clk`` and ``reg_clk`` from one edge, so that their arrivals
differ by much less than the 5 ns low phase, which the lock-up latch needs. The
shift mode's constraints keep the two clocks apart, so the latch's path into
the ``clk`` flop is held to the 10 ns bound with no hold check, and the latch
stands in for it. The ``func`` and ``mbist`` modes hold ``scan_en`` at 0, so no
scan path is timed at core speed there, except from the last flop of a chain to
its scan output.

Memory BIST
~~~~~~~~~~~

Each partition has its own MBIST controller in RTL. It runs March C- at core
speed with two data backgrounds, solid (all zeros) and then alternating bits
(``0x55`` in every byte of every word), where a written "1" is the inverted
background:

  up (w0), up (r0, w1), up (r1, w0), down (r0, w1), down (r1, w0), up (r0)

That is ten operations per address for each background. The 128x64 macros
are tested in parallel (2 x 10 x 128 = 2,560 cycles) and then the two 256x32
macros in parallel (2 x 10 x 256 = 5,120 cycles). The controller stays busy for
those 7,680 cycles and three more while the last compare reaches the fail
flags, 7,683 cycles or 9.0 us in all. It has ten 128x64 lanes whatever the list
size, and the lanes of the path memories that six paths leave out (diagnosis
bits 6 and 7) are never compared and always read 0. Each macro has a sticky
fail flag. The flags clear at the first read of the next run, 128 cycles after
its start, not at the start itself and not on ``rst_n``, so that the ``tck``
side can still sample them while its copy of done lags.

A BIST is requested through the IJTAG network by setting the partition's ``run``
bit, which is also ``bist_clock_request`` and opens the partition's clock gate
at the top. A rising edge of ``run``, synchronised into ``clk``, makes the
request pending. The BIST starts once the partition holds no frame in either
buffer, no decode, no codeword pass and no unread result, and its input has been
closed for two cycles. While a request is pending or a BIST runs,
``frame_in_ready`` is held low in front of a descriptor only, so a frame that
has started to load is loaded, decoded and read out first. The input counts as
closed once ``frame_in_ready`` has been low for two cycles with no frame
loading, because a word taken before that can still be in the capture flops. A
started BIST completes even if ``run`` falls, and a core reset stops it. The
BIST run through the TAP is simulated on the final netlist, and again with a
faulty macro model that must report a failure.

The dispatcher still picks a partition with a pending BIST, and a descriptor for
it then waits in the row chain and stops the input stream until the BIST ends.
To avoid that stall, software clears the partition's enable bit before setting
``run``.

Power
-----

Clock gating
~~~~~~~~~~~~

Gating is hierarchical. The top gates each partition as a whole, and inside the
partition there is one gate per path (processing elements, operand and stage 0
to 2 registers) and one per unit (sequencer with the pointer table, sort with
the path metrics, partial-sum unit, soft-output unit, frame interface and BIST).
Every gate inside the partition opens while ``rst_n`` is low, so the synchronous
resets act. A path's gate opens only while that path is valid in a decode,
during a sort and at the start of a frame. At the top the data flops of the
passing bus, the row chain slices and the order FIFO load only with a transfer
and sit behind gates as well. So do the control flops that hold their value
between events. Each row slice stops the clock of its handshake flops and hold
count while no beat, grant or result passes through it. The dispatcher's
framing, frame settings and credits, the collector's frame settings, the order
FIFO's pointers and the settings registers are gated with their load
conditions. Left on the free clock are the TAP (tck), the synchronisers, the
reset pipeline of each slice, the two valid flops of the passing bus, the
one-bit handshake flops that load in every cycle, and the pending bit of the
frames-out counter. That bit registers the end of a sent frame and enables the
counter's gate a cycle later, so that ``soft_tready`` does not reach the gate's
enable, and a read adds it to the count, so the register reads as before. At
least 95% of the flops of
each level must be behind a gate. All gates use the wrapper ``clock_gate`` around
``ICGx1_ASAP7_75t_L``.

Workloads and budget
~~~~~~~~~~~~~~~~~~~~

Full load means all eight partitions decoding back to back, partial load means
two of the eight busy with the other six idle, and idle means no frame in flight
with the clocks running. The passing bus is quiet in all three, and the ratios
count standard cells only, at the typical corner. The full-load run used for IR
drop differs only in that every bit of the passing bus toggles in every cycle.

Let F be full-load power, B the power of a busy partition, I that of an idle one
and T the top's own power, which we budget at 0.05 F in every workload. Then 8B
= 0.95 F. The idle limit 8I + T <= 0.15 F gives I <= 0.0125 F, and the
partial-load limit 2B + 6I + T <= 0.40 F gives I <= 0.019 F, so the idle limit
binds. An idle partition may therefore draw at most about a tenth of a busy one
(0.0125 F against 0.119 F). Its clock is stopped at the top gate, so what is
left is leakage, and a partition's leakage at the typical corner must stay under
a tenth of its busy power. SLVT cells leak most, so their share is watched for
leakage as well as against the 28% cap. A top over its 5% budget takes the
difference out of that margin.

Macro power for IR
~~~~~~~~~~~~~~~~~~

For IR drop each macro counts its enabled power weighted by its enable duty from
the full-load run and its disabled power for the rest (128x64: 2.0 mW enabled
and 0.15 mW disabled, 256x32: 1.6 mW and 0.12 mW). Across the 64 large and 16
small macros that lies between 11.5 mW (all disabled) and 153.6 mW (all
enabled). The schedule run at six paths gives the enables of one 7,038-cycle
decode: a path memory at most 32.5% of the cycles, the partial-sum memory
21.8%, the codeword memory 7.3% with the readout, and the active channel buffer
512 cycles. A busy partition's macros then draw at most about 5.6 mW and the
chip's about 45 mW. These figures rest on the estimated macro powers and the
model's access counts, so they are estimates, and the enable duty measured in
the full-load run replaces them.

IR drop shares
~~~~~~~~~~~~~~

Static drop scales with current, so 3% at 1.25 times full-load power is 2.4% at
full-load power, which is what sign-off measures. The two levels' drops add, and
the 2.4% is divided as 0.6% for the partition, from its M6 pins to its cells,
and 1.8% for the top, from the bumps to the partition pins and its own cells. At
the typical supply of 0.7 V that is 4.2 mV and 12.6 mV per rail.


Floorplans
----------

Partition floorplan
~~~~~~~~~~~~~~~~~~~

The core is a square sized from the synthesised netlist. The floorplan stage
adds to the cell area the growth of every flop into its scan twin, multiplies by
a growth factor for the clock tree, port buffers and repair, adds the macros,
divides by 0.54 and rounds the side to the nearest multiple of 1.08 um. At six
paths the macros take 8 x 16.72 x 21.60 = 2,889.2 um\ :sup:`2` for the 128x64
and 2 x 8.36 x 42.00 = 702.2 um\ :sup:`2` for the 256x32, 3,591.5 um\ :sup:`2`
in all. The outline adds a 1.08 um margin on every side of the core.

The growth factor comes from the routed partition. Run part_signoff2 was
floorplanned with a factor of 1.10 and routed 6,033.8 um\ :sup:`2` of
standard cells from 5,705.8 um\ :sup:`2` synthesised and 276.3 um\ :sup:`2`
of scan growth, which is a factor of 1.009. Its 138.24 um core therefore came
to 50.8% utilization after routing, not 54%. With a factor of 1.01 the sizing
is

.. list-table:: Partition outline at RTL freeze
   :header-rows: 1
   :widths: 60 40

   * - Step
     - Value
   * - Synthesised cells and scan growth
     - 5,705.8 + 276.3 = 5,982.1 um\ :sup:`2`
   * - Times 1.01 for tree and repair
     - 6,041.9 um\ :sup:`2`
   * - Plus macros
     - 9,633.4 um\ :sup:`2`
   * - Divided by 0.54
     - 17,839.6 um\ :sup:`2`, a side of 133.57 um
   * - Core side, to the nearest 1.08 um
     - 133.92 um (124 x 1.08)
   * - Die side, with the margins
     - 136.08 um, 18,517.8 um\ :sup:`2`

That is 53.7% for the expected cells. The die's goal of at most 18,600
um\ :sup:`2` allows a core of at most 134.22 um, so the side is rounded to the
nearest step, not up: a step up adds about 290 um\ :sup:`2` of die. With the
BIST fail flags kept through ``rst_n`` the synthesised cells came to 5,827.9
um\ :sup:`2` (run part_outline2), a side of 134.40 um, which again gives a core
of 133.92 um and 54.4% for the expected cells. The earlier outlines were 157.68
um and 153.36 um at eight paths (partition runs 1 and 2) and 138.24 um at six
paths (runs 3 and 4, and the routed run part_signoff2).

The floorplan follows the data flow. The path memories and channel buffers stand
in two columns of four along the west and east edges, with their pins facing
inward. The macros have their pins on their own west side, so the west column is
mirrored. Channel buffer A and paths 0 to 2 are on the west, channel buffer B
and paths 3 to 5 on the east, with the channel buffers at the south ends next to
the frame input. The codeword memory sits at the south centre
beside the result port, and the partial-sum memory at the north centre beside
the processing elements. The processing elements, crossbar, low-stage registers,
sorter and pointer table fill the middle between the two columns.

All pins are on the south edge. The partition has 157 signal pins, which need
less than a third of that edge even at four M5 tracks each. Signals route on M2
to M6. The grid has M1 and M2 rails and M5 and M6 straps, the M5 straps tie into
the macros' M4 supply pins, and the M6 straps are the partition's power pins.

Top floorplan
~~~~~~~~~~~~~

The partitions stand in two rows of four. The lower row is placed as drawn, pins
south, and the upper row is mirrored about the x axis, pins north. Every
partition's pins face a die edge and the spine between the rows carries only the
passing bus. Every channel between partitions, the spine included, is 12 um
wide.

The spine runs west to east, so it routes on the horizontal layers. In 12 um it
has about 310 M2 tracks (seven per 0.27 um row), 250 M4 tracks (0.048 um pitch)
and 187 M6 tracks (0.064 um pitch), about 747 in all, and the bus needs 513.
M4 and M6 hold 437 of them, so at least 76 bus nets run on M2, and the global
router decides how many more. Stage 1 of the bus sits in the first
crossing, repeaters in the second and stage 2 in the third, each spreading 12 um
into the vertical channels above and below.

A leg of 150 um on M2 (46 ohm/um) is too slow for the 320 ps slew limit
whatever drives it: on route 6 such legs reached 519 ps on extracted
parasitics, and the strongest drivers still left 292 pins over. The spine
therefore has rows at the crossings and in four islands, one halfway between
each pair of neighbouring crossings or die edges (at about x = 83, 240, 388 and
539 um). An island is 16.2 um wide, three M7 strap pitches, and starts
1.35 um before a VDD strap, so that no rail runs more than about 4 um from a
strap. At placement every net that runs along the spine past an island or a
crossing by more than 20 um on both sides gets a BUFx6f repeater in the piece
of rows nearest its middle, until no leg is longer than about 75 um; the
placement stage stops if one is still longer than 100 um. A leg's 513
repeaters fill about half of an island's 35 rows. The islands carry soft
placement blockages, like the vertical channels away from the crossings: the
global placer keeps other logic out of them, while the repeaters and the repair
buffers are still legalised into them. Without them, route 10b's placer left
196 cells of the upper row chain and 27 of the collector in the first island,
whose nets ran along the first leg beside the bus.

The outline follows from the partition's side of 136.08 um (Partition
floorplan). Every micron added to the partition side adds four to the die width
and two to its height, and both sides are rounded up to 1.08 um. The plan's
123 um partition would have given 564.84 x 298.08 um, and the 140.40 um partition of
route 7 gave 633.96 x 333.72 um.

.. list-table:: Top outline
   :header-rows: 1
   :widths: 50 50

   * - Part
     - Size
   * - West margin (dispatcher, collector, bus entry funnel)
     - 24 um
   * - Four partitions and three channels
     - 4 x 136.08 + 3 x 12 = 580.32 um
   * - East margin (bus exit)
     - 12 um
   * - Die width
     - 616.32 um, rounded up to 616.68 um
   * - South margin (lower row chain, register port, TAP)
     - 24 um
   * - Two partitions and the spine
     - 2 x 136.08 + 12 = 284.16 um
   * - North margin (upper row chain)
     - 16 um
   * - Die height
     - 324.16 um, rounded up to 325.08 um

The die is 200,470 um\ :sup:`2`, within the limit of 202,000 um\ :sup:`2`.
With the crossings centred at x = 166.08, 314.16 and 462.24 um, the bus legs
are about 166 um from the west edge to stage 1, 296 um from stage 1 to stage 2
(repeated at the middle crossing) and 154 um from stage 2 to the east edge,
each cut again by its island. Signals route up to M7, over the partitions
too, where M7 is the only free layer and runs north to south. OpenROAD's global
router blocks its top layer over a block whose obstructions reach the layer
below, so with M7 as its top layer it routed nothing over the partitions. The
flow therefore gives the global router M8 as its top layer with all of M8's
capacity taken away (``flow/top/layers.tcl``), which leaves M7 open over the
partitions and puts no guide on M8, and the detailed router keeps M7 as its top
layer. A wire on M7 over a partition is not in the partition's timing views.

The top grid has M7 straps every 5.4 um, over the partitions down to their M6
pins, and M8 and M9 fingers of 1.5 um that alternate VDD and VSS every 2.5 um,
fed by bumps on a 50 um pitch that alternate VDD and VSS. On the 616.68 x
325.08 um die the bump array is centred, 13 x 7 = 91 sites from (8.34, 12.54)
um, 46 for VDD and 45 for VSS, and the fingers are placed so that every 16 um
pad covers three whole fingers of its own net. M9 and M8 are thin (0.4 ohm a
square at sign-off), and the kit allows no wider metal than 2 um, so the grid is
made of many fingers. With one 1.6 um strap a net every 50 um on M9 and every
25 um on M8, route 6 dropped 6.70% at full load. The same layout with the
finger grid dropped 3.7% on VDD and 4.3% on VSS, all of it under the bus cells,
which toggle every cycle in that workload and whose rails then reached a via
stack every 10.8 um; the partition pins stood at 1.5% to 1.75%. Hence the M7
straps at 5.4 um. These figures rest on the typical-only SRAM model and are
estimates. The pad is modelled as landing on its own net's fingers only, which
M9, the top layer, cannot draw: the chip's bump layer above it must do that.

Each M1 and M2 rail is tied to every M7 strap of its net by a stack of vias
from M2 to M7, so its stacks stand 5.4 um apart. The bus cells set that pitch:
route 6, whose rails there reached a stack every 10.8 um, dropped 3.7% under
them, and 5.4 um straps brought route 7 to 1.24%. The rail (M1 and M2 in
parallel, about 28 ohm/um) adds only part of that. At 8 uA per um of rail, the
mean current of a leg's 513 repeaters spread over half the rows of a 16.2 um
island, it drops about 0.8 mV midway between stacks 5.4 um apart and 3.3 mV at
10.8 um. The psm figures below imply about 28 uA per um in the worst rows, so
the repeaters' current is bunched well above that mean, and the stack's own
resistance counts as much as the rail's.

The stacks are three cuts wide across the 0.544 um strap. pdngen's default of
seven cuts leaves pads of about 0.5 um on M3 to M6, and in every 5.4 um of a
row those blocked 30 of the 150 M3 tracks and 22 of the 112 M5 tracks. Route
9's router left its last faults on M3 against them beside the west edge pins.
With three cuts the pads block 12 M3 and 10 M5 tracks. Each stack has a single
V5 cut whatever its width, so three cuts raise its resistance from about 20 to
30 ohm. The choice was made with OpenROAD's psm on the early top (commit
61adf2c with the spread stream pins, on the partition's placed abstract), placed
with each grid, with the flow's default activity, the passing bus toggling
in every cycle (24.4 mW in the top's cells), 13.4 mW in each partition and the
bump points of the sign-off configuration:

.. list-table:: Static drop of the early top at full load (psm, estimates)
   :header-rows: 1
   :widths: 46 18 18 18

   * - Rail stacks
     - VDD
     - VSS
     - M3 tracks blocked in 5.4 um
   * - Seven cuts at every strap
     - 1.16%
     - 1.30%
     - 30
   * - Four cuts
     - 1.35%
     - 1.35%
     - 18
   * - Three cuts
     - 1.43%
     - 1.42%
     - 12
   * - Two cuts, no strap pair at the west and east edges
     - 1.88%
     - 1.92%
     - 8

The worst cells are the repeaters at the east end of the first island in every
case. Without the edge strap pairs the bus port buffers at the west edge hung
7 um from a stack and went over 1.8%, so every strap keeps its stacks. On route
9 sign-off read 0.15% (VDD) and 0.07% (VSS) more than psm reads on the early
top with seven cuts, so three cuts should stay below 1.6% against the top's
share of 1.8%. That offset was measured with seven cuts only, so sign-off's ir
check on the next routed top decides, and four cuts (1.35% in psm, 18 M3 tracks
blocked) are the fallback.


Timing
------

The corners, OCV and uncertainty are those of the targets. The macros have only
a typical view and carry a 10% derate, so every figure that rests on them is an
estimate.

The top's ports have these budgets outside the block: 470 ps on the LLR and soft
streams, 590 ps on both ends of the passing bus, 4 ns on the register port, 8 ns
on the TAP, and 4 ns on the scan ports at the 10 ns shift period.

Every partition port in the ``clk`` domain is registered on both sides. An
output leaves a flop and lands in a plain capture flop at the other side, with
no logic in between, except for ``result_ready``. It passes one gate before the
partition's ``result_valid`` flop, because a valid/ready sender must know in the
same cycle whether its beat was taken. ``frame_in_last`` has no load in the
partition, ``rst_n`` leaves a slice flop and drives the partition's synchronous
resets directly, and the IJTAG ports are timed on ``tck``. A port path is then a
slice flop, a leg of at most 40 um in the top's margin and a partition flop, or
the reverse. The top's side of it is the slice's clock-to-output (70 to 100 ps
for a DFFHQNx2 at the slow corner), about 50 ps for the buffered leg and up to
100 ps of offset between the slice's clock and the partition's mean register
arrival, about 250 ps in all. The top is given 400 ps, which leaves room for its
derates and repair, and the partition keeps 1,176 - 35 - 400 = 741 ps. Outputs
are split the same way, with the slice's setup in place of its clock-to-output.
The IJTAG ports get 8 ns on each side, as at the TAP. Sign-off times each level
alone, so the paths across the partition boundary need a flat timing run of our
own, which has not been made yet.

A passing-bus leg must fit its cycle. The 155 um entry leg has 1,176 - 35 - 590
= 551 ps, the 270 um middle leg a whole cycle with one repeater stage, and the
140 um exit leg 551 ps before the outside budget. Top run 1, placed with the
larger partition of run 2 and the bus pins spread over 222 um of each edge,
missed all three legs, by 205 ps on the entry, 51 ps between the stages and
467 ps on the exit, and they have not been timed since.


Verification
------------

The partition and top testbenches are written from this specification and
check every result beat against the model's vectors in ``tests/cases/``. They
run under sign-off (``signoff run signoff/polar_part.toml --only
design,bench``, and the same for ``polar_top``), which also measures their line
coverage and the share of injected faults (mutants) that they catch. The
design review lists the run that covers each of its findings.

.. list-table:: Bench results with the partition ports registered on both sides
   :header-rows: 1
   :widths: 34 22 22 22

   * - Check
     - Bar
     - ``polar_part``
     - ``polar_top``
   * - Bench runs
     - all pass
     - 11 of 11
     - 12 of 12
   * - ``frame_cycles``
     - at most 8,000
     - 7,038
     - not measured
   * - ``throughput_mbps``
     - at least 870
     - not measured
     - 989.8
   * - Line coverage
     - 90%
     - 99.3%
     - 99.3%
   * - Mutants, all logic
     - 26 of 30
     - 26 of 30
     - 26 of 30
   * - Mutants, control logic
     - 14 of 20
     - 18 of 20
     - 15 of 20

The partition's smoke run includes three frames whose list is reordered after
its last sort. Frozen bits after the last information bit still move the
metrics, so a path of higher index can end closer to the best path than one of
lower index. With these frames the soft-output unit's choice of the nearest
disagreeing path is exercised for 14 of the 15 pairs of six paths. The top's
smoke run sends the ``top_lengths`` set (n = 8 and 9 to every partition) into a
sink that is ready in 10% of cycles, so results back up into every row slice.

Five control mutants of the top survive the CI run. Four of them change no
port under a host that keeps to the TAP and register-port protocols, or only
save power, for example the register port's start taken while ``reg_ack`` is
still high, which only a host that breaks the four-phase handshake reaches. The
fifth is a gap in the top bench. It changes the load of the east-end slice's
result queue when a take and a pop meet at one entry, and no run reaches that
case, not even with the 10% sink.
