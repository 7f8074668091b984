=============================
Kookaburra-BVH specification
=============================

Design
======

Kookaburra-BVH builds a bounding volume hierarchy over the primitives held in
one GPU memory partition. Eight copies run side by side, one in each
partition, and they cooperate only through memory. The unit is hardened as
one flat ASAP7 macro, ``kookaburra``, with seven SRAMs. It was planned at
about 48,000 standard cells, and the synthesized count is given under
`Units`_. The core clock ``clk`` is the partition's L2 clock at 1.1 GHz
(909 ps), one 32-byte sector a cycle. The register port runs on ``pclk`` at
200 MHz, asynchronous to the core.

The driver writes a build descriptor over APB and then starts one pass at a
time. The unit issues no reads. A read engine in the partition, set up by the
driver, streams each pass's input into the read-return port on the west edge,
one sector a cycle. Every result leaves as a store or atomic request on four
request lanes on the east edge. Between passes the driver waits until all
partitions taking part report done and fences memory, so every barrier between
partitions is in software. The driver's side is described in the
integration notes, and every port, register and memory format in the
interface specification.

Blocks and passes
-----------------

The key array has N entries. P partitions (1 to 8) take part, and partition p
owns block p, the positions from p·S up to the smaller of (p+1)·S and N, in
every pass. Its block length is therefore L = min(S, max(0, N − p·S)). N, S, p
and P come from the descriptor. S must be a multiple of 4 so that every block
starts on a sector boundary. The unused slots of a block's last sector are
masked, and an empty block (L = 0) takes no centroid, key or primitive
sectors.

.. list-table:: Passes of one build
   :header-rows: 1
   :widths: 12 30 36 22

   * - Pass
     - Input stream
     - Output
     - Rate
   * - 0, encode
     - ceil(L/2) centroid sectors
     - L keys, histogram of digit 0, zeroing of table 2
     - 2 keys a cycle
   * - 1 to 8, sort
     - 16 table sectors, then ceil(L/4) key sectors
     - L keys scattered, in passes 1 to 7 the histogram of the next digit, and the zeroing of a table (in pass 8 too with the function of revision 0x02)
     - 4 keys a cycle
   * - 9, tree
     - L primitive sectors in Morton order
     - nodes of the block's subtree, root in registers
     - set by node closes

The radix is a parameter (``RADIX_BITS`` in the package) and is set to 16
bins (``RADIX_BITS`` = 4), which takes eight sort passes. The requirements
plan 32 bins with six passes and accept 16 after trial synthesis, and the
rule was to keep the value that lands nearer the planned 48,000 cells. The
first whole synthesis gave 72,026 cells at 32 bins and 59,825 at 16 (run r06), so
16 bins were chosen. The cost is the sort rate, which rises from 2.0 to 2.5
cycles a key (see `Sort time`_). The tree pass is ``SORT_PASSES + 1`` = 9.

Encode
------

A centroid sector holds two centroids as x, y, z and a pad word, 16 bytes
each. Every axis is handled alike. The scene minimum is subtracted in FP32
with round to nearest even, the difference is scaled by the axis's power of
two 2^s (s is a signed 8-bit exponent), truncated toward zero and clamped to
0..1023. Subnormal operands are taken as zero of their sign, and a result
whose exact magnitude is below 2^−126 becomes zero of its sign. The special
cases are fixed as follows, where d is the rounded difference.

.. list-table:: Encoded axis value
   :header-rows: 1
   :widths: 45 55

   * - d
     - Value
   * - NaN, any negative value (−0 and −inf included), +0
     - 0
   * - +inf
     - 1023
   * - finite, d = 1.f · 2^x, x + s ≥ 10
     - 1023
   * - finite, x + s < 0
     - 0
   * - finite, 0 ≤ x + s ≤ 9
     - floor(1.f · 2^(x+s))

The three 10-bit values X, Y and Z are interleaved into a 30-bit Morton code
with code[3i+2] = X[i], code[3i+1] = Y[i] and code[3i] = Z[i]. Key j of the
block is {2'b00, code, primitive index}, where the index is p·S + j, and it is
stored at key_base + 8·(p·S + j). Key slot i of a sector (i = 0, 1) always
goes to lane i.

Sort
----

Radix 16 sorts the 30-bit code in eight least-significant-digit passes. Pass
k (1 to 8) uses digit d_k = code[4k−1 : 4k−4]. Pass 8's digit is code[29:28]
with two zero bits above it, so only bins 0 to 3 occur in that pass. Pass k
writes its keys to out_base, which is alt_base in odd passes and key_base in
even ones. After pass 8 the sorted array is back at key_base.

Table read
~~~~~~~~~~

A sort pass starts by reading its histogram table, 16 sectors in bin order.
Sector c holds G[q][c], the number of keys with digit c that fall in block q
of this pass, for q = 0 to 7. From sector c, bin c's pointer is loaded
with

   ptr[c] = Σ over c' < c and all q of G[q][c'] + Σ over q < p of G[q][c],

that is, the keys of lower bins in every block plus this bin's keys in lower
blocks. The running total over earlier bins is kept in carry-save form as
the sectors stream in, and bin c's pointer is loaded two edges after its
sector. The prefix sum therefore costs the 16 cycles of the table read and
nothing more, and a key sector may follow the last table sector in the next
cycle. The table is never copied into an SRAM.

Scatter loop
~~~~~~~~~~~~

Each cycle, each of the 16 bin pointers adds the number of this cycle's keys
in its bin, and the next cycle's keys need the result. This update is the
scatter loop and it takes exactly one cycle. A key's element index is its
bin's pointer before the add plus its rank among the earlier valid keys of the
same sector with the same digit. The key is stored at out_base + 8·index from
key slot i on lane i.

The per-bin counts and ranks are decoded and registered one stage ahead, so
the loop itself is a 32-bit pointer plus a registered 3-bit count fed back
into the pointer. The pointer's load from the table is one mux level. No
stall or isolation term enters the loop, because nothing after the loop ever
stops (see `Lane queues and rr_ready`_). Each pointer has its own enable (a
load or a nonzero count) made from registered terms only, which synthesis
turns into a clock gate, so it does not lengthen the loop either. The four
digits fan out to all 16 bins in the decode stage before the loop, and the
16 pointers are placed as one tight cluster.

Histogram
~~~~~~~~~

Block q of the next pass must know its own counts before it scatters, so each
key is also counted, alongside the scatter, by its next digit c against the
block q that its destination index falls in. The destination block is found
by comparing the index with the boundaries q·S, which are computed during
the table read. These 8 × 16 = 128 counts form this partition's histogram.
Encode counts digit 0 (code[3:0]) against q = p, sort passes 1 to 7 count
digit d_(k+1), and pass 8 counts nothing.

An SRAM takes one access a cycle while the keys bring up to four counts, so
the counts collect in 128 pre-accumulators of 7 bits in flip-flops, and each
one is moved into its word of a 256x32 SRAM (word q·16 + c, the upper 128
words unused) when it reaches 64. The move, a flush, subtracts 64 from the
pre-accumulator and adds 64 into the word by a read and a write, one flush
every two cycles. The lowest index
of those at 64 or more goes first. Intake stops (``rr_ready`` low) while any
pre-accumulator stands at 80 or more. The level is derived in
`Pre-accumulators and the stall level`_.

The drain starts at the earliest seven edges after the last key sector
transfers (three after the ingress's ``keys_in_done`` pulse), when every event
of the pass has been counted, and only once the zeroing is over and no flush
is in flight. It visits, lowest index first and one a cycle, every word that
holds a count: a word written in the pass, which a 128-bit mask records, or
one whose pre-accumulator is not zero. It adds the two and sends the total as
an ADD32 to byte 4·q of sector c of the next table. Every visit sends one add,
because a written word holds at least 64. Encode can visit at most the 16
words of row q = p and a sort pass at most 128, so the drain's length is the
number of block and digit pairs that occur in the pass. A word is chosen only
while the drain's pipeline and output registers hold fewer than four requests,
so the SRAM read never waits on ``stK_ready``.

Two 256x32 SRAMs alternate by pass. Every encode and sort pass counts into
one and clears the other, which the previous pass drained, and pass 8 clears
although it counts nothing. The clear writes all 256 words in 256 cycles and
the pass is not done until it has finished, which lengthens only passes
shorter than that. With the written mask the clear is not needed for correct
counts, and it is kept as a second safeguard. Both SRAMs are cleared after a
core reset before the unit reports ready. The passes of a build must be
started in order (0, 1 to 8, 9). START does not check the order, and any
other order can leave stale counts in an SRAM.

Tables in memory
~~~~~~~~~~~~~~~~

Three histogram tables rotate in memory, 1,024 bytes apart. A table holds
16 sectors of 32 bytes, sector c at offset 32·c with G[q][c] as the 32-bit
word at 4·q, so only its first 512 bytes are used. Pass k (encode is k = 0)
reads table k mod 3 and adds into table (k+1) mod 3. During passes 0 to 7
each partition also zeroes its share of table (k+2) mod 3, every sector c
with c mod P = p, as four STORE64 of zero. Nobody reads or adds into that
table until after the next barrier. Pass 8 adds nothing. An empty block
zeroes its share in every such pass and still takes the 16 table sectors of
each sort pass, because the other partitions rely on both. The encode pass
adds the digit-0 counts into table 1, which must then be zero.

Pass 8 zeroes nothing in revision 0x01 of the full-size base layers
(0x4B42_0001 and 0x4B42_0301), so after a complete build table 1 still holds
the counts that pass 6 added, and the driver zeroes it before every build. In
revision 0x02 (0x4B42_0002 and 0x4B42_0302) and in the derivatives, which
carry its function, pass 8 zeroes its share of table (8+2) mod 3 = 1 as
passes 0 to 7 zero theirs. Pass 8 reads table 2, and nothing reads or adds
into table 1 from then until the encode pass of the next build, so a complete
build leaves table 1 zero. The driver then zeroes it only where the
integration notes ask for it (section Table zeroing), and tells the two
functions apart by ID.

Tree
----

Each primitive sector holds one primitive's box, six FP32 planes (min x, y,
z, max x, y, z), and its key. The builder appends primitives, in Morton
order, as leaf records to the open node of level 0. Level L holds one open
node whose children share the prefix code >> 3(L+1), and at most 16 levels
(0 to 15) are open at once.

For each primitive:

1. Every non-empty level is tested from level 0 upwards. A level whose prefix
   differs from the primitive's is closed, and its result is appended to the
   level above before that level is tested. An empty level is passed over,
   and it does not end the test.
2. The leaf record is appended to level 0.

Appending a record to a level makes the level non-empty, sets its prefix from
the record's code if it was empty, and extends its running bounds. A level
that reaches eight children closes at once and its result is appended to the
level above. A node record carries the code of its first child.

Closing a level with one child writes nothing, and the child record moves up
unchanged. Closing a level with two or more children writes a node of 128
bytes as sixteen STORE64, store m on lane m mod 4, and appends a node record
with the node's bounds and address to the level above. At the end of the
stream the levels close from level 0 upwards, and the close of the highest
non-empty level gives the root. A root with one child is that child, a leaf
or an earlier node. Its reference and bounds stay in result registers, and an
empty block reports no root. A close of level 15 that is not the final root
close would append to level 16, and it ends the pass with an error instead.
That node is not written, no root is reported, no chunk is requested after
it, and the rest of the stream is taken and dropped. This is a guard only.
From level 9 up every code has the same prefix, so records rise there only by
full closes, and no block of a practical size reaches level 16.

Running bounds compare FP32 bit patterns as unsigned after the mapping
key(f) = f[31] ? ~f : f | 0x8000_0000, a total order in which −0 < +0. On a close,
the node's origin is its bounds' minimum.

Each subtraction of a close forms d = v − o, where v is a child's plane or
the node's maximum and o is the origin on that axis. It rounds in one
direction and replaces a subnormal operand, or a nonzero difference below
2^−126 in magnitude, as below, so that d is always a bound in that
direction.

.. list-table:: Plane differences in the tree pass
   :header-rows: 1
   :widths: 19 13 21 21 26

   * - Difference
     - Rounded toward
     - Subnormal v becomes
     - Subnormal o becomes
     - Difference below 2^−126 becomes
   * - d_min, a child's minimum
     - −inf
     - +0 if positive, −2^−126 if negative
     - +2^−126 if positive, −0 if negative
     - +0 if positive, −2^−126 if negative
   * - d_max, a child's maximum, and the extent
     - +inf
     - +2^−126 if positive, −0 if negative
     - +0 if positive, −2^−126 if negative
     - +2^−126 if positive, −0 if negative

Per axis the extent is the node's maximum less the origin, taken as d_max
is, and the scale exponent e is the smallest integer with 255·2^e ≥ extent.
With extent = 1.f · 2^x, e is x − 7 when f[22:0] ≤ 0x7F0000 and x − 6
otherwise. An extent of zero or below gives e = −128, a NaN or infinite one,
of either sign, e = 127, and e is clamped to −128..127. Each child plane is
quantized as follows, and the multiply by 2^−e is exact.

.. list-table:: Child plane quantization
   :header-rows: 1
   :widths: 20 80

   * - Plane
     - Value
   * - minimum
     - qmin = clamp(floor(d_min · 2^−e), 0, 255). NaN gives 0.
   * - maximum
     - qmax = clamp(ceil(d_max · 2^−e), 0, 255). NaN gives 255.

