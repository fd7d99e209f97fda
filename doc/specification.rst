Soft-output polar list decoder
==============================

The decoder sits beside the MIMO detector of a base-station baseband chip. For
each polar codeword it takes the channel LLRs from the detector, decodes them
with a successive-cancellation list of eight paths, and returns one 8-bit soft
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
     - about 24,000 per partition and 12,000 at the top, and never more than
       48,000 and 24,000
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
the decoder LLRs are signed 8-bit values in [-127, +127].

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
valid flag and an unsigned 10-bit path metric (0 to 1023). L is 8 as built, and
the RTL accepts 6 to 8. At the start of a frame only logical path 0 is valid,
with metric 0.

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
is 1, as a signed 8-bit number.

For example, take three valid paths with final metrics 0 (the best), 5 and 9. If
the best path has x(k) = 1 and only the path with metric 9 disagrees, the soft
value is -9. If both others disagree, it is -5.

The frozen mask alone decides which leaves carry information. The descriptor's
count K is carried for the host's records and is never checked.


Partition
---------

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
     - one per path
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
     - one N-bit partial-sum vector per path slot, 256 words at N = 1024
   * - Codeword memory
     - ``fakeram7_256x32``
     - 1
     - 4 bit positions of 8 path slots
     - final codewords of the surviving paths, read out as soft values

Each macro sits inside a wrapper (``sram_128x64`` or ``sram_256x32``) whose
multiplexer hands the macro to the BIST controller while a BIST runs. At
N = 1024 stage 9 fills 64 words of a path memory, stage 8 fills 32, and so on
down to one word for stage 3, which gives the 127 words. Stages 0 to 2 (seven
LLRs per path) are kept in registers next to the processing elements.

Units
~~~~~

The sort and prune unit takes the 16 candidates of an information leaf and
keeps the best eight in a two-stage bitonic network, with the ties broken as
above. For each survivor it gives the parent path and the decided bit.

The pointer table names, for each logical path and stage, the physical path
memory and partial-sum slot that hold its values. A survivor that clones another
path copies the parent's row, and its first write to a stage points that stage
back at its own memory. The table drives the 8-by-8, 64-bit crossbar from the
path memories to the processing elements, and decides which macros are enabled
in each cycle.

The processing element array has four min-sum elements per path, each computing
f or g on one pair of LLRs per cycle. At the two root nodes they read the active
channel buffer, whose words go to every path. The stage 0 to 2 registers are
copied by the clone map, so a leaf needs no macro access. At a left leaf two of
the four elements are free, and they compute the sibling leaf's LLR for both
values of the bit being decided.

The partial-sum unit combines decided bits into the partial sums that g needs.
A word of the partial-sum memory holds four positions of all eight path slots
(word p holds positions 4p to 4p+3), and stages 0 to 3 are kept in registers.
The partial sums of a left subtree depend on its last decided bit, so they are
formed during the parent's g from the pieces already stored, with the groups
taken in bit-reversed order so that each stored word is read once. The low words
are written back during that g, and the high words during the f nodes that
follow, when the port is otherwise idle. After the last leaf the unit forms the
codewords of the survivors in the same way and writes them into the codeword
memory. The schedule model fixed this organization, and the codeword memory is
not needed as a second bank.

The soft-output unit holds the final sorted metrics. While a result is read it
turns each codeword word into four soft values, so one 64-bit result beat takes
two codeword reads.

The sequencer walks the tree in order. It starts the node operations and drives
the addresses, the macro enables and the clock-gate enables of the units and
paths. Frozen flags
come from the active channel buffer, eight at a time, into a flag register in a
cycle when the buffer has no other access. The buffer is released (a
``buffer_release`` pulse) only after the last leaf has taken its flag and the
root no longer needs its LLRs.

The frame interface writes incoming channel words into a free channel buffer,
one word per cycle. The MBIST controller and the IJTAG segment are described
under `Test`_.

A partition can hold four frames at once: two in the channel buffers, one whose
leaves are done and which waits to write its codewords, and one whose result
waits in the codeword memory to be read.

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
     - Leaf LLRs of all paths registered. The 16 candidate metrics are formed,
       and at a left leaf the free elements form the sibling's two LLRs per path.
   * - 2
     - First half of the sort.
   * - 3
     - Second half of the sort, survivors registered.
   * - 4
     - Pointer table and stage 0 to 2 registers rewritten by the clone map. The
       sibling's LLR is selected by parent and bit. Bank selects, addresses and
       macro enables of the next read reach the macros, which sample them at the
       end of the cycle.
   * - 5
     - Read data from the macros through the crossbar into the processing
       element input registers (about 0.45 ns of the 1.14 ns left after
       uncertainty).

A right leaf needs no macro read, because its LLR was selected in cycle 4. Its
cycle 1 is therefore the left leaf's cycle 5, and two information bits in a row
take four cycles each. An assertion in the RTL checks the loop on every
information leaf, so every bench run covers it.

Cycle schedule
~~~~~~~~~~~~~~

Every macro has a single port, so the decode time is set by port cycles. At
stages 3 to 8 every output word is written once and every input word read twice
(once for f and once for g), about 3N/8 cycles per stage. The two root nodes
read the channel buffer and write the path memories in the same cycles. A leaf
costs one cycle, and an information leaf three more for the sort and pointer
rewrite. The plan budgeted 6,744 to 7,256 cycles at N = 1024 and K = 512 before
the partial sums, which built naively would add about 510 cycles (64 at each of
stages 3 to 8 and 127 at the root). The design target of 7,600 applies to every
mask with at most 512 information bits and may not rely on skipping frozen
subtrees.

The schedule model replays a decode port cycle by port cycle, books every macro
access, and fails if a single-port macro is used twice in one cycle. It follows
the partial-sum organization described under `Units`_. A decode counts from the
first channel-buffer read to the last codeword write. Run as ``python3
model/schedule.py`` (N = 1024, K = 512), it reports 6,995 cycles for every mask
it tried: a constructed mask, six structured ones (information in the first
half, in the last half, on even leaves, on odd leaves, in leaf pairs and closing
subtrees), four random ones and the worst found by a hill climb of 300 rounds.
The sequencer never skips a frozen subtree, so only the number of information
leaves matters. That leaves 605 cycles below the design target and 1,005 below
the limit.

.. list-table:: Port cycles of one decode at N = 1024, K = 512 (python3 model/schedule.py)
   :header-rows: 1
   :widths: 30 50 20

   * - Macro
     - Work
     - Cycles
   * - Each path memory
     - node reads 1,536, node writes 768, root writes 128, stage 3 256
     - 2,688
   * - Active channel buffer
     - root reads 256, frozen flags 128
     - 384
   * - Partial-sum memory
     - partial sums for g 516, rebuild 196, writes 770, codeword pieces 252
     - 1,734
   * - Codeword memory
     - codeword writes
     - 256
   * - Decode
     -
     - 6,995

The same run prints the pointer loop of two information leaves in a row, which
matches the table above: the right leaf's cycle 1 is the left leaf's cycle 5,
and the node after the right leaf reads its macros in cycle 8. Result readout
and the next frame's load overlap the decode and are not counted here.

Decode time and throughput
~~~~~~~~~~~~~~~~~~~~~~~~~~

The partition bench reports ``FIGURE frame_cycles``, once, in its workload run.
Frames are sent back to back and ``result_ready`` is held high. For every frame
after the first the figure counts the cycles from the previous frame's first
result beat to this frame's first result beat, and for the first frame it counts
from the cycle its last channel word was accepted to its first result beat. The
figure is the largest value over the frames with at most 512 information bits,
and it must not exceed 8,000.

The top bench reports ``FIGURE throughput_mbps`` in its full-load run. All eight
partitions are enabled, ``llr_tvalid`` and ``soft_tready`` stay high, and at
least 32 frames of N = 1024 and K = 512 are sent back to back. The window runs
from the cycle in which the last soft beat of the eighth frame leaves to the
cycle in which the last soft beat of the last frame leaves. The figure is 1,024
times the number of frames completed in the window, divided by the window's
length in microseconds at the bench clock period, and it must be at least 870.
Eight partitions at 8,000 cycles a frame give 8 x 1,024 bits every 9.41 us,
which is 870.4 Mb/s, so the limit leaves almost no room and the design target of
7,600 cycles (916 Mb/s) is what we aim for.


Top
---

Frame dispatcher
~~~~~~~~~~~~~~~~

The dispatcher parses each descriptor, keeps the frozen mask of the frame that
it is forwarding, clamps every LLR to 7 bits and sends the chosen partition one
descriptor word and then N/8 channel words, each holding eight {frozen flag,
LLR} bytes. The partition therefore stores no mask and loads one word per cycle.

Each partition has two credits, one per channel buffer. A credit is spent when a
descriptor is sent and returned by ``buffer_release``. Before each descriptor
the dispatcher picks, round robin starting after the last partition chosen, an
enabled partition with a credit. The order of the chosen partitions goes into an
order FIFO of 32 entries of {partition, tag, n} for the collector. 32 entries
cover eight partitions holding four frames each.

Result collector
~~~~~~~~~~~~~~~~