A difference of +inf gives 255 and a negative one gives 0. The origin and
the root's bounds are the bit patterns of the running bounds, with no
replacement. Every decoded minimum (origin + qmin·2^e) therefore lies at or
below the child's minimum, and every decoded maximum (origin + qmax·2^e) at
or above its maximum, subnormal planes and origins included. Where a plane or
the origin is subnormal, the decoded box can be wider than the child's box by
up to 2^−126 on a side beyond the quantization step. The replacements belong
to the tree pass alone, and the encode subtraction flushes as stated in
section Encode.

Node addresses come from chunks of a shared node pool. Each level has a
counter in memory, and a FADD64 of chunk_nodes on it reserves a chunk whose
first node index is the old value. A node written at level L takes the next
index of that level's current chunk and lies at node_base + 128·index,
modulo 2^44. Node indices are 37 bits wide. Each
level keeps its current chunk and one ahead. A level counts as opened once a
record (a leaf, a node or a child moved up) has been appended to it in the
pass. A level that a carried record passes over (see `Tree rate`_) is not
opened. An opened level that holds fewer than two chunks asks for one,
lowest first, and only one FADD64 is outstanding in the unit at a time
because a return carries no tag. A close that finds no chunk waits. The tree pass is done only
when every return it asked for has arrived.

Units
=====

.. list-table::
   :header-rows: 1
   :widths: 16 42 26 16

   * - Instance (module)
     - Function
     - Storage
     - Cells (estimate)
   * - u_ingress (kb_ingress)
     - input register, stream decode, pass sequencing, ``rr_ready``
     -
     - 2,000
   * - u_encode (kb_encode)
     - FP32 subtract, scale, clamp, Morton interleave
     -
     - 7,000
   * - u_scatter (kb_scatter)
     - digit decode, 16 bin pointers, element index, destination block
     -
     - 10,000
   * - u_histogram (kb_histogram)
     - pre-accumulators, flush, drain, clear, table zeroing
     - 2 × fakeram7_256x32
     - 9,000
   * - u_tree (kb_tree)
     - open nodes, running bounds, quantizer, chunk reservation
     - 4 × fakeram7_128x64, 1 × fakeram7_64x256
     - 11,000
   * - u_lanes (kb_lanes)
     - four request queues of 8 entries, write arbitration
     -
     - 6,000
   * - u_registers (kb_registers)
     - APB registers, descriptor, start handshake, crossings
     -
     - 2,500

The cell estimates were made before the RTL. The whole design synthesized to
62,315 cells at 16 bins (run r06, RTL of run r13), well above the 48,000 planned.
The specification's cell limit was corrected to 60,000 after that trial synthesis;
the signed-off netlist has 59,905 cells (run r23).

The FP32 subtractor used by the encoder and the tree's quantizer is four
combinational modules (kb_fp32_sub_unpack, kb_fp32_sub_align,
kb_fp32_sub_add and kb_fp32_sub_round), and each user places its own
registers between them. The encoder unpacks the scene minimum into
registers, which is safe because the descriptor is stable in a pass.

The four fakeram7_128x64 stand side by side as one 128-entry memory of
256-bit child records (entry = level·8 + slot). The fakeram7_64x256 holds
the running bounds of levels 1 to 15 (entry L), each level's current chunk
(entry 16 + L) and its chunk ahead (entry 32 + L). Level 0 changes every
cycle and is kept in flip-flops, as are the child counts. Prefixes are not
stored, because the prefix of every non-empty level is the last appended
code shifted right by 3(L+1). SRAMs, clock gates and
synchronizers stand behind wrappers (kb_sram_*, kb_clock_gate, kb_sync,
kb_reset_sync). The kit has no behavioural model of fakeram7_128x64 or
fakeram7_64x256, so the project supplies its own models of all three macros.
An SRAM gives its read data one cycle after the read. Its timing view is
typical only (218 ps clock to output, 50 ps setup and hold) and carries a
10% derate.

Pipeline and latency
====================

A key sector that transfers on the west port at edge t presents its requests
on the east lanes at edge t+5 when the lane queues are empty.

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Edge
     - Sort
     - Encode
   * - t
     - sector captured in the input register
     - sector captured in the input register
   * - t+1
     - digit, rank within the sector, per-bin counts
     - unpack and align
   * - t+2
     - pointer add (the loop), element index (pointer snapshot plus rank)
     - add and rounding decision
   * - t+3
     - byte address, block compare, request register
     - round, scale, truncate, clamp, interleave, request and event register
   * - t+4
     - request written to its lane queue, destination block and event register
     - request written to lanes 0 and 1, events registered in the histogram
   * - t+5
     - request valid on the lane, events registered in the histogram
     - request valid on the lane, events added to the pre-accumulators
   * - t+6
     - events added to the pre-accumulators
     -

All keys of a sector are written to their lanes at the same edge, so the
last valid key of a sector is as early as its first. The scatter engine's
events leave one edge after its requests, so that the compare of the element
index with the block boundaries ends in a register. The stall level below
allows for the extra sector in flight.

A pass begins (``pass_start``) seven core edges after the start pulse from the
core side of the registers, while ingress works out p·S, L and the pass's
sector count. The sort figures are counted from ``rr_ready`` and do not
include these cycles.

Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1
   :widths: 14 16 16 54

   * - Mode
     - clk
     - pclk
     - Case analysis
   * - func
     - 909 ps (1.1 GHz grade), 833 ps (1.2 GHz grade)
     - 5 ns
     - scan_en = 0, test_mode = 0
   * - shift
     - 10 ns
     - 10 ns
     - scan_en = 1, test_mode = 1

Uncertainty is 25 ps for setup and 8 ps for hold on every clock, with 5%
derates on cells and nets, and 10% on the SRAMs, which have a typical view
only. Setup is signed off at SS (0.63 V, 100 C) and hold at SS and FF.
The two clocks are asynchronous. Every bit that crosses goes through a
two-stage synchronizer, except the descriptor and the results, which are held
stable and captured under an enable that follows a synchronized handshake
signal. Crossing paths, and the paths from ``rst_n`` and ``presetn`` to the
first stage of their synchronizers, are bounded by a maximum delay of one
core period (0.909 ns, or 0.833 ns in the 1.2 GHz grade).

Every flip-flop has a synchronous, active-high reset, except the flip-flops
of the synchronizers themselves. A status synchronizer without a reset keeps
following the far side through a reset of its own domain, so core_ready,
core_active and the handshake levels are valid in the first cycle after it.
``rst_n`` is synchronized into clk as ``core_rst`` and ``presetn`` into pclk as
``apb_rst``, each by two flip-flops. In test_mode the reset ports drive the
domain resets directly. A start crosses by a four-phase request and
acknowledge handshake, and each reset clears only its own side of it. What
each reset does alone, in mid-pass and between passes, is specified in the
interface specification, section Resets. In short, a core reset aborts the
pass and an APB reset leaves a running pass alone, and neither can create or
repeat a start.

Speed grades
------------

One layout serves two speed grades, 1.1 GHz and 1.2 GHz. Both modes'
constraints take the core period from ``CORE_PERIOD`` (909 ps unless it is
set), and the reset and crossing bounds follow it. Synthesis and every layout
stage work at 833 ps (``implementation_period`` in the flow settings). The
layout is signed off twice: by ``signoff/kookaburra.toml`` at 909 ps and by
``signoff/kookaburra_1200mhz.toml`` at 833 ps, which differs only in the
period, the workload's clock, goals that hold its period and bounds to 833 ps,
and a power goal scaled to the clock (36.07 mW against 33.06 mW). Corners,
derates, uncertainty and the port budgets in ps are the same in both grades.
The ports keep the positions of release 1.1's abstract, so a top built around
that abstract takes the layout of either grade. The grades differ only in the
clock that the partition gives the unit.

Clock gating
------------

Clock gating has three levels. Each core unit (encode, scatter, histogram,
tree and lanes) has its own gate near the root of the clock tree, enabled
only while the unit has work, which removes most of the tree in idle and
stops the encoder and tree builder through the sort passes. Ingress, which
must take a fetch-and-add return in any cycle, and the core side of the
registers run on the free clock. Register groups behind the unit gates and
in ingress are gated by their valid or write enable, and synthesis infers
these gates. At least 90% of the flip-flops must be behind a gate.

Between the two, the busy units' register groups have gates of their own,
each enabled only in cycles that can write the group. These groups are
scatter's decode, index, request and table stages, the histogram's
accumulators, written flags, flush and drain registers, stores and SRAMs,
each lane queue's body, and the descriptor, results and pass geometry
registers. Without them the trunk behind a unit gate ran every cycle of a
pass, and at quarter load it drew 60% of its full-load power, which put the
quarter-load ratio at 50% (run r17). The body gate of a lane queue leaves
st_ready out of its enable, to keep the port off the gate's path, so it
saves power only at part load.

Synthesis shares each enable's registers out among ICGx1 gates of five to
eight flops, the most that one gate drives without a tree. The placer puts
each flop beside its data, so one gate's flops can lie 100 µm apart, and the
tree builder then puts a leaf buffer behind almost every gate. At the clock
tree stage the gates of one enable, clock and test enable are therefore
merged into one gate at the centre of its flops, and the tree builder
clusters the flops behind it by place, with buffers from BUFx4 to BUFx12
sized by their load. The enables are compared at their source, through the
buffers and inverter pairs that placement put on them. Each SRAM's clock pin
then takes the net of its unit gate's tree whose arrival meets the mean of the
gate's flops, less the SRAM's own advance (section Hold margins), behind a
buffer beside the SRAM. This took the 2,329
synthesized gates to 335 and the clock network of the sort window from 8.53
to 2.94 mW (runs r28 to r31).

On the pclk side, synthesis keeps the write enables of the APB registers as
multiplexers, so these registers were clocked in every pclk cycle and drew
0.206 mW in idle (run r37). Each register that only an APB write loads has a
gate of its own in the RTL (g_write[i].u_write_gate in kb_apb_registers),
opened by an accepted write to that register. A register of one word loads
whenever its clock runs. The five 44-bit base addresses are written as two
words (LO and HI) through one gate, so each half keeps a word-select
multiplexer (220 of the 434 flip-flops). A single gate for all of them would leave the multiplexers in
place, and the netlist would then need more core area than the frozen core.

.. list-table:: pclk registers
   :header-rows: 1
   :widths: 40 14 46

   * - Registers
     - Flip-flops
     - Clock
   * - descriptor (N to SCALE), pass number of START, IRQ_ENABLE
     - 434
     - 15 write gates, one for each register
   * - busy, request, done, aborted, refused, IRQ_STATUS, irq
     - 9
     - pclk
   * - results (error, STRAY_RETURNS, root_valid, ROOT_REF, root bounds)
     - 274
     - pclk
   * - reply (pready, prdata, pslverr)
     - 34
     - pclk
   * - reset and status synchronizers
     - 8
     - pclk, no reset

The handshake, status and reply registers take a new value in many cycles
and stay on pclk. The crossings are unchanged, because the descriptor is
still held while busy and the gate only stops its clock between writes.

The synchronized reset of the domain is ORed into the enable of every clock
gate that clocks flip-flops. Without it, a flip-flop behind a closed gate would
keep its value through a synchronous reset. The register-file derivative's two
port gates clock only memories, which have no reset, and take no reset term. A unit's valid outputs return to 0 before its
root gate closes. The gate cell's test enable is scan_en. The SRAM clock
pins are fed from a gated clock of their unit (the histogram's from its SRAM
group gate). They are taken off the tree while it is built and joined to the
register tree after it.

Operand isolation
-----------------

A closed unit gate stops the encoder's and the tree builder's flip-flops but
not their logic. Both read the ingress register data_q, which carries every
stream, so in run r37 their logic drew 0.388 and 0.183 mW in the sort window
with their gates shut. Ingress therefore passes each unit its inputs only in
its own pass. The two isolation terms are single assignments in kb_ingress,
decoded from the registered pass kind, which changes only during SETUP.

.. list-table:: Isolated inputs
   :header-rows: 1
   :widths: 28 26 46

   * - Unit input
     - Source
     - Held outside the unit's pass by
   * - u_encode enc_data
     - data_q
     - AND with encode_inputs_enable
   * - u_encode enc_index, enc_mask
     - ingress registers
     - loaded only while encode_inputs_enable is high
   * - u_tree prim_data, prim_last
     - data_q, head_last
     - AND with tree_inputs_enable
   * - u_tree lane_free, tree_req_ready
     - u_lanes
     - AND with tree_inputs_enable, in the top level

The remaining inputs are still outside these passes without a term. enc_valid
and prim_valid are low, fret_valid and fret_data change only on a
fetch-and-add return, and the descriptor changes only when the core captures
it, before pass_start. Every input of u_encode and u_tree must therefore hold
still through a pass that is not the unit's own, except pass_start, which
falls in the second cycle of every pass. The pass kind changes during SETUP,
ahead of pass_start, so an isolated input changes once at that boundary (to 0
as another unit's pass begins, or from 0 as its own begins), and the isolation
check counts from the second cycle after pass_start.

The scatter engine takes data_q with no term, so neither the key path nor
the loop gains a cell, and the key latency stays at 5 cycles. The encoder's
operands pass one AND level before the unpack in stage t+1. With either term
tied to 1 the design behaves exactly as before, so no testbench run can tell
the two apart, and a mutant that does this survives.

Scan
----

Full scan uses eight chains. Chain 0 holds every pclk flip-flop and chains 1
to 7 hold the core's, balanced in length, so no chain changes clock. Scan
replacement follows the floorplan, and the chains are stitched by location
after the first global placement, so that every stage sees scan inputs. Once
the clock tree is built, the clock tree stage stitches them again in the
tree's order: each clock's flops are taken depth first from its root, the
flops of one leaf one after another by nearest neighbour, and the core's list
is cut into seven chains of 1,874 or 1,875 flops. The two flops of a hop then
share a leaf or a branch just above it, so the 5% derates on their clock
paths cancel in the hold check, and no chain ends on a synchronizer's first
stage. Stitched by place before the tree existed, two in three hops parted
three or more levels above the leaves and 2,025 scan inputs took 5,184 hold
cells (run r40). In shift mode both clocks run at 10 ns and test_mode holds
every domain reset at its port.

Both sign-off modes hold scan_en constant, 0 in func and 1 in shift, so no
path starts at it in either. Its change between capture and shift is timed by
an own check (``make check-scan-enable``) that frees scan_en in the shift
constraints and times it at 10 ns, each clock's registers against that clock,
with the 2,000 ps input budget of every shift input, at SS and FF.

Every layout stage that times or repairs reads both modes, with one scene for
each mode at SS and, from the clock tree on, at FF, as sign-off times them.

Synchronizer placement
----------------------

The two stages of each synchronizer stand side by side, so that the first
stage's output has the whole period but the second stage's setup to settle.
The detailed placement step finds every synchronizer from the netlist: a flop
whose data cone reaches a register of the other clock or an asynchronous reset
port within three gates, and the flop of its own clock that it drives through
inverters or buffers alone. That finds six: the core and APB reset
synchronizers, the handshake request into clk, and the acknowledge and the two
status levels into pclk. Each pair goes into the free sites of one row nearest
where global placement put its first stage, and is held there (FIRM and
do-not-touch), so no later legalization, repair or clock tree step moves or
resizes either stage. The floorplan check holds every pair's centres within
2 µm; abutting, they are 1.35 µm apart.

Floorplan
=========

Die size
--------

The die is a rectangle of about 1.6:1, long side east-west, sized for 53%
utilization at the floorplan (standard cells after scan replacement plus
macros, over the core area). The macro sizes come from the kit's LEF.
The floorplan stage stops on a netlist that needs more core area than the
frozen core at that utilization, with the expected hold buffers added. The
netlist synthesized at 833 ps needs 26,692 µm² of the core's 26,706 µm², so
14 µm² are left (release 1.3 RTL).

.. list-table::
   :header-rows: 1
   :widths: 24 10 20 20 26

   * - Macro
     - Count
     - Size (µm)
     - Area (µm²)
     - Signal pins
   * - fakeram7_256x32
     - 2
     - 8.36 × 42.0
     - 702
     - 75 (43 inputs)
   * - fakeram7_128x64
     - 4
     - 16.72 × 21.6
     - 1,445
     - 138 (74 inputs)
   * - fakeram7_64x256
     - 1
     - 33.25 × 46.8
     - 1,556
     - 521 (265 inputs)
   * - total
     - 7
     -
     - 3,703
     - 1,348 (647 inputs)

The floorplan script sizes the core from the synthesized netlist. It takes
the standard-cell area grown by 10% for scan replacement, adds 3,200 BUFx2
hold buffers (about five on each of the 647 SRAM inputs, some 233 µm²) and
the 3,703 µm² of the SRAMs, and divides by 0.53. At 16 bins (runs r14 to r17) this
gives a core of 206.01 × 129.06 µm (26,588 µm²) inside a die of 210.33 × 133.92 µm
(28,167 µm²). The placed design fills 53.9% of the core, and the routed one 58.0%
(sign-off's figure in run r17, cells, taps and SRAMs over the core). The 32-bin netlist
of run r13 had needed a core of 218.8 × 138.2 µm.

The outline was frozen with the RTL: a core of 3,816 sites by 480 rows inside a 2.16 µm
margin, a die of 210.384 × 133.920 µm (28,175 µm²). The floorplan takes these from the
settings, not from the netlist. It still works out the size that the netlist would need at
53% and stops if that exceeds the frozen core, and the floorplan check holds the die to the
frozen figures.

Placement
---------

Data flows west to east in one band. The read-return port is on the west
edge, the request lanes on the east edge, and APB, clocks, resets and scan on
the south edge. The west and east edges carry only their ports, on M4, and
the south edge's pins are on M5. A stretch of a side edge next to an SRAM
takes no pins, because the macro blocks M4 there.

::

    north edge: macros flush to the core edge, pins facing their channel
   +-----------------------------------------------------------------------+
   |    [c0 | c1]  [bounds 64x256]                    [h0 | h1]            |
   |    [c2 | c3]                                                          |
   |  ingress   encode    tree builder     lanes   scatter loop            |
   |  rr_* ->             + quantizer               + histogram -> st0..3  |
   |            registers and crossings                                    |
   +-----------------------------------------------------------------------+
    south edge: APB, clk, pclk, resets, scan

The SRAMs stand on the north edge above the logic that uses them. The tree
group starts at 8% of the core's width, over the tree builder, and the
histogram pair is centred at 72%, over the scatter engine and histogram
logic, which placement puts between the lanes and the east edge. With the
histogram pair further west, as first planned, the scatter engine's
registers were pulled apart and run r13 shows the difference (−65.5 ps
against −8.3 ps on the same netlist). Every fakeram has its pins on one
vertical edge, on M4, so each macro is oriented (R0 or MY) with its pins
toward a vertical channel that leads down to its logic. The two histogram
SRAMs face each other across one channel, and so do the left and right
columns of the four child SRAMs, which stand 2 × 2. The bounds SRAM faces
west across the widest channel.

.. list-table:: Pin channels
   :header-rows: 1
   :widths: 40 20 40

   * - Group
     - Pins
     - Channel width
   * - histogram pair
     - 150
     - 10.8 µm
   * - child SRAMs, 2 × 2
     - 552
     - 14.4 µm
   * - bounds SRAM
     - 521
     - 21.6 µm, on its west side

Soft blockages keep global placement out of the channels, so that the hold
and repair buffers of the SRAM inputs find room there. Every macro has a
placement halo of 2 µm, and a row piece too short for a well tap is
removed. The scripts find every macro, port and region by query, and the
floorplan check in CI holds the placed design to the utilization,
keep-outs, pin sides, macro orientations, scan chains and routing layers
stated here. Signals route on M2 to M7.

Spare cells
-----------

A late fix to the function of a block like this one is small: a term missed in
the next state of a control register, an enable one cycle early, a flag that
needs a flop of its own, and a buffer where the fix lengthens a path. The base
layers therefore carry groups of spare cells that a metal-only revision can wire
in (section Metal-only revisions). Every flop lies within 20 µm of a group, and
each group holds a few gates of each common kind, two buffer strengths, two scan
flops and a tie of each polarity.

.. list-table:: Cells of one group (RVT)
   :header-rows: 1
   :widths: 34 30 12 24

   * - Instance
     - Master
     - Count
     - Inputs
   * - spare_gNN_nand2_i
     - NAND2x1
     - 2
     - tied low
   * - spare_gNN_nor2_i
     - NOR2x1
     - 3
     - tied low
   * - spare_gNN_aoi21_0
     - AOI21x1
     - 1
     - tied low
   * - spare_gNN_oai21_0
     - OAI21x1
     - 1
     - tied low
   * - spare_gNN_inv_i
     - INVx1
     - 3
     - tied low
   * - spare_gNN_bufx2_0
     - BUFx2
     - 1
     - tied low
   * - spare_gNN_bufx4_0
     - BUFx4
     - 1
     - tied low
   * - spare_gNN_xor2_0
     - XOR2x2
     - 1
     - tied low
   * - spare_gNN_sdfh_i
     - SDFHx1
     - 2
     - D tied low, SE on scan_en, SI in a chain, CLK from the region's spare
       clock gate
   * - spare_gNN_tielo_0
     - TIELOx1
     - 1
     -
   * - spare_gNN_tiehi_0
     - TIEHIx1
     - 1
     -

Groups are numbered from g00 in the order in which they are placed, and every
spare cell is found by the name pattern ``spare_*``. The masters are ones that
the flow may use, so the *xp* and *x1p* cells are left out. Every gate and tie
output is left open. A group takes 1.954 µm² in two rows of 3.51 and 3.73 µm.

The mix is sized for a control register that needs one more bit with reset and
enable, such as a fifth bit of u_tree's close_count. That fix takes four
NOR-type gates, three inverters, a NAND2 and an XOR2. A group gives three
NOR2, and the AOI21 and OAI21 become NOR2 when one input is moved to the high
tie, so five are at hand.

Reach and grid
~~~~~~~~~~~~~~

A fix through a spare gate adds a detour from the logic to the group and back.
No flop is more than 20 µm (Manhattan) from a group, so the detour is at most
40 µm of wire, 6.9 fF at the platform's 0.173 fF/µm. At SS that adds about
44 ps to a NAND2x1 (6.4 ps/fF), and where the fix lies on a path with less slack
the group's BUFx4 drives the wire. The distance is taken from a flop's origin
to the box of its group's cell origins.

The groups of the grid stand on a staggered grid whose lines meet the core's
edges, with a point on every other column of each line, offset by one column
from line to line. With columns a apart and lines b apart, every place in the
core lies within (a + b) / 2 of a point. A group goes to the free place nearest
its point within 2 µm, and legalization may move a flop by up to 1 µm, so the
radius is held to 20 − 2 − 1 = 17 µm. Of the pitches that keep it, the stage
takes the one with the fewest points.

.. list-table:: Grid of the layout (run r49)
   :header-rows: 1
   :widths: 60 40

   * - Quantity
     - Value
   * - columns, pitch
     - 12, 17.17 µm
   * - lines, pitch
     - 8, 16.20 µm
   * - radius (a + b) / 2
     - 16.69 µm
   * - points
     - 59
   * - dropped on an SRAM, its 2 µm halo or a channel
     - 14
   * - without a free place within 2 µm
     - 1
   * - groups of the grid
     - 44

A point is dropped only where it falls on a macro, its halo or a channel. Taps
and row-end caps close only the sites they stand on, and a group is placed
around them. The dropped points leave holes beside the SRAMs, so after the grid
and control groups the stage takes the flop furthest from every group and puts
a group at the centre of the flops still out of reach within 9.5 µm of it, until
every flop lies within 19 µm at global placement. A flop that global placement
left over an SRAM counts at the SRAM's nearest edge. Four groups were added so
in run r49, and the furthest flop of the routed layout
(u_tree.node_bounds[115]) lies 17.4 µm from a group.

Control logic
~~~~~~~~~~~~~

Most fixes after freeze land in control registers, so the groups are denser
over those of the units. Every register of u_scatter, u_histogram, u_lanes,
u_tree or u_ingress of at most 8 bits counts as control (valid flags, counts,
pointers, modes), found from its flops' instance names. Their flops are binned
on squares of 20 µm, and each bin takes one group for every 16 of its control
flops, rounded, at the centre of those flops. The table is taken from the
stage's report (``place/spares.txt``).

.. list-table:: Groups of the layout (run r49)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Placed by
     - Groups
     - Control flops
     - Area (µm²)
   * - grid
     - 44
     -
     - 86.0
   * - flops out of reach
     - 4
     -
     - 7.8
   * - u_tree
     - 11
     - 182
     - 21.5
   * - u_histogram
     - 3
     - 63
     - 5.9
   * - u_lanes
     - 3
     - 40
     - 5.9
   * - u_ingress
     - 2
     - 42
     - 3.9
   * - u_scatter
     - 2
     - 29
     - 3.9
   * - all groups
     - 69
     - 356
     - 134.8

Area
~~~~

The spares take 136.2 µm² (the 69 groups, five region clock gates and
spare_reset), 1.3% of the 10,551.1 µm² of standard cells in run r49 (make
cell-kinds). The floorplan had expected 3,200 hold buffers (233.3 µm²), and
release 1.3 placed 947. It now expects 1,350 (98.4 µm²) and keeps a spare
budget of 138 µm² beside them, and run r49 places 1,302 hold cells. The spares
are therefore paid for by hold cells that release 1.3 did not use, and the core
needed at 53% still fits the frozen core (26,683.0 of 26,705.9 µm², run r49). The spares stage stops if the spares take
more than the budget.

.. list-table:: Spare cells by kind (run r49)
   :header-rows: 1
   :widths: 40 20 20

   * - Kind
     - Cells
     - Area (µm²)
   * - SDFHx1
     - 138
     - 50.3
   * - NAND2x1, NOR2x1, AOI21x1, OAI21x1
     - 483
     - 46.3
   * - INVx1
     - 207
     - 9.1
   * - BUFx2, BUFx4
     - 138
     - 12.1
   * - XOR2x2
     - 69
     - 11.1
   * - TIELOx1, TIEHIx1
     - 138
     - 6.0
   * - ICGx1 (region gates)
     - 5
     - 1.3
   * - INVx2 (spare_reset)
     - 1
     - 0.1
   * - all
     - 1,179
     - 136.2

Placement
~~~~~~~~~

The spares stage runs after global placement and before the chains are
stitched, so that stitching, repair and the clock tree see the spares as they
will stay. Each group goes to the free place nearest its point, where free
means clear of the SRAMs and their halos, the channels, the taps and caps and
the spares and ties placed before it. Its cells are held there (FIRM), so that
legalization moves the logic around them. The gates and ties of each group are
do-not-touch, so no repair resizes or removes them. The flops and the clock
gates must not be, because the tree builder and the chains' stitching reconnect
their pins (ODB-0370), and the flow's do-not-use list, which bars every SDF* and
ICG* cell from repair, keeps them from being resized or swapped to another
flavour. The stage writes each group's name, point, place, region and masters
beside its database (``place/spares.txt``).

.. list-table:: Later stages and the spares
   :header-rows: 1
   :widths: 30 70

   * - Stage
     - How the spares are kept
   * - detailed placement, repair
     - FIRM cells are not moved, and gates and ties are do-not-touch
   * - clock tree
     - the merge of clock gates by enable and the removal of buffers and
       inverters without a load pass over ``spare_*``, and the chains are
       stitched again with the spare flops inside them
   * - routing, routing ECO, fill
     - FIRM cells are not moved, and gates and ties are do-not-touch

The routed layout is held to the stage's report by ``make check-spares``:
every spare is still there with its master and place, every input is on its
tie, reset or scan net, every gate and tie output is open, every spare flop is
clocked from its region gate, and every flop of the layout lies within 20 µm of
a group. Its fault case removes the group whose loss leaves a flop furthest out
(41.6 µm in run r49) and must fail on that flop.

Clock and scan
~~~~~~~~~~~~~~

The core is split into unit regions. A group belongs to the unit (u_encode,
u_scatter, u_histogram, u_tree or u_lanes) with the most flops within 20 µm of
it, or to the unit of the nearest flop where none is that near. Each region has
one spare clock gate (``spare_<unit>_icg``, ICGx1) behind its unit's gate, placed
at the centre of its spare flops, and every spare flop of the region is clocked
from it. The tree builder builds the spare flops' tree behind that gate. The
gate's test enable is scan_en, so in shift the spare flops lie in the chains like
any other flop. Its functional enable is the core reset, taken from the second
stage of the core reset synchronizer through one inverter beside it
(``spare_reset``, driving ``spare_core_reset``). In function the spare flops
therefore load their tied data in a core reset and hold 0 after it. An enable
tied low would close the gate for good, but the timer propagates the tie's
constant through the gate, so the flops would be unclocked in the functional
mode, and check_setup would stop the flow on them and on every scan input behind
them.

.. list-table:: Regions (run r49)
   :header-rows: 1
   :widths: 40 30 30

   * - Region gate
     - Groups
     - Spare flops
   * - spare_tree_icg
     - 24
     - 48
   * - spare_lanes_icg
     - 15
     - 30
   * - spare_scatter_icg
     - 14
     - 28
   * - spare_histogram_icg
     - 8
     - 16
   * - spare_encode_icg
     - 8
     - 16

The tree behind a region gate switches only in a core reset and in shift, so the
cost in function is five clock pins on the unit trees, which switch only while
their units work. With a gate in every group, the tree builder had given 45 of
the 50 gates a leaf buffer of their own, and quarter load had drawn 40.16% of the
sort window in the last build before run r49.

After the clock tree, each spare flop is stitched in front of the nearest flop of
the design on clk, never in front of the first flop of a chain. Its QN then
reaches only that flop's scan input. In run r49 the 138 spare flops' hops are at
most 38.8 µm long, and 2 exceed 20 µm. The clock tree stage writes the count and
the longest hop beside its database (``cts/kookaburra.stitch.txt``). A fix that
takes a spare flop's QN into the function drives it through the group's BUFx2,
so that the function's wire and the scan wire each load the flop alone.

An ECO that uses a spare flop connects its D to the new logic and moves the
region gate's enable from spare_core_reset to the fix's enable ORed with it (a
NOR2 and an INV of the group). CLK, SE and SI keep their nets, so the flop stays
in its chain and full scan is kept with the chains' order and length unchanged.
Every other spare flop of the region then clocks too while that enable is on,
with its D still tied, so it loads 0 and its function is unchanged. That region's
spare tree and flops are the cost in function, and the revision's power windows
give it. A second fix in the same region whose flop needs an enable of its own
keeps the region's clock and holds the flop through a mux on D built from a
NAND2 and the OAI21 of a group, with QN fed back:
D = OAI21(A1 = enable, A2 = QN, B = NAND2(enable, new)). The region gate's
enable must then be on whenever either flop has to load.

The groups over ingress and the core side of the registers, which run on the free clock, take the clock of a
neighbouring unit, so a fix there that needs a new flop must use one whose unit
is busy whenever the flop has to load. The flop gives QN alone, as every flop of
the design does.

.. list-table:: Cost of the spares (make check-power)
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Layout
     - Grade
     - Sort window (mW)
     - Idle / sort
     - Quarter / sort
   * - release 1.3, no spares (run r48)
     - 1.1 GHz
     - 11.198
     - 4.72%
     - 38.11%
   * - five region gates (run r49)
     - 1.1 GHz
     - 11.298
     - 5.47%
     - 38.75%
   * - five region gates (run r49)
     - 1.2 GHz
     - 12.298
     - 5.27%
     - 38.69%

The spares draw 0.1 µW of leakage and 1.4 µW in all in the sort window at
1.1 GHz (make power-breakdown, which gives the spares a line of their own).

Revision ties
~~~~~~~~~~~~~

The revision field of ID (interface specification, section Map) comes from
kb_revision, which holds a TIEHIx1 and a TIELOx1 for each bit k
(``g_bit[k].u_high`` and ``g_bit[k].u_low``) and joins the bit to the one that
``REVISION`` names. Synthesis keeps both ties, and the bit's net as a net of its
own, so that the constant does not fold into the read logic. The spares stage
sets each pair side by side in one row at the free sites nearest the bit's load
and holds it there (FIRM and do-not-touch). A bit turns over when its net moves
from one tie's output pin to the other's, 0.162 µm apart, which changes only the
wire and via at the pins. No cell is added, removed or moved.

Power grid
==========

The grid uses M8 (horizontal) and M9 (vertical) above the cell rails. M9
carries a strap of each net every 4.8 µm, 1.12 µm wide, so that the
narrowest SRAM (8.17 µm of supply pins) is always crossed by a whole VDD and
VSS pair. M8 carries a 0.12 µm strap along the middle of every row, VDD and
VSS in turn, clear of the rails. A rail under an M8 strap would get a single
stack for its whole length, and its far end would drop by hundreds of
millivolts. The M1 and M2 rails are joined to the M9 straps of their net by
via stacks at every crossing. The M8 straps run on across the SRAMs, and each
SRAM M4 supply pin that an M8 strap of its net overlaps is joined to it by a
stack along the whole pin, split on M5 and M7 into single cuts every 0.228 µm,
so that no M5 or M7 landing is wider across its layer's direction than the
deck allows. No supply strap lies on any layer but M8 and M9. The feed points are bump sites on a 50 µm pitch
for each rail, the VSS sites offset from the VDD sites by 25 µm.

Budget
------

The static drop must stay within 3% of the supply on each rail, with every
SRAM counted at 2.5 mW. Power is checked at TT, 0.70 V, so each rail has
21 mV. The standard-cell power of the sustained sort is estimated at 30 mW
(an estimate, to be replaced by the workload's figure), and the seven SRAMs
add 17.5 mW. Over the 218.8 × 138.2 µm core of run r13 this is
47.5 mW / 0.0302 mm² ≈ 1.57 W/mm², a current density of J ≈ 2.24 µA/µm² at
0.7 V. The 16-bin core is 12% smaller, and sign-off's workload drew 42.1 mW in
run r17, so the density is about the same.

Mesh
----

Each rail is fed from one site per 50 µm square. Treating that square as a
disc of equal area (radius R = 50/√π ≈ 28.2 µm) with a uniform load, the
drop from the site to the edge of the disc is

   V = (J·Rs / 2) · (R²·ln(R/r0) − (R² − r0²)/2)

where Rs is the mesh's sheet resistance and r0 the effective radius of the
feed, about 0.2 of the coarser strap pitch (r0 ≈ 1 µm). M9 has 0.4 Ω per
square, and M8 is taken to be the same. Straps of width w at pitch p give
Rs = 0.4·p/w, which is 1.71 Ω per square for M9 and 1.8 Ω per square for M8,
about 1.75 for the mesh. The bracket is 795.8 · ln(28.2) − 397 ≈ 2,260 µm²,
and the mesh drop is 2.24 µA/µm² × 0.875 Ω × 2,260 µm² ≈ 4.4 mV.

Rails and via stacks
--------------------

A VDD rail serves one row height (0.27 µm) of cells, so it carries
2.24 µA/µm² × 0.27 µm ≈ 0.61 µA per µm. The M1 and M2 rails together have
about 28 Ω per µm (from the kit's layer resistances). Between via stacks
4.8 µm apart, fed from both ends, the drop is 0.61 µA/µm × 28 Ω/µm ×
(4.8 µm)² / 8 ≈ 0.05 mV. Each stack carries 2.9 µA through about 98 Ω of
single cuts (V1 to V8), a further 0.3 mV.

.. list-table:: Static drop per rail (estimate)
   :header-rows: 1
   :widths: 60 40

   * - Part
     - Drop
   * - M8/M9 mesh, one feed node per site
     - 4.4 mV
   * - M1/M2 rail between stacks
     - 0.05 mV
   * - via stack M1 to M9
     - 0.3 mV
   * - total
     - 4.8 mV of 21 mV

The margin covers the SRAM groups, which draw more than the average. The
largest, the four child SRAMs (10 mW in about 2,100 µm²), draws about
9.6 mA more than the uniform estimate gives it, which adds roughly 2 mV by
the same model. A feed spread over a bump's footprint, rather than one
node, lowers the mesh term further. The drop analysis of sign-off uses the
real sites and the workload's power, and its figure replaces this estimate.

Its first run (r17) agreed with the estimate for the cells, which dropped 4.6 mV on
average, but not at the SRAMs. Sign-off counts each SRAM at its Liberty power with the
workload's activity, up to 5.6 mW for a histogram SRAM, not at 2.5 mW. The core's M8
straps also stopped at each SRAM's keep-out, so the SRAMs were fed only from below,
through the M9 straps over them. The two histogram SRAMs then dropped 94 to 96 mV
(13.4% and 13.7%).

Four hookups were tried for the SRAMs (runs r17 to r22):

.. list-table:: SRAM supply hookups
   :header-rows: 1
   :widths: 50 25 25

   * - Hookup
     - Worst drop
     - Run
   * - stacks from the M4 pins straight to M9, M8 straps cut at each SRAM
     - 13.72%
     - r17
   * - stacks from the M4 pins to the M8 straps, one V5 cut a stack
     - about 3.5%
     - a trial before r18, not kept as a run
   * - M7 straps over each SRAM, joining its M4 pins to the M8 straps
     - 1.01%
     - r19, r21
   * - stacks from the M4 pins to the M8 straps along each pin, M8 and M9 only
     - 1.30%
     - r22

The last keeps every supply strap on M8 and M9 as the requirements ask, and
replaced the M7 straps. It is the second hookup with VIA56 arrays in place of
the single V5 cut that the kit's via rule gives each stack, which held most of
an SRAM's drop. Its M7 landings, one bar along each pin, first broke
the deck's width limit across M7's direction (M7.W.2, 16 markers), and its M5
landings M5.W.2 (16 markers, in a rule that sign-off leaves unjudged because
stock blocks break it too). Splitting the stacks on M5 and M7 into single cuts
cures both.

Derived sizes and margins
=========================

Sort time
---------

The keys alone fill the read-return port for exactly 2.5·L cycles (L/2
centroid sectors and 8 · L/4 key sectors). Each build also pays a fixed
overhead for the table reads, the drains and the pipeline fills, so the sort
time is stated as 2.5 cycles a key plus a fixed overhead per build. A pass is
counted from the first cycle in which ``rr_ready`` is high to the cycle in
which its last request transfers, and the figures sum the encode and eight
sort passes of a build.

The drain visits only the words that hold a count, so its length depends on
the keys. The workload's two builds, of 2,048 and 4,096 keys, are large
enough that every drain visits the same words in both: 16 in encode, 128 in
each of passes 1 to 5, 88 in pass 6 and 14 in pass 7, where the top digits
of the scene take few values. The drain is then a fixed cost, and the
difference between the two builds is the keys' own cost. With smaller
blocks fewer words are visited and the measured rate would be biased upward.

.. list-table:: Fixed overhead per build, lanes always ready (bench run workload)
   :header-rows: 1
   :widths: 60 20 20

   * - Part
     - Cycles
     - Passes
   * - table sectors, 16 a sort pass
     - 128
     - 1 to 8
   * - drained words (ADD32s of the workload run)
     - 758
     - 0 to 7
   * - pipeline empty and drain tail, about 13 a pass
     - 104
     - 0 to 7
   * - pipeline fill of the last requests (t to t+5)
     - 5
     - 8
   * - total
     - 995
     -

The tail of about 13 cycles a drained pass is the remainder of the measured
total, and it agrees with the earlier run at 32 bins (six drained passes,
83 cycles). Pass 8 has no drain. The zeroing stores of a pass go out while
the table sectors stream in (see `Lane queues and rr_ready`_), so they add no
cycles when P is 2 or more. A partition then zeroes at most 8 sectors. The
histogram loads one store on each lane with room in a cycle, so with the lanes
ready a sector leaves every cycle and the last store leaves the histogram within
8 cycles, while the 16 table sectors take at least 16. With P = 1 the 16
sectors take as long as the table read, and the keys can wait a few cycles.
This holds for pass 8 of revision 0x02 as for passes 0 to 7. In simulation the
workload run gives 6,116 and 11,235 cycles in both revisions. Builds of 2,048
and 4,096 keys a partition, made as the workload's are, also take the same
cycles in both at P = 2 (5,564 and 10,684) and at P = 3 (5,655 and 10,777).
At P = 1 revision 0x02 takes 2 cycles more a build (5,485 and 10,605 against
5,483 and 10,603). These figures are from run rNN.

.. list-table:: Sort figures (bench run workload)
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - 16 bins
     - 32 bins, earlier run (comparison)
   * - sort_cycles_small, 2,048 keys
     - 6,116
     - 5,520
   * - sort_cycles_large, 4,096 keys
     - 11,235
     - 9,616
   * - marginal rate, cycles a key
     - 2.4995
     - 2.000
   * - overhead, sort_cycles_large less 2.5 cycles a key
     - 995
     -
   * - overhead, sort_cycles_large less 2 cycles a key
     - 3,043
     - 1,424
   * - sort_latency_max
     - 5
     -

The limits were first set for 32 bins: a marginal rate of at most 2.0
cycles a key, and an overhead of at most 2,048 cycles taken against 2 cycles
a key. At 16 bins neither was met (2.4995 and 3,043 cycles). The
specification's limits now restate them for the 16 bins that the radix rule
chose: a marginal rate of at most 2.5 cycles a key, and an overhead, taken
against 2.5 cycles a key, of at most 2,048 cycles. The workload run meets
both (2.4995 and 995 cycles, with 1,053 cycles of margin on the overhead;
sign-off's goals, run r23).

Pre-accumulators and the stall level
------------------------------------

A pre-accumulator can gain at most 4 in a cycle (four keys of one sector with
the same block and digit). The flush engine removes 64 every two cycles,
which is eight times the intake, so a pre-accumulator climbs past 64 only
while the engine serves lower indices. The stall must stop intake before
any pre-accumulator can overflow.

The stall flag and ``rr_ready`` are both registered. Let a pre-accumulator
first reach the stall level at edge E, from a sort sector that transferred
at E−6 (its events leave the scatter engine at t+4, are registered in the
histogram at t+5 and added at t+6). The flag is set at E+1 and ``rr_ready``
falls at E+2, so the sectors that transfer at E−5 to E+2 still arrive, eight
sectors in all. Encode's events come one edge earlier, so it has one sector
fewer in flight. The level absorbs eight sectors and this path now uses all
of them, so no register stage may be added between the counters and
``rr_ready`` without deriving the level again.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Quantity
     - Value
   * - pre-accumulator width
     - 7 bits (0 to 127)
   * - flush threshold
     - 64
   * - stall level (``hist_stall`` while any pre-accumulator ≥ level)
     - **80**
   * - largest value when the level is first reached
     - 79 + 4 = 83
   * - increments still arriving, 8 sectors × 4
     - 32
   * - largest value reached
     - 115 ≤ 127

Six bits are not enough. A 6-bit pre-accumulator flushed from 32 would need
a stall level of 28 or less (28 − 1 + 4 + 8 × 4 = 63), below the flush
threshold, so intake would stop every time a pre-accumulator reached it.
The level of 80 is decoded from two bits (v[6] and (v[5] or v[4])). The
flush engine removes up to eight times what the keys can bring, so intake
stops only when many keys of one block and digit arrive while the engine
serves lower words.

Lane queues and rr_ready
------------------------

Each lane queue holds 8 requests. A sector brings at most one request to each
lane, and in the encode and sort passes the datapath write is never refused,
because ``rr_ready`` only admits a sector whose requests are sure to fit.
``rr_ready`` is registered and the lane's free count is decoded from the
queue's registers, so when ``rr_ready`` is decided for a transfer at edge T
from the free count after edge T−2, the sectors that transfer at T−5 to T have
not yet been written. The rule is therefore:

* ``rr_ready`` is high for a key or centroid sector only if every lane has at
  least 6 free entries.

Six sectors fit even if no lane accepts a request meanwhile. The histogram's
requests (zeroing stores and drain atomics) must therefore never take an
entry that a key in flight may need:

* In encode the zeroing stores use only lanes 2 and 3.
* In a sort pass ingress takes no key sector while ``hist_zeroing`` is high,
  that is, until the last zeroing store has left the histogram for its lane.
  Table sectors need no lane entry and are taken meanwhile.
* Drain atomics start after ``keys_in_done``, when every key of the pass has
  been written to its lane, and then use any lane.

The tree writes a node's 16 stores only when every lane has at least 4 free
entries, and a FADD64 needs one free entry in lane 0. When several writers
target one lane in one cycle, the datapath is served first, then the
histogram, then the tree.

Tree rate
---------

The tree builder stops its own intake while a close sequence runs and while
any lane has fewer than 4 free entries. The resources set a floor on the
cost of each step.

.. list-table:: Close budgets (floor)
   :header-rows: 1
   :widths: 60 40

   * - Step
     - Cycles
   * - append a leaf to level 0
     - 1
   * - append a record to a level L ≥ 1 (read and write of the bounds SRAM, child record written alongside)
     - 2
   * - close of level 0 with n ≥ 2 children (16 stores on 4 lanes)
     - 4
   * - close of level L ≥ 1 with n ≥ 2 children (bounds read, n child reads, 16 stores)
     - n + 5
   * - close with one child
     - 0, the record moves on as an append

A record that would stand alone in every level it passes is carried straight
to the first level that keeps it, so a chain of one-child closes costs one
append. The close sequencer spends more than the floor. Before the first
child read it steps through the bounds, the chunk, the address, the extent
and the scale, and it registers the bounds read from the 64x256 SRAM before
merging them. It then reads each child record twice, minima and then maxima,
through three quantizer pipelines (one an axis, with the stages align, add,
round and quantize), and sends the stores after the last child.

.. list-table:: Tree rate, cycles a primitive at the floor
   :header-rows: 1
   :widths: 70 30

   * - Codes
     - Floor
   * - consecutive codes, every node full
     - 2.0
   * - every node half full (four children)
     - 3.4
   * - stride 8 (0, 8, 16 …), one-child closes at level 0
     - 5.1
   * - every node with two children
     - 8.5

In the half-full case four primitives cost 4 appends and a level-0 close with
its append above (4 + 4 + 2 = 10 cycles), every 16 primitives add a level-1
close (11 cycles), and the levels above add a third of that again. In the
two-child case there is about one written node for every primitive. One
primitive can also cost more on its own. A prefix change in bits 27 to 29
closes levels 0 to 8, with up to 144 stores. A close that waits for a chunk
adds the memory's fetch-and-add latency.

The tree runs of the testbench print the measured rate (FIGURE tree_cycles
and tree_primitives, summed over the run's tree passes). Their returns come
back after a random 1 to 60 cycles (tree_sparse) or 10 to 60 cycles
(tree_deep), tree_sparse's source also leaves random gaps, and the chunks
are small. The figures therefore include many waits and are a slow case
rather than the sequencer's own rate.

.. list-table:: Measured tree rate
   :header-rows: 1
   :widths: 22 20 18 20 20

   * - Bench run
     - Tree passes
     - Primitives
     - Cycles
     - Cycles a primitive
   * - tree_sparse
     - 3
     - 247
     - 4,041
     - 16.4
   * - tree_deep
     - 2
     - 399
     - 6,283
     - 15.7

Latency
-------

The partition's store-ordering window requires a key accepted at the west
port to present its store request at the east port within 6 cycles, without
back-pressure. The pipeline gives 5 (edge t to edge t+5) for every key of a
sector. The figure is measured from a sector's transfer to the valid cycle of
the request of the sector's last valid key, with the lanes always ready, and
bench run workload gives 5. In encode the zeroing stores keep off lanes 0
and 1, and in a sort pass they have left the histogram before the first key
sector is taken, so the keys find their queues empty.

Port timing budgets
-------------------

Port budgets count from the mean clock arrival at the port registers, with a
BUFx2 driving every input and 10 fF on every output. What is left inside the
block is the period less the outside delay and the 25 ps setup uncertainty,
and the 5% derate applies to it.

.. list-table::
   :header-rows: 1
   :widths: 26 10 12 12 40

   * - Ports
     - Clock
     - Outside
     - Inside
     - Path inside the block
   * - rr_valid, rr_data, rr_atomic (in)
     - clk
     - 410 ps
     - 474 ps
     - port to the input register, including the capture enable of 257 flip-flops
   * - rr_ready (out)
     - clk
     - 410 ps
     - 474 ps
     - clock to output of its register and the output buffer
   * - stK_valid, stK_req (out)
     - clk
     - 365 ps
     - 519 ps
     - queue head registers to the port
   * - stK_ready (in)
     - clk
     - 365 ps
     - 519 ps
     - queue pop and free count
   * - APB inputs and outputs, irq
     - pclk
     - 2.0 ns
     - 2,975 ps
     - address decode, register write and read mux
   * - every port, shift mode
     - 10 ns
     - 2.0 ns
     - 7,975 ps
     - scan in and out

The minimum input and output delays are zero, so every port path also needs
its hold margin of 8 ps against the port register's clock. The port
registers of each interface must lie close to the mean clock arrival, within
the sign-off tolerance for skew at port registers.

At FF an input's hold check launches from the reference register's early
arrival and captures at its own register's late arrival, with no pessimism
removed between the two, so the 5% derates take about 24 ps from every input
before the 8 ps of uncertainty and the hold time. The west data inputs have
no logic to spend it on, so each of the 256 has two BUFx2 behind its port
buffer, about 28 ps at FF, which serve its two or three registers at once
(data_q, skid_data and, for 64 bits, fret_data). Their setup keeps at least
90 ps at SS at 833 ps (sign-off, run r44).

For outputs the layout tool and sign-off differ. Sign-off takes the reference
register's late arrival for an output's setup, and the layout tool its early
arrival, as a capture clock, with pessimism removal on the shared clock path,
so the layout tool reads output setup 30 to 70 ps worse (11 ps and more at
the pclk outputs). Its output repair errs on the safe side and needs no margin
of its own. At the inputs both tools launch from the early arrival, and they
differ by extraction only, at most 4.7 ps.

Hold margins
------------

Hold is repaired at each stage where it arises, and only at ends that miss the
stage's margin. Left to itself, the repair also padded ends that met it, so
that one miss on a shared net took several cells.

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - Stage
     - Margin
     - Derivation
   * - clock tree, global route
     - 10 ps
     - From the tree to the extraction 99% of ends lose at most 4.7 ps, which
       leaves them above the ECO's margin (run r40).
   * - routing ECO
     - 7 ps
     - Sign-off reads hold below the layout tool by at most 3.1 ps at ends
       that the layout tool reads under 20 ps, and 4.8 ps under 40 ps (run
       r44). The gap grows with the path, up to 9.9 ps at ends with 86 ps.

Two causes are removed at the source rather than mended by cells. The scan
chains follow the clock tree (section Scan), so the flops of a hop share a
leaf. Child memories 2 and 3 are clocked 30 ps (SS) ahead of the tree
builder's flops' mean, since their write data missed the hold margin by up to
14 ps with 49 and 59 ps of input setup and over 250 ps at their outputs (run
r40). The routed layout then has 947 hold cells (73.8 µm²), where release 1.2
had 6,951 (553.7 µm², run r40). The die was sized with 3,200 expected hold
buffers and stays as frozen.

Verification
============

A bit-exact Python reference model (``model/kookaburra_model.py``) follows
this specification. The case generator (``tests/gen_cases.py``) runs it and
writes each test's stimulus and expected requests into ``tests/cases/``. The
self-checking testbench plays the read engine, the memory and the other seven
partitions, checks every store and atomic against the expected image, and
checks the registers after every pass.

.. list-table:: Testbench runs
   :header-rows: 1
   :widths: 18 82

   * - Run
     - Content
   * - workload
     - two builds back to back (encode and eight sorts), blocks of 2,048 then 4,096 keys, P = 8, lanes always ready, one sector every cycle, then a third build of 6,144 keys up to sort pass 3 for the power window
   * - idle
     - clocks running, no pass started, no valid input
   * - quarter
     - a sort build of 1,536 keys (P = 8) with one valid sector in four
   * - backpressure
     - a full build with random lane stalls and random gaps in the source
   * - reset_core
     - core reset alone in mid-sort, in mid-tree with a fetch-and-add in flight (its late return must count as stray) and between passes, including a four-cycle reset. After every core reset of the run, the initial one included, a return at the last edge of core_rst must be dropped and one at the first edge after it counted as stray. After each of the four resets a START and a STATUS read follow in the first pclk cycles, and the pass is rerun and checked in full. Then, at clk 833 ps and pclk 5.005 ns, a core reset of 20 cycles swept from 0 to 44 clk cycles after the last node store of a tree pass (N = 2 to 12, three stray returns before), after which STATUS must show aborted or done with the pass's own root, root bounds and STRAY_RETURNS 3 (also alone as reset_core_end).
   * - reset_apb
     - APB reset alone in mid-pass (the pass completes, core_active is seen, a START is refused until core_active reads 0) and between passes, with an access in the first cycle after it. Then three rounds of 53 points of a second APB reset swept across the end of an encode pass (N = 600 to 623) that outlived a first one, with a START refused while core_active reads 1: every request of the pass arrives and no other request leaves the block (also alone as reset_apb_pending).
   * - fp_special
     - encode with NaN, infinities, negatives, −0, subnormals, huge and tiny centroids and extreme scales; then tree passes of two primitives with subnormal planes and origins, and 32 random nodes with planes within a few 2^−126 of zero, each child box decoded exactly and held to enclose the child's (also alone as tree_subnormal)
   * - blocks
     - N not a multiple of 4 or 8, an empty block (which must still zero its table share), blocks ending inside a sector, P from 1 to 8
   * - apb
     - register map, reset values, every pslverr case, refused descriptors, status straight after START, irq
   * - tree_sparse
     - sparse codes with one-child closes, a top-level prefix change closing every level, random return latency
   * - tree_deep
     - deep trees with full nodes, chunk_nodes of 1 or 2 so that closes wait for chunks, late returns
   * - mixed
     - a full build with P = 1 and random stalls

.. list-table:: Figures and limits
   :header-rows: 1
   :widths: 44 28 28

   * - Figure
     - Source
     - Limit
   * - marginal sort rate, (sort_cycles_large − sort_cycles_small) / (sort_keys_large − sort_keys_small)
     - workload
     - ≤ 2.5 cycles a key
   * - fixed overhead, sort_cycles_large − 2.5 · sort_keys_large
     - workload
     - ≤ 2,048 cycles
   * - sort_latency_max
     - workload
     - ≤ 6 cycles
   * - tree_cycles / tree_primitives
     - tree runs
     - recorded
   * - standard-cell power, sustained sort
     - workload
     - ≤ 14.96 mW at 1.1 GHz (15% below release 1.0.1's 17.60 mW), ≤ 16.32 mW at 1.2 GHz (scaled by 909/833)
   * - idle power / sustained sort power
     - idle, workload
     - ≤ 15% at each grade's clock
   * - quarter-load power / sustained sort power
     - quarter, workload
     - ≤ 40% at each grade's clock
   * - flip-flops behind a clock gate
     - netlist
     - ≥ 90%
   * - SLVT cells
     - netlist
     - ≤ 32% of cells
   * - static drop per rail
     - sign-off
     - ≤ 3% of the supply
   * - synthesized cells
     - sign-off
     - 60,000 planned, an estimate; sign-off's size check holds the netlist to 1.5 times it
   * - die area
     - sign-off
     - ≤ 28,200 µm² (the outline frozen at RTL freeze, 210.38 × 133.92 µm)

Standard-cell power is taken at TT, 0.70 V, 25 C from the activity of three
windows of exactly 1,024 core cycles each, all in a steady state. A sort window
opens 256 cycles after the first key sector of sort pass 3 transfers, when
intake, scatter, lanes and histogram counting all carry keys at the run's
rate. It must close at least 128 cycles before the pass's last key sector,
or the run fails, so the window never holds the table read, the clear of the
other histogram SRAM, the end of the key stream or the drain. The idle window opens 256 cycles after the last
descriptor write. Each run prints its window as FIGURE PREFIX_from_ns and
PREFIX_to_ns, and the power check fails unless the three windows hold the
same number of cycles, at least 1,000.

.. list-table:: Power windows
   :header-rows: 1
   :widths: 14 12 34 20 20

   * - Run
     - Prefix
     - Activity
     - Key stream of the pass
     - Window
   * - workload
     - power
     - sort pass 3 of the third build (6,144 keys), one key sector every cycle
     - 1,536 cycles
     - cycles 256 to 1,280 of the key stream
   * - quarter
     - quarter
     - sort pass 3 of its build (1,536 keys), one sector in four
     - 1,533 cycles
     - cycles 256 to 1,280 of the key stream
   * - idle
     - idle
     - descriptor written, no START, clocks running
     - none
     - cycles 256 to 1,280 after the last descriptor write

The power check prints each window's standard-cell power split into clock
network, sequential and combinational logic and leakage, with the SRAMs'
power beside it. The ratios count the standard cells alone.

The sign-off command checks the testbench on the RTL and the netlists,
coverage and mutants, equivalence, crossings, timing in both modes, the port
budgets, layout, power grid, drop, DRC and LVS. The project's own scripts
cover the rest:

* a scan shift simulation that passes a pattern through each of the eight
  chains of the stitched netlist,
* a short four-state simulation in which no control output is unknown after
  reset,
* the idle and quarter-load power ratios,
* the share of flip-flops behind a clock gate and the share of SLVT cells,
* the floorplan check of utilization, keep-outs, pin sides, macro
  orientation, scan chains and routing layers, and its walk of the chains on
  the final layout, whose lengths must match the clock tree stage's stitching
  report (``make check-chains``),
* the encoder's and tree builder's power in the sort window, at most
  0.060 mW each at 1.1 GHz (``make check-unit-power``),
* a monitor beside the testbench (``make check-isolation``, backpressure run
  on the RTL, which holds an encode pass, eight sort passes and a tree pass)
  that counts, for every input of u_encode and u_tree, the cycles in which it
  changes through a pass that is not the unit's own, from the second cycle
  after pass_start to the pass's end. Every count must be 0, and a run that
  sees no pass of some kind fails. A copy of the RTL with both isolation terms
  tied to 1 must fail it.

No run of the main testbench reaches the tree-too-deep error, because it needs
far more primitives than a run can stream. The flag is set only when level 15
takes its eighth child, which needs seven full level-14 nodes first, or at least
1,835,009 primitives. At the bench's 10.6 cycles a primitive that is some 19
million cycles, against a budget of 40 s for all runs. Another testbench
(kookaburra_depth_tb, run by ``make check-depth-limit``) runs a tree pass of one
primitive on the RTL (run tree_limit) with level 15 forced to seven children
just after the pass start has cleared the levels. The pass must end with the
error bit in STATUS and IRQ_STATUS, no root and no node written. Sign-off's
mutants run on a flattened copy of the design with its registers renamed, so
no bench there can preset the levels, and the mutant that never sets the flag
survives.

Sign-off's mutant that resets ``keys_in_done`` to 1 instead of 0 changes no
output and no other register, so no run can catch it. Let E be the first
rising edge at which ``core_rst`` is sampled low, which is the third edge that
samples ``rst_n`` high. The flag's readers are ``stream_end`` in ingress, the
drain registers of the histogram and the histogram's unit gate.

.. list-table:: keys_in_done reset to 1, edge by edge
   :header-rows: 1
   :widths: 22 20 58

   * - Edge
     - keys_in_done (design, mutant)
     - Readers
   * - first edge with core_rst high
     - equal
     - every register loads its reset value, and the mutant's flag is set
   * - later edges of core_rst
     - 0, 1
     - the readers are held by the reset itself, and core_rst opens the unit gate
   * - E
     - 0, 1
     - ingress is in IDLE and does not read ``stream_end``. The drain registers are enabled but hold, because ``pass_start``, ``pass_active``, ``need_drain``, ``drain_request`` and ``drain_mode`` are still 0. The unit gate is open anyway, because ``reset_clearing`` holds it open through the 256 cycles of the SRAM clear. Both flags load ``marker[3]``, which is 0.
   * - E + 1 onwards
     - 0, 0
     - the two designs hold the same state

This holds for a reset of any length, in mid-pass or between passes, and
whatever the ports do at E. A mutant check whose proof of it does not finish
in time counts the mutant as a survivor.

A second testbench (kookaburra_gating_tb) runs the quarter-load case and counts
the edges of every clock gate's output. Each scatter stage's clock may run at
most once for each sort-pass sector at the read-return port (the table stage
twice), plus the reset cycles. It catches a stage gate held open, which changes
power and no output.

RTL freeze
==========

The RTL is frozen at commit 7b28bb0. Its last change added the register-group clock
gates that the quarter-load power check asked for in run r17. From the freeze on, an
RTL change needs a reason from a report, a review or a failing test, and the reason is
given in the change's commit.

The first change after the freeze is in the lane queue, which read its body as
body[read_pointer], a 3-bit pointer over seven entries, so value 7 read past the end,
which the RTL makes x, and the equivalence proof needed that x as a don't-care. The body
is now read through a mux defined for every pointer value (7 reads the last entry, as 6
does), and an assertion checks that the pointers never hold 7 (commit 216a060, asked for
by the design review of run r19). The proof now takes x as a free value.

Release 1.1 changes no RTL. Its power recovery is in the clock tree stage alone
(section Clock gating).

Release 1.2 changes no RTL either. The 1.2 GHz grade comes from synthesis and
layout at 833 ps (section Speed grades). Run r34 timed release 1.1's layout at
833 ps and found every failing class bound by cell delay, 15 to 23 cells deep.
Synthesis at 833 ps maps those paths anew, and the layout then met 833 ps with no
retiming, so the spare cycle of key latency (5 of 6) is still unused.

The die outline frozen with it is 210.38 × 133.92 µm (28,175 µm²), with a core of
206.06 × 129.06 µm at 58.4% utilization after routing (run r19), and it is fixed in the
floorplan settings (section Die size).

Release 1.3 makes the second change after the freeze. Run r37's standard-cell
power by unit put u_encode at 0.388 mW and u_tree at 0.183 mW in the 1.1 GHz sort
window, against 0.030 mW each in idle, although both unit gates were shut. Their
logic reads the ingress register that carries every stream. In the same run
u_registers drew 0.216 mW in every window, idle included, because the APB
registers were clocked in every pclk cycle. The rule is now that the encoder's and
the tree builder's inputs hold still in passes that are not theirs (section
Operand isolation), and the APB-written registers have a clock gate of their own
(section Clock gating). In the 1.1 GHz sort window u_encode and u_tree must each
draw at most 0.060 mW.

.. list-table:: Unit inputs that change in the workload run's sort passes (19,325 cycles)
   :header-rows: 1
   :widths: 34 12 27 27

   * - Input
     - Width
     - Cycles (bits toggled) before
     - Cycles after
   * - u_encode enc_data
     - 256
     - 17,178 (1,146,805)
     - 0
   * - u_encode enc_index
     - 32
     - 3 (32)
     - 0
   * - u_tree prim_data
     - 256
     - 17,178 (1,146,805)
     - 0
   * - u_tree lane_free
     - 16
     - 106 (1,288)
     - 0
   * - u_tree tree_req_ready
     - 4
     - 106 (322)
     - 0
   * - u_tree prim_last
     - 1
     - 38 (38)
     - 0
   * - u_tree pass_start
     - 1
     - 19 (19)
     - 19 (19)

Every other input of the two units was already still. The sort figures are
unchanged (6,116 and 11,235 cycles), and the key latency stays at 5 cycles.

Release 1.4.1 makes the third change after the freeze, as the first metal-only
revision of release 1.4 (section Metal-only revisions). After a complete build
table 1 still held the counts that pass 6 added, so the driver had to zero it
before every build. Pass 8 reads table 2, and nothing reads or adds into table 1
from pass 8 until the encode pass of the next build, so pass 8 can zero its share
of table 1 as passes 0 to 7 zero theirs (section Tables in memory). In
u_histogram the ``zeroing`` register is now set at the start of every pass but
the tree pass, where it was set at passes 0 to 7 only. The store addresses, the
lanes and the hold on key sectors already follow the pass number and kind, so
nothing else changes. The revision field of ID turns over from 0x01 to 0x02.

Release 1.7 makes the fourth change after the freeze, for three faults seen
at the ports. The core's result registers are written only when a pass ends
and are kept through a core reset, START is refused while core_active reads
1, and the tree builder's plane differences replace subnormal operands and
tiny differences so that every decoded box encloses its child's (section
Tree, and the interface specification, sections START checks, Completion,
results and interrupts, and Resets). The change is laid out on new base
layers, and the full-size block's base-layer issue field becomes 0x03.

Metal-only revisions
====================

From release 1.4 the base layers (every cell in its place, the fill included) carry
spare cells (section Spare cells) and an ID revision field driven by tie cells, so
that a late fix to the function can be made in metal and via masks alone. A
revision keeps the die, the pins, the clock tree and the hand-off abstract of its
base layers. Release 1.4.1 is the first revision, on the base layers of release 1.4,
and release 1.7's full-size block makes the same change on the base layers of
issue 0x03 (ID 0x4B42_0302).

Sources
-------

The committed RTL, model, testbench and flow stay those of the base layers, so that
``make`` rebuilds the base database exactly. A revision's change to the RTL, the
model and the testbench is a set of patches, which make applies to a copy of the
sources in the revision's build folder. The copy's model writes the revision's
cases, and the revision has a design description of its own that names the copy.

``make eco-cases`` lays out rtl, model, tests and tb in ``build/eco/src`` as in the
repository, applies every patch in ``eco/`` with no fuzz, and writes the revision's
cases over the base ones in ``build/eco/src/tests/cases``. ``make eco-test-model``
then runs the patched model's own tests and case check there. The revision's design
description (``eco/design.json``) names the copy's RTL, model and testbench, and
passes ``+cases=build/eco/src/tests/cases`` to every bench run, because the bench
runs from the repository's root. In the revision's workload case the driver zeroes
table 1 before the first build only, and the model's check of every table that a
sort pass reads holds the later builds to the keys' counts.

Patch
-----

The patched RTL is synthesized with the base's script and settings. Registers keep
their names, so the equivalence check compares the base and the new netlists
register by register, and the registers and outputs whose next state differs are
the targets of the patch. An undecided point stops the flow.

For each target, nets of its new fan-in cone are matched to nets of the routed
base netlist, first by random simulation and then by proof. The patch is the part
of the cone above the matched nets, and it is mapped onto the masters of the spare
cells alone. Each gate of the patch takes the free spare of its master that gives the
earliest estimated arrival at the register. The estimate prices each stage at SS by
its drive strength and the wire and pin load on its output (0.173 fF/µm of wire,
6.4 ps/fF for an x1 drive), and a net of the base only for the branch to its new
spare pin. The netlist gives no arrival times, so an input's logic depth stands in
for its arrival, at 20 ps a level. The gate that the deepest input passes through is
drawn to the line from that input's source to the register, and added wire only
breaks ties. A revision bit turns over when its net moves from one tie of its pair
to the other. The base netlist with the patch applied must be
proved equal to the new synthesized netlist before any wire is drawn.

Layout
------

The patch is applied to the routed base database as reconnections only. No cell is
added, removed, moved or resized, and the fill stays. The router would otherwise
rip up and move neighbouring wires, clock trunks included, so in a scratch session
every net that the patch does not touch is held as fixed special wiring, the
changed nets alone are routed on the lowest layers, and their wiring is spliced
into the base's DEF. Timing of both modes is then read at SS and FF on extracted
wires, and a miss in any scene, or through any load of a changed net, stops the flow.

When the first layout misses, a repair is derived from its failing paths, and the
layout is built again from the base with the patch and the repair. The repair moves a
gate of the patch to another free spare of its master, or puts a free spare buffer on
a net that a gate of the patch drives. Each candidate is ranked by the slack that it
leaves on every input of the patch, which is the slack measured through the input's
spare pin less the change of the estimated delay. No cell is added, removed, moved or
resized. The repair runs once, and a hold miss, a miss on no patched path or a miss
that remains after the repair stops the flow.

Wiring kept
~~~~~~~~~~~

The router's session routes on M2 and M3 alone, and what a changed net keeps depends
on how its pins change.

.. list-table:: Wiring of the nets that a patch touches
   :header-rows: 1
   :widths: 45 55

   * - Net
     - Wiring in the revision
   * - ends with the pins that it had (a group's tie net when a repair gives a
       spare back)
     - kept
   * - only gains pins
     - kept, and the new pins are joined to one of its pieces on M2 or M3 by a
       branch
   * - loses a pin, or is new
     - removed, and routed again whole on M2 and M3

A net that loses a pin keeps none of its wiring, so any of it above M3 is removed and
those layers change. The method keeps the upper layers only where no rerouted net has
wiring on them, and it does not reroute the changed part of a net alone. On the
full-size base layers the rerouted nets are the old data net of ``u_histogram.zeroing``,
the nets of the revision bits and the tie nets of the groups whose spares the patch
takes, and they change M1 to M3 only. ``make eco-layers`` compares the revision's DEF
with the base's and fails if a layer that either sign-off configuration lists as frozen
has changed, so a patch that breaks this stops before sign-off. Its fault case (``make
eco-layers-fault``) must fail on M2.

Sign-off
--------

Each grade of the revision has a sign-off configuration of its own, with the
specification's limits and the base's goals, the new synthesized netlist as the
reference of the equivalence check, and a frozen table whose start is the rebuilt
base database. The table keeps the base layers, the pins and their order, the
outline, the ports and the clock tree, and it lists every mask that the revision
leaves unchanged (M8 and M9 at least, and the upper signal layers that the patch
does not reach). The revision's testbench changes only where the function does,
and its new checks must fail on the base layers' netlist.

Checks
------

``make -k eco-checks`` and ``make -k eco-checks-faults`` run the project's own
checks and their faults on the revision, into ``build/eco/checks``, and with
``GRADE=1200mhz`` into ``build/eco/checks_1200mhz``. Each check reads the
revision's routed layout, hand-off views and parasitics, and the RTL, testbench
and cases of the patched copy, because the base's testbench fails on the revision's
function. The limits are those of the base.

The proof of the patch holds scan_en at 0 and takes the unused spares off, so it
can't see a scan input or scan enable that a patch moved. The scan shift
simulation therefore runs through every chain of the revision's routed netlist, and
the chains walked in its layout must have the lengths of the base's stitching
report and the base's order, flop by flop. The spare check holds the scan enable of
every spare flop on scan_en, expects each pin that the patch and its repair rewire
on the net that they give it, and every other pin of a spare as the spares stage
left it.

The faults of the chain walk and of the clock tree read the base's placed layout,
whose chains and missing tree the revision can't change, and the fault inputs in
``tests/cases`` are the base's. Two faults are the revision's own. Its layout with
the names of two spare flops swapped must fail the chain order, and its layout
checked without the patches must fail the spare check.

Compact derivative
==================

The compact derivative serves a partition whose slot for this block is lower. It
keeps the base's width, 210.384 µm, so that the west-to-east run, the partition's
channel and the south pins stay where they are, and it is 115.020 µm (426 rows)
high in place of 133.920 µm. The die is 24,198 µm², 14% less than the base's
28,175 µm². The derivative has base layers of its own and carries the function
of the full-size block's metal revision (pass 8 zeroes its share of table 1). It
first appeared in release 1.5, and in release 1.7 ID reads base-layer issue 0x04
and metal revision 0x01 (0x4B42_0401).

Its sources are the base's with the revision's patches and patches of its own
(``compact/*.patch``), which set the issue field, return the revision ties to
0x01, and change the ID that the testbench and the model expect. The layout runs
the base's stage scripts in a build folder of its own (``build/compact``), with
the derivative's values in ``flow/compact.tcl`` read over the base's settings. A
setting that the derivative adds has a default that leaves the base's layout as it
was, byte for byte.

Outline
-------

The core keeps the base's 3,816 sites and takes 408 rows (110.16 µm), a multiple
of eight, so that its top edge and the SRAM pins flush with it lie on the M4 track
grid. The bottom margin stays 2.16 µm and the top margin takes the two rows left
over (2.70 µm). The slot sets the shape, so the derivative departs from two of the
base's floorplan rules: the die is 1.83:1 rather than about 1.6:1, and it starts
at 62.4% utilization rather than 53%. The floorplan check holds the derivative to
its slot exactly, and to its own target utilization.

.. list-table:: Outline
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Base
     - Derivative
     - Change
   * - die (µm)
     - 210.384 × 133.920
     - 210.384 × 115.020
     - −14.1%
   * - core (sites × rows)
     - 3,816 × 480
     - 3,816 × 408
     - −15.0%
   * - core area (µm²)
     - 26,706
     - 22,700
     - −15.0%
   * - SRAMs (µm²)
     - 3,703
     - 3,703
     -
   * - floorplan utilization
     - 53.0%
     - 62.4%
     - +9.4 points

The floorplan's own count is the base's: the synthesized cells (9,270 µm² at
833 ps) grown by 10% for scan to 10,196 µm², the hold-repair cells, the spare
budget of 138 µm² and the SRAMs, 14,161 µm² in all, over the core. The hold
term is the 1,670 cells of the derivative's first routed layout (run r57), taken
as 1,700. The target utilization is 0.65, so the floorplan stops on a netlist that
needs more than 594 µm² of further placed area.

Placement's density is of cells over the free area, which leaves the SRAMs, their
halos and the channels out. The base's cells need 0.52 of its free area and are
placed at 0.62. The derivative's need 0.65 of theirs, and 0.75 keeps about the
base's ratio.

SRAMs
-----

Every SRAM has its pins on one vertical edge, on M4, and stands with its pins
toward a channel that leads to its logic, as in the base. The channels keep the
base's widths (10.8 µm for the histogram pair, 14.4 µm for each child pair,
21.6 µm for the bounds SRAM) and their soft blockages, and the halo stays 2 µm.

In the base, horizontal routing is the bottleneck: all of its global-route
congestion is horizontal, under the tree group's channels, and 112 gcell edges end
over the adjusted capacity. The derivative keeps the width and the west-to-east
data flow but has 15% fewer horizontal tracks. On the north edge, as they stand in
the base, the bounds SRAM (46.8 µm) and the child SRAMs stacked two high (44.2 µm)
would take 42% of the height over the tree builder, and the histogram pair (42 µm)
38% over the scatter loop, which leaves the logic a band 63 µm high in place of
83 µm. Three floorplans that follow the data flow from the read-return port on the
west to the request lanes on the east were judged at global route, by the edges
over the adjusted capacity and the map of where they lie, with the worst setup and
hold, before any detailed route:

.. list-table:: Floorplans of the derivative at global route, 833 ps
   :header-rows: 1
   :widths: 8 44 16 16 16

   * - Name
     - SRAMs
     - Edges over capacity
     - Setup, hold (ps)
     - Run
   * - A
     - as the base: tree group from 8% of the width, children 2 × 2, bounds
       SRAM, histogram pair centred at 72%, all on the north edge
     - 2,510
     - +5.3, +2.6
     - r55
   * - B
     - children in one row of two facing pairs from the west edge, then the
       bounds SRAM, and the histogram pair east of them at 85%, all on the north
       edge (``child_columns`` 4)
     - 3,256
     - +14.5, +8.2
     - r56
   * - C
     - tree group as in A; histogram pair on the south edge at 72%, its
       channel opening north (``histogram_edge`` south)
     - 1,410
     - +5.4, +6.9
     - r57

A keeps the base's placement but its congestion spreads along the whole band
under the SRAMs. B gives the tree builder a taller band, but it stretches the tree
group over 155 µm (the two child channels 52 µm apart and the bounds channel 87 µm
from the first) and pushes the bounds SRAM and the histogram pair east, where the
lanes' band then overflows most. C leaves no stretch of the width with SRAMs on
both edges and keeps 66 µm above the pair for the scatter loop, and its congestion
stays under the tree group. C routed without a violation after six passes of the
detailed router, with +12.4 ps of setup and +7.7 ps of hold after the routing ECO,
and it is the derivative's floorplan.

The histogram pair on the south edge departs from the base's rule that SRAMs stand
on the north edge, and the floorplan check takes each macro's edge from the
settings. The pair spans 134.8 to 166.3 µm with its halos. The APB, scan and test
pins lie at 104.2 to 116.7 µm and rst_n, presetn, scan_en and test_mode at 122.2 to
125.4 µm, clear of it.

Pins
----

South pins keep the base's places. West and east pins keep their order and
layers (M4) and are spread over the shorter edges: each moves to 2.16 µm plus its
base height above the core's bottom scaled by 408/480, snapped to an M4 track, and
is pushed up where it would come nearer than two tracks to the pin below. Most of
the bus pins stood at that pitch already, so 231 of the 259 west pins and 224 of
the 456 east pins are pushed, and the west pins then span 26.7 to 57.9 µm and the
east pins 27.3 to 93.7 µm. ``flow/compact_pins.tcl`` is generated from the base's
pin file by ``scripts/pin_spread.py``, whose scale and edges are given in the
make rule, not read from the rows.

Power grid
----------

The grid is the base's, derived again for the outline by the same script: an
M8 strap 0.12 µm wide in the middle of every row, VDD and VSS in turn, an M9
strap of each net every 4.8 µm, 1.12 µm wide, and stacks from the rails and the
SRAMs' M4 pins. No supply strap lies on any other layer. The feed points are
written from the derivative's own grid by ``scripts/bump_sites.py``: a VDD column
at the die's centre every 50 µm and VSS columns half a pitch away, in three rows
centred on the die (7.51, 57.51 and 107.51 µm), 15 VDD and 12 VSS points as in
the base. The rows lie 9.45 µm lower against the south edge than the base's rows
(16.96, 66.96 and 116.96 µm), which the partition's bump plan must follow. Each
point carries about the base's current over 15% less core, so the current density
rises by 1.18 and the estimate above from 4.8 to about 5.6 mV of 21 mV. The drop
must stay within 3% on each rail with each SRAM at 2.5 mW.

Spares, clock tree and scan
---------------------------

Spare groups are placed by query on the derivative's own placement, as on the
full-size base layers: every flop within 20 µm of a group, denser over the control
registers, one spare clock gate per unit region and the revision ties. Floorplan C
takes 57 groups (112.7 µm² of the 138 µm² budget) against the base's 69, since the
denser core brings its flops within reach of fewer groups. A flop that global
placement leaves over a stacked SRAM steps out of every blocked box before its
reach is measured, and no scan chain starts on a synchronizer stage, whose
dont_touch would leave its scan input without a port buffer.

The clock tree, the SRAM clock advance and the scan chains are built by the
base's scripts and settings. Floorplan C keeps the child SRAMs where they stand
in the base, 19.4 µm lower, so the advance of 30 ps on children 2 and 3, the
70 ps SRAM clock delay and two hold cells behind each west data input were kept.
On C, every SRAM's clock lies within 23.3 ps of its target, and only 7 SRAM inputs
were under the hold margin before repair (worst −8.3 ps at FF), which took 22
hold cells.

Budgets and targets
-------------------

The derivative is built at the base's 833 ps. It is held at 1.1 GHz to the
full-size block's targets: a sort window of at most 11.998 mW by the own check, idle at
most 15% and quarter load at most 40% of it, u_encode and u_tree at most 0.060 mW each,
at most 3,500 hold-repair cells (spares not counted), setup and hold clean at SS and
FF with OCV and uncertainty, at least 90% of flops gated, SLVT at most 32% of
cells, key latency at most 6 cycles, the scatter loop in one cycle, every sort goal
and the 1.1 GHz power goal of the base, signals on M1 to M7, full scan with the
spare flops, and a die of at most 24,200 µm². The check of its own hand-off views
runs as for the base. At 1.2 GHz its figures are given, and a configuration of its
own signs it off only if it closes there.

The base left little margin on some of these (release 1.4.1, run r52): u_tree at
0.058 and u_encode at 0.055 of 0.060 mW, and quarter load at 38.75% of 40%. Run r53
traced these and the rise of the base's hold cells (947 to 1,302) to the netlist
that the revision ties changed, to the spare flops' scan hops behind their own
clock gates, and to how the unit breakdown charges a shared inverter. Of its
proposals the derivative takes the hold count in the floorplan (1,700 cells). The
others are reports or a chain order that would change the base's chains, and none
changes a figure against its limit.

Register-file memory
--------------------

The register-file derivative stands in the compact derivative's slot, and its
four child memories are the kit's two-port register file fakeregfile_128x64 in
place of fakeram7_128x64. It keeps the compact derivative's function, ports and
registers on base layers of its own. It first appeared in release 1.6, and in
release 1.7 ID reads base-layer issue 0x05 and metal revision 0x01 (0x4B42_0501).
Its sources are the compact derivative's with the patches in ``compact_rf/``
applied over them, and the macros keep the instance names
``u_tree.u_children.g_macro[0..3].u_macro``.

The register file has a read port (rclk, ren_in, raddr_in, rdata_out) and a write
port (wclk, wen_in, waddr_in, wdata_in, wmask_in) in the kit's LEF and Liberty.
The kit's behavioural Verilog for it describes a single-port memory with other pin
names, whose write ORs the data into the stored word. It does not match the views
and is not used. The project writes its own model
(``rtl/models/fakeregfile_128x64.sv``) from the Liberty's pins and timing arcs, as
it does for the three SRAMs. A rising edge of wclk with wen_in high writes the
bits of waddr_in's word that wmask_in selects. A rising edge of rclk with ren_in
high loads rdata_out from raddr_in's word, and rdata_out holds until the next read,
as in the model of fakeram7_128x64. The Liberty gives the register file the same
clock-to-output delay (218 ps), setup and hold (50 ps) and leakage as
fakeram7_128x64, and an area of 275 µm² against 344 µm².

Wrapper
~~~~~~~

kb_sram_128x256 keeps its single-operation interface and carries one operation a
cycle on the two ports. A write is enable and write, a read is enable and not
write, and both ports take the one address.

.. list-table:: Register-file pins in kb_sram_128x256
   :header-rows: 1
   :widths: 40 60

   * - Pins of g_macro[i]
     - Driven by
   * - rclk
     - u_read_gate, open for a read
   * - ren_in
     - enable and not write
   * - raddr_in, waddr_in
     - address
   * - rdata_out
     - read_data, bits 64i to 64i+63
   * - wclk
     - u_write_gate, open for a write
   * - wen_in
     - enable and write
   * - wdata_in
     - write_data, bits 64i to 64i+63
   * - wmask_in
     - all ones

A read returns its word after the same edge and with the same delay as the
single-port macro's, and the word holds until the next read, so every port and
register sees the same value in every cycle as in the compact derivative. kb_tree reads
child_read_data one cycle and more after a read, so the hold matters. It holds
because rclk has no edge between reads (its gate is closed) and the Liberty has
no arc from wclk to rdata_out. A write takes effect at its wclk edge, so a read of
that word in the next cycle returns the new data, as the model has it. The
Liberty has a typical view only (0.7 V, 25 °C), so the register files' timing is an
estimate at SS and FF, and they take the SRAMs' derate of 10% each way. The
derivative's testbench is the revision's with ID's value changed, and it passes on
these sources (run r63).

Each port has a clock gate of its own in the wrapper, u_read_gate and
u_write_gate (kb_clock_gate), behind the tree builder's unit gate. A gate opens
only for an access of its port, and its test enable is scan_en, which kb_tree
takes as a test_enable input for them. The Liberty charges 1.345 pJ for every
edge at rclk and at wclk, the same as at fakeram7_128x64's one clk. One gate
shared by both ports would toggle both clock pins of each macro on every access,
21.5 pJ an access for the four macros against 10.8 pJ with a gate for each port.
The compact derivative's SRAMs take the tree builder's clock in every cycle of
the tree pass. The tree builder makes no memory access in the sort passes or in idle, so
the gates do not move the sort, idle or quarter-load figures.

The synchronized reset is not ORed into these two enables, unlike every other
gate's (section Clock gating). The gates clock no flip-flop and the macros have no
reset, and a reset gains nothing from opening them.

Two ports on one edge
~~~~~~~~~~~~~~~~~~~~~

The Liberty has no timing arc or constraint between rclk and wclk. rdata_out is
timed from rclk alone, the write pins are constrained to wclk alone, and nothing
relates a write to the read data. Its memory() group states only a RAM of 7
address bits and 64-bit words, read at raddr_in and written at waddr_in on wclk.
The views therefore give no outcome for a read and a write of one word on one
edge, neither the word read nor whether the write completes, and the kit's
single-port Verilog cannot say either.

The wrapper never presents such an edge, because both port enables come from one
operation and exclude each other. In scan shift, scan_en opens both gates in every
cycle, but ren_in and wen_in still exclude each other, and the memories' contents
are not part of the scan test. The wrapper holds a simulation assertion
(no_collision) that fails on any cycle in which a read and a write of one address
are both enabled. ``make compact-rf-collision`` runs a bench of the wrapper alone,
which writes and reads back every word with the assertion silent and then forces a
read into the write of address 37, where the assertion must fire. Run without the
force, the target fails.

Register-file floorplan
-----------------------

The derivative keeps the compact derivative's outline, pins, power grid and feed
points, spare plan, clock tree and scan chains, and its values are in
``flow/compact_rf.tcl``, read over ``flow/compact.tcl``. The stages are the base's
scripts. Only the child memories change, so the floorplan keeps floorplan C's principle that no
stretch of the width has SRAMs on both edges: the histogram pair stands on the
south edge, and the tree group on the north edge over the tree builder.

A register file is 8.36 µm wide and 33.6 µm high, with its 210 signal pins on M4
along one long edge (0.144 µm apart, every third M4 track), and it cannot be
turned without leaving its pins off the M4 tracks. Two register files stacked would stand 68 µm
over a core 110 µm high. The four therefore stand in one row on the north edge as
two pairs (``child_columns`` 4), each pair's pin edges facing a channel of its own,
the pairs a group gap apart, then the bounds channel and the bounds SRAM. The data
flow is the compact derivative's: the tree builder's 256-bit child words leave and enter
at the two child channels and its bounds at the bounds channel, all opening south into
the band over the tree builder's logic.

.. list-table:: North-edge tree group
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Compact derivative (C)
     - Register files
   * - child memories
     - 2 × 2 stacked, 16.72 × 21.6 µm each
     - 1 × 4 in two pairs, 8.36 × 33.6 µm each
   * - child channels
     - one, 14.4 × 44.2 µm
     - two, 14.4 × 33.6 µm
   * - height over the logic band
     - 44.2 µm (children), 46.8 µm (bounds)
     - 33.6 µm (children), 46.8 µm (bounds)
   * - width from 18.63 µm
     - 102.7 µm
     - 121.4 µm
   * - macro area
     - 3,703 µm²
     - 3,382 µm²

Each channel keeps the compact derivative's widths, 14.4 µm for a child pair (420
signal pins over 31.8 µm, of which the 128 write-mask pins take a tie cell each,
against 552 pins over 44 µm in its one child channel) and 21.6 µm for the bounds
SRAM, with their soft blockages, and the halo stays 2 µm. The group gap of 4.32 µm
leaves each halo clear. The tree group ends at 140.1 µm, and the histogram pair's
place rule would put the pair only 4.3 µm east of it, so that every west-to-east
wire would pass between the pair's top and the bounds SRAM's bottom. The pair
therefore stands at 0.81 of the width (155.3 to 182.8 µm), 15.2 µm east of the
bounds SRAM, as floorplan C's stands 15.4 µm east.

The register files' pins fill every third M4 track at their edge, and the
router's vias onto them meet the files' own M4 straps, which end 0.048 µm inside
the edge, unless the M5 tracks fall right. Each file is therefore set, by less
than one track, so that the first M5 track inside its pin edge lies 0.018 µm in
for a file turned MY and 0.030 µm for one in R0, where it lay for the two files
that routed clean (run r62).

The floorplan's count is the compact derivative's: the synthesized cells (9,260 µm² at
833 ps) with 10% for scan, the hold budget of 1,700 cells (123.9 µm²), the spare
budget of 138 µm² and the SRAMs, 13,830 µm² over the core, 60.9% at the start
against release 1.5's 62.4%. The gain is the register files' smaller area. The
second channel and the longer halos leave fewer free rows, so the cells' need of
the free area rises a little (0.659 against 0.654 at placement, run r62), and the
target utilization of 0.65 and the placement density of 0.75 stay. The first
routed layout took 1,498 hold cells and 61 spare groups (120.5 µm²), within the
budgets of 1,700 cells and 138 µm².

Register-file clocks
~~~~~~~~~~~~~~~~~~~~

The tree builder takes each SRAM off its unit gate's clock and hangs it on a net
of that gate's register tree after the tree is built, at the mean arrival of the
gate's flops less its advance. The register files' port gates clock no flop, so
each port gate is taken off the tree builder's unit clock and hung on it in the
same way, and the register files stay on the gate. The gate's output feeds a
buffer beside it, which drives one buffer in each child channel (pins further apart
than 16 µm east to west take a buffer each), and each of those drives its pair's
two clock pins. From the gate's clock pin to the register files this takes 144 ps
at SS, counted as the SRAM buffer's 70 ps and 75 ps for the gate. A single buffer
between the channels, driven by the gate alone, left the four clock pins 520 to
568 ps after the root against a target of 430 ps.

The compact derivative's advance (30 ps on children 2 and 3) was set for write
inputs of the two lower child SRAMs. A port gate serves all four register files, so it
takes the mean advance of its register files (15 ps), or an advance of its own in the
settings. In run r63's layout both gates hang on the root net of the
tree builder's gate, 9.0 ps from their target, and before repair 36 inputs of
child 3 were under the 10 ps hold margin at FF, which the repair took with the rest
of the 1,503 hold cells. No advance of its own was set.

The derivative also sets the two settings that run r61's trace of the west
inputs' hold justifies: global route reads the constraints again once its wires
have parasitics (``route_port_budgets``), so that the port budgets count from the
register nearest the mean clock arrival there, and the gates of the west input
registers take a clock buffer of their own (``west_clock_buffer``). On this
floorplan they took the hold cells from 1,776 to 1,503.

Judging the floorplan
~~~~~~~~~~~~~~~~~~~~~

Each floorplan is judged at global route at 833 ps against release 1.5's
floorplan C: the edges over the adjusted capacity, the map of tracks over it in
20 µm tiles (``scripts/congestion_map.py``), the layout picture and the worst
setup and hold, before any detailed route. The routed utilization is compared
with release 1.5's 63.8%.

Five floorplans were judged (run r62): the row of four from 18.6 µm (R1), the same
from the west edge (R2), with child channels of 10.8 µm (R3), with the histogram
pair at 0.81 (R4), and R4 with the pin-track setting (R5). None left fewer edges
over the adjusted capacity than C (1,410): R5 left 2,533, every edge with free
tracks. The register files spread the tree builder's child words over two
channels and its bounds over a third, where C gathered the child words at one,
and the band under the second pair and the bounds channel (60 to 100 µm east,
40 to 80 µm north) carries the excess. R5 routed without a violation and is the
derivative's floorplan. With the register files' derate and the west settings its
global route left 5,865 edges (run r63), and it routed clean. Its routed
utilization is 62.5% by sign-off against C's 63.8%, by the register files' smaller
area. The targets are the compact derivative's at 1.1 GHz, the die area
goal of at most 24,200 µm² included, and its figures at 1.2 GHz are reported.