The collector waits for a result from the partition at the head of the order
FIFO and streams it onto the soft output with the tag of the FIFO entry, so
results leave in the order their descriptors were accepted.

Row chains
~~~~~~~~~~

The dispatcher and collector reach the partitions through two chains of register
slices, one along the north edge for the upper row (``u_part4`` to ``u_part7``)
and one along the south edge for the lower row (``u_part0`` to ``u_part3``),
with one slice per column. Partitions are numbered west to east in each row. The
slices carry the valid and ready handshake of both directions, and their data
flops load only with a transfer.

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

An IEEE 1149.1 TAP with IDCODE, BYPASS and an IJTAG instruction places an
IEEE 1687 network between ``tdi`` and ``tdo``. The network is hierarchical and
built from segment insertion bits (SIBs), the SIB-based hierarchical network of
IEEE P1687 Access Network Design Approaches (section Design Approaches). Its top
level is a chain of eight SIBs, one in each partition, so with every SIB closed
the path is eight bits long and one partition is reached without shifting
through the other seven. An open partition SIB adds that partition's BIST
register and a nested SIB in front of its diagnosis register.

Partition clock gates
~~~~~~~~~~~~~~~~~~~~~

The top has one clock gate per partition. Its enable is high while the
partition raises ``clock_request``, while its synchronised
``bist_clock_request`` is high, while the dispatcher or collector has a transfer
for it, while the core is in reset, and in test mode. ``clock_request`` resets
to 1, so a partition keeps its clock through the release of reset until it is
idle.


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
     - BIST busy and done, synchronised. The fail flags are sampled only while
       the synchronised done is high, because they hold still from the end of a
       run until the next start.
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
synchronised reset, registered once at the top and once inside the partition.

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
     - 16 ``clk`` cycles, with ``clk`` running
     - two synchroniser stages, the register at the top and the register inside
       the partition, one cycle for the partition and unit clock gates to open,
       and the clearing edge. That is six edges, and the rest is margin for
       reset distribution.
   * - ``reg_rst_n``
     - 4 ``reg_clk`` cycles, with ``reg_clk`` running
     - two synchroniser stages, the clearing edge and one cycle of margin
   * - ``trst_n``
     - 20 ns, no ``tck`` needed
     - the reset net's insertion delay and the flops' minimum pulse width, with
       margin

``trst_n`` must be asserted at power-up together with ``rst_n``, so every signal
that leaves the ``tck`` domain starts from a known value even while ``tck`` is
parked. What each reset does when it is asserted alone is specified in the
interface specification, together with the outcome of every request that meets
one.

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
synchronous resets only. The partition has four chains and the top sixteen. Each
top chain passes through two chains of one partition (chains 0 and 1 of
partition p in top chain 2p, chains 2 and 3 in top chain 2p+1) and a share of
the top's own flops. Chains are stitched after synthesis, and the RTL ties
``scan_out`` low. In the ``shift`` mode every clock runs at 100 MHz, ``scan_en``
is 1, and every clock gate is held open through its test enable, which takes
``scan_en``.

Memory BIST
~~~~~~~~~~~

Each partition has its own MBIST controller in RTL. It runs March C- at core
speed with two data backgrounds, solid (all zeros) and checkerboard
(``0x5555...``), where a written "1" is the inverted background:

  up/down (w0), up (r0, w1), up (r1, w0), down (r0, w1), down (r1, w0),
  up/down (r0)

That is ten operations per address for each background. The ten 128x64 macros
are tested in parallel (2 x 10 x 128 = 2,560 cycles) and then the two 256x32
macros in parallel (2 x 10 x 256 = 5,120 cycles), about 7,700 cycles or 9.1 us
in all. Each macro has a sticky fail flag, cleared at the next start.

A BIST is requested through the IJTAG network by setting the partition's ``run``
bit, which is also ``bist_clock_request`` and opens the partition's clock gate
at the top. A rising edge of ``run``, synchronised into ``clk``, makes the
request pending. The BIST starts once the partition holds no frame and no unread
result, and while it is pending or running the partition takes no new frame. A
frame that has started to load is loaded, decoded and read out first. A started
BIST completes even if ``run`` falls. The BIST run through the TAP is simulated
on the final netlist, and again with a faulty macro model that must report a
failure.

The dispatcher still picks a partition with a pending BIST, and a descriptor for
it then waits in the row chain and stops the input stream until the BIST ends.
To avoid that stall, software clears the partition's enable bit before setting
``run``.


Power
-----

Clock gating
~~~~~~~~~~~~

Gating is hierarchical. The top gates each partition as a whole, and inside the
partition there is one gate per path (processing elements, stage 0 to 2
registers and path metric) and one per unit (sorter, partial-sum unit,
soft-output unit, frame interface and BIST). At the top the data flops of the
passing bus, the row chain slices and the order FIFO load only with a transfer
and sit behind gates as well. At least 95% of the flops of each level must be
behind a gate. All gates use the wrapper ``clock_gate`` around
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
and 0.15 mW disabled, 256x32: 1.6 mW and 0.12 mW). Across the 80 large and 16
small macros that lies between 13.9 mW (all disabled) and 185.6 mW (all
enabled). With the access counts of the schedule run over a 6,995-cycle decode
(a path memory enabled 38% of the time, the partial-sum memory 25%, the two
channel buffers 512 cycles together and the codeword memory 512 cycles with the
readout), a busy partition's macros draw about 8.0 mW and the chip's about 64
mW. These figures rest on the typical-only SRAM model and are estimates, and the
full-load run's measured duty replaces them.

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

The cell budget is 24,000 cells, about 3,900 um\ :sup:`2` after scan, clock tree
and repair. The macros take 10 x 16.72 x 21.60 = 3,611.5 um\ :sup:`2` for the
128x64 and 2 x 8.36 x 42.00 = 702.2 um\ :sup:`2` for the 256x32, 4,313.7
um\ :sup:`2` in all. At 54% utilization the core is (3,900 + 4,314) / 0.54 =
15,211 um\ :sup:`2`, a square of about 123 um.

The floorplan follows the data flow. The path memories and channel buffers stand
in two columns of five along the west and east edges, with their pins facing
inward. The macros have their pins on their own west side, so the west column is
mirrored. Channel buffer A and paths 0 to 3 are on the west, channel buffer B
and paths 4 to 7 on the east, with the channel buffers at the south ends next to
the frame input. A column is 5 x 21.6 = 108 um tall, which leaves 15 um of the
123 um for spacing between macros. The codeword memory sits at the south centre
beside the result port, and the partial-sum memory at the north centre beside
the processing elements. The processing elements, crossbar, low-stage registers,
sorter and pointer table fill the 90 um wide middle, where the inner edge of
every path memory is about 45 um from the centre.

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
and 187 M6 tracks (0.064 um pitch), about 747 in all, and the bus needs 513. To
free the M2 tracks the spine has no standard-cell rows between the three channel
crossings.
Stage 1 of the bus sits in the first crossing, repeaters in the second and stage
2 in the third, each spreading 12 um into the vertical channels above and below.

.. list-table:: Top outline
   :header-rows: 1
   :widths: 50 50

   * - Part
     - Size
   * - West margin (dispatcher, collector, bus entry funnel)
     - 24 um
   * - Four partitions and three channels
     - 4 x 123 + 3 x 12 = 528 um
   * - East margin (bus exit)
     - 12 um
   * - Die width
     - 564 um
   * - South margin (lower row chain, register port, TAP)
     - 24 um
   * - Two partitions and the spine
     - 2 x 123 + 12 = 258 um
   * - North margin (upper row chain)
     - 16 um
   * - Die height
     - 298 um

With the crossings centred at x = 153, 288 and 423 um, the bus legs are about
155 um from the west edge to stage 1, 270 um from stage 1 to stage 2 (repeated
at 135 um) and 140 um from stage 2 to the east edge. Signals route up to M7. The
top grid has M7 straps over the partitions down to their M6 pins and wide M8 and
M9 straps, fed by bumps on a 50 um pitch that alternate VDD and VSS, which gives
11 x 6 = 66 bump sites over the die, 33 for each net.


Timing
------

The corners, OCV and uncertainty are those of the targets. The macros have only
a typical view and carry a 10% derate, so every figure that rests on them is an
estimate.

The top's ports have these budgets outside the block: 470 ps on the LLR and soft
streams, 590 ps on both ends of the passing bus, 4 ns on the register port, 8 ns
on the TAP, and 4 ns on the scan ports at the 10 ns shift period. Every
partition port in the ``clk`` domain is registered on both sides, so a port path
runs from a row-chain slice to the partition's port register. Of the 1.176 ns
the top is given 400 ps (slice clock-to-output, a leg of at most 40 um and the
skew between the slice and the partition's registers) and the partition keeps
the rest. The IJTAG ports get 8 ns on each side, as at the TAP. Sign-off times
each level alone, so the paths across the partition boundary are checked by a
flat timing run of our own.

A passing-bus leg must fit its cycle. The 155 um entry leg has 1,176 - 35 - 590
= 551 ps, the 270 um middle leg a whole cycle with one repeater stage, and the
140 um exit leg 551 ps before the outside budget. These are budgets until the
placed design is timed.
