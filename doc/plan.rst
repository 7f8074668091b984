=============================
Kookaburra-BVH specification
=============================

Design
======

Kookaburra-BVH builds a bounding volume hierarchy over the primitives held in
one GPU memory partition. Eight copies run side by side, one in each
partition, and they cooperate only through memory. The unit is hardened as
one flat ASAP7 macro, ``kookaburra``, with seven SRAMs and about 48,000
standard cells. The core clock ``clk`` is the partition's L2 clock at 1.1 GHz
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

.. list-table:: Passes of one build (32 bins)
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
   * - 1 to 6, sort
     - 32 table sectors, then ceil(L/4) key sectors
     - L keys scattered, histogram of the next digit (passes 1 to 5), zeroing of a table (passes 1 to 5)
     - 4 keys a cycle
   * - 7, tree
     - L primitive sectors in Morton order
     - nodes of the block's subtree, root in registers
     - set by node closes

The radix is a parameter (``RADIX_BITS`` in the package). It is 32 bins with
six sort passes. Sixteen bins with eight sort passes is the only other
accepted value, and it changes the sort-rate limit to 2.5 cycles a key. The
pass numbers above are those of 32 bins, where the tree pass is
``SORT_PASSES + 1`` = 7. At 16 bins a sort pass reads 16 table sectors,
the tables stay 1,024 bytes apart, passes 0 to 7 zero and drain, pass 8
uses code bits 31:28 (the top two are zero) and the tree pass is 9.

Encode
------

A centroid sector holds two centroids as x, y, z and a pad word, 16 bytes
each. Every axis is handled alike. The scene minimum is subtracted in FP32
with round to nearest even, the difference is scaled by the axis's power of
two 2^s (s is a signed 8-bit exponent), truncated toward zero and clamped to
0..1023. Subnormal operands are taken as zero of their sign, and a result
whose exact magnitude is below 2^−126 becomes zero of its sign. The special cases are fixed as follows,
where d is the rounded difference.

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

Radix 32 sorts the 30-bit code in six least-significant-digit passes. Pass k
(1 to 6) uses digit d_k = code[5k−1 : 5k−5] and writes its keys to out_base,
which is alt_base in odd passes and key_base in even ones. After pass 6 the
sorted array is back at key_base.

Table read
~~~~~~~~~~

A sort pass starts by reading its histogram table, 32 sectors in bin order.
Sector c holds G[q][c], the number of keys with digit c that fall in block q
of this pass, for q = 0 to 7. As sector c arrives, bin c's pointer is loaded
with

   ptr[c] = Σ over c' < c and all q of G[q][c'] + Σ over q < p of G[q][c],

that is, the keys of lower bins in every block plus this bin's keys in lower
blocks. The running total over earlier bins is kept as the sectors stream in,
so the prefix sum costs the 32 cycles of the table read and nothing more. The
table is never copied into an SRAM.

Scatter loop
~~~~~~~~~~~~

The key sectors follow the table without a gap. Each cycle, each of the 32
bin pointers adds the number of this cycle's keys in its bin, and the next
cycle's keys need the result. This update is the scatter loop and it takes
exactly one cycle. A key's element index is its bin's pointer before the add
plus its rank among the earlier valid keys of the same sector with the same
digit. The key is stored at out_base + 8·index from key slot i on lane i.

The per-bin counts and ranks are decoded and registered one stage ahead, so
the loop itself is a 32-bit pointer plus a registered 3-bit count fed back
into the pointer. The pointer's load from the table is one mux level. No
stall, gate enable or isolation term enters the loop, because nothing after
the loop ever stops (see `Lane queues and rr_ready`_). The four digits fan out
to all 32 bins in the decode stage before the loop, and the 32 pointers are
placed as one tight cluster.

Histogram
~~~~~~~~~

Block q of the next pass must know its own counts before it scatters, so each
key is also counted, alongside the scatter, by its next digit c against the
block q that its destination index falls in. The destination block is found
by comparing the index with the boundaries q·S, which are computed at pass
start. These 8 × 32 = 256 counts form this partition's histogram. Encode
counts digit 0 against q = p, sort passes 1 to 5 count digit d_(k+1), and
pass 6 counts nothing.

An SRAM takes one access a cycle while the keys bring up to four counts, so
the counts collect in 256 pre-accumulators of 7 bits in flip-flops, and each
one is moved into its word of a 256x32 SRAM (word q·32 + c) when it reaches
64. The move, a flush, subtracts 64 from the pre-accumulator and adds 64 into
the word by a read and a write, one flush every two cycles. The lowest index
of those at 64 or more goes first. Intake stops (``rr_ready`` low) while any
pre-accumulator stands at 80 or more. The level is derived in
`Pre-accumulators and the stall level`_.

When the last key has passed the counters, the drain visits every word that
the pass can count, one a cycle. It adds what the pre-accumulator still
holds to the word and sends each nonzero total as an ADD32 to byte 4·q of
sector c of the next table. Encode has 32 such words (row q = p) and sort
passes 1 to 5 have 256. A 256-bit mask records the words written in the
pass, and a word that was never written need not be read, but its cycle is
spent all the same. The drain therefore takes a fixed time whatever the
data, and the sort-rate figure does not depend on how many counts happen to
be zero.

Two 256x32 SRAMs alternate by pass. Every encode and sort pass counts into
one and clears the other, which the previous pass drained, and pass 6 clears
although it counts nothing. The clear takes 256 cycles and the pass is not
done until it has finished, which lengthens only passes shorter than that.
With the written mask the clear is not needed for correct counts, and it is
kept as a second safeguard. Both SRAMs are cleared after a core
reset before the unit reports ready. The passes of a build must be started
in order (0, 1 to 6, 7). START does not check the order, and any other order
can leave stale counts in an SRAM.

Tables in memory
~~~~~~~~~~~~~~~~

Three histogram tables of 1 KiB rotate in memory. Pass k (encode is k = 0)
reads table k mod 3 and adds into table (k+1) mod 3. During passes 0 to 5
each partition also zeroes its share of table (k+2) mod 3, every sector c
with c mod P = p, as four STORE64 of zero. Nobody reads or adds into that
table until after the next barrier. An empty block zeroes its share in every
such pass and still takes the 32 table sectors of each sort pass, because
the other partitions rely on both. The driver zeroes table 1 before the
encode pass, which adds the digit-0 counts into it.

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
key(f) = f[31] ? ~f : f | 0x8000_0000, a total order in which −0 < +0. On a
close, the node's origin is its bounds' minimum. Per axis the extent is
max − min rounded toward +inf, and the scale exponent e is the smallest
integer with 255·2^e ≥ extent. With extent = 1.f · 2^x, e is x − 7 when
f[22:0] ≤ 0x7F0000 and x − 6 otherwise. An extent of zero or below gives
e = −128, a NaN or infinite one e = 127, and e is clamped to −128..127. Each child plane is
quantized against the origin as follows. Both subtractions flush subnormals
to zero, as encode does, and the multiply by 2^−e is exact.

.. list-table:: Child plane quantization
   :header-rows: 1
   :widths: 20 80

   * - Plane
     - Value
   * - minimum
     - clamp(floor((cmin − origin, rounded toward −inf) · 2^−e), 0, 255). NaN gives 0.
   * - maximum
     - clamp(ceil((cmax − origin, rounded toward +inf) · 2^−e), 0, 255). NaN gives 255.

A difference of +inf gives 255 and a negative one gives 0. The origin and
the root's bounds are the bit patterns of the running bounds, not flushed.
Because of the flush to zero, a child whose maximum lies less than 2^−126
above the origin gets qmax = 0, and its decoded box misses that maximum by
less than 2^−126.

Node addresses come from chunks of a shared node pool. Each level has a
counter in memory, and a FADD64 of chunk_nodes on it reserves a chunk whose
first node index is the old value. A node written at level L takes the next
index of that level's current chunk and lies at node_base + 128·index. Each
level keeps its current chunk and one ahead. A level counts as opened once a
record (a leaf, a node or a child moved up) has been appended to it in the
pass. A level that a carried record passes over (see `Tree rate`_) is not
opened. An opened level that holds fewer than two chunks asks for one,
lowest first,
and only one FADD64 is outstanding in the unit at a time because a return
carries no tag. A close that finds no chunk waits. The tree pass is done only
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
     - digit decode, 32 bin pointers, element index, destination block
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

The four fakeram7_128x64 stand side by side as one 128-entry memory of
256-bit child records (entry = level·8 + slot). The fakeram7_64x256 holds the
running bounds and prefixes of levels 1 to 15 (entry = level). Level 0
changes every cycle and is kept in flip-flops. SRAMs, clock gates and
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
     - FP32 align
   * - t+2
     - pointer add (the loop), pointer snapshot
     - add, normalize, round
   * - t+3
     - element index, byte address, destination block, histogram events
     - scale, truncate, clamp, interleave, histogram events
   * - t+4
     - request written to its lane queue, histogram events registered
     - request written to lanes 0 and 1, histogram events registered
   * - t+5
     - request valid on the lane, events added to the pre-accumulators
     - request valid on the lane, events added to the pre-accumulators

All keys of a sector are written to their lanes at the same edge, so the
last valid key of a sector is as early as its first.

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
     - 909 ps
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
signal. Crossing paths are bounded by a maximum delay of one core period
(0.909 ns).

Every flip-flop has a synchronous, active-high reset. ``rst_n`` is
synchronized into clk as ``core_rst`` and ``presetn`` into pclk as
``apb_rst``, each by two flip-flops. In test_mode the reset ports drive the
domain resets directly. A start crosses by a four-phase request and
acknowledge handshake, and each reset clears only its own side of it. What
each reset does alone, in mid-pass and between passes, is specified in the
interface specification, section Resets. In short, a core reset aborts the
pass and an APB reset leaves a running pass alone, and neither can create or
repeat a start.

Clock gating
------------

Clock gating has two levels. Each core unit (encode, scatter, histogram,
tree and lanes) has its own gate near the root of the clock tree, enabled
only while the unit has work, which removes most of the tree in idle and
stops the encoder and tree builder through the sort passes. Ingress, which
must take a fetch-and-add return in any cycle, and the core side of the
registers run on the free clock. Register groups behind the unit gates, and
in ingress and the APB registers, are gated by their valid or write enable,
and synthesis infers these gates. At least 90% of the flip-flops must be
behind a gate.

The synchronized reset of the domain is ORed into the enable of every clock
gate. Without it, a flip-flop behind a closed gate would keep its value
through a synchronous reset. A unit's valid outputs return to 0 before its
root gate closes. The gate cell's test enable is scan_en. The SRAM clock
pins are fed from their unit's gated clock. They are taken off the tree while
it is built and joined to the register tree after it.

Scan
----

Full scan uses eight chains. Chain 0 holds every pclk flip-flop and chains 1
to 7 hold the core's, balanced in length, so no chain changes clock. Scan
replacement follows the floorplan, and the chains are stitched by location
after the first global placement. In shift mode both
clocks run at 10 ns and test_mode holds every domain reset at its port.

Floorplan
=========

Die size
--------

The die is a rectangle of about 1.6:1, long side east-west, sized for 53%
utilization at the floorplan (standard cells after scan replacement plus
macros, over the core area). The macro sizes come from the kit's LEF.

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

At an assumed 0.17 µm² for the average cell after scan replacement (an
estimate, between a NAND2 at 0.09 µm² and a scan flip-flop at about 0.35
µm²), 48,000 cells take about 8,160 µm². The core area is then
(8,160 + 3,703) / 0.53 ≈ 22,400 µm², and at 1.6:1 the core is about
190 × 118 µm. The first synthesis fixes it, and the floorplan script computes
the die from the synthesized area. Trial synthesis of the scatter engine and
the histogram unit alone gave about 15,800 and 16,300 cells against the 10,000
and 9,000 estimated, so the die is likely to grow. Every 10,000 cells more
add about 3,200 µm² of core at the same utilization (62,000 cells would give
about 207 × 130 µm). About five hold buffers on each of the
647 SRAM inputs (some 3,200 cells) come on top of the synthesized count and
sit in the SRAM pin channels.

Placement
---------

Data flows west to east in one band. The read-return port is on the west
edge, the request lanes on the east edge, and APB, clocks, resets and scan on
the south edge. The west and east edges carry only their ports. Pins on the
west and east edges use M4 and M6, and pins on the south edge use M5.
The east edge's 456 pins are kept below the bounds macro, which stands in the
north-east corner.

::

    north edge: macros flush to the core edge, pins facing their channel
   +-----------------------------------------------------------------------+
   |                  [h0]  [h1]     [c0 | c1]           [bounds 64x256]   |
   |                                 [c2 | c3]                             |
   |  ingress   encode   scatter loop     tree builder             lanes   |
   |  rr_* ->            + histogram      + quantizer          -> st0..3   |
   |            registers and crossings (south-west)                       |
   +-----------------------------------------------------------------------+
    south edge: APB, clk, pclk, resets, scan

The SRAMs stand on the north edge above the logic that uses them, the
histogram pair over the scatter engine and the five tree SRAMs over the tree
builder. Every fakeram has its pins on one vertical edge, on M4, so each
macro is oriented (R0 or MY) with its pins toward a vertical channel that
leads down to its logic. The two histogram SRAMs face each other across one
channel, and so do the left and right columns of the four child SRAMs. Rows
narrower than 14 µm beside a macro get no well taps, and the channels hold
the hold buffers, so every channel is at least 14 µm wide, which also keeps
the 10 µm minimum for the pins.

.. list-table:: Channels (estimate for the 190 × 118 µm core)
   :header-rows: 1
   :widths: 30 15 25 30

   * - Group
     - Pins
     - Channel width
     - x range of the group
   * - histogram pair
     - 150
     - 14 µm
     - 54 to 85 µm
   * - child SRAMs, 2 × 2
     - 552
     - 16 µm
     - 87 to 137 µm
   * - bounds SRAM
     - 521
     - 20 µm, on its west side
     - 137 to 190 µm

Every macro has a placement halo of 2 µm. The scripts find every macro, port
and region by query, and the floorplan check in CI holds the placed design to
the utilization, keep-outs, pin sides, macro orientations, scan chains and
routing layers stated here. Signals route on M1 to M7.

Power grid
==========

The grid uses M8 (horizontal) and M9 (vertical) above the cell rails, joined
to the M1 and M2 rails by via stacks at every crossing of an M9 strap with a
rail of its net. The M9 straps also cross the SRAMs' horizontal M4 supply
pins, and each macro is placed so that at least one strap of each net
crosses it 1 µm or more inside its edges. The feed points are bump sites on a
50 µm pitch for each rail, the VSS sites offset from the VDD sites by 25 µm.

Budget
------

The static drop must stay within 3% of the supply on each rail, with every
SRAM counted at 2.5 mW. Power is checked at TT, 0.70 V, so each rail has
21 mV. The standard-cell power of the sustained sort is estimated at 30 mW
(an estimate, to be replaced by the workload's figure), and the seven SRAMs
add 17.5 mW. Over the 190 × 118 µm core this is 47.5 mW / 0.0224 mm² ≈
2.1 W/mm², a current density of J ≈ 3.03 µA/µm² at 0.7 V.

Mesh
----

Each rail is fed from one site per 50 µm square. Treating that square as a
disc of equal area (radius R = 50/√π ≈ 28.2 µm) with a uniform load, the
drop from the site to the edge of the disc is

   V = (J·Rs / 2) · (R²·ln(R/r0) − (R² − r0²)/2)

where Rs is the mesh's sheet resistance and r0 the effective radius of the
feed. For a square mesh fed at one node, r0 ≈ 0.2·p, where p is the strap
pitch. M9 has 0.4 Ω per square, and M8 is taken to be the same. Straps of width w at pitch p give
Rs = 0.4·p/w in each direction. With both nets at w = 1.0 µm and p = 10 µm
(VSS straps 5 µm from VDD straps), Rs = 4.0 Ω per square, r0 = 2 µm and the
bracket is 795.8 · ln(14.1) − 396 ≈ 1,710 µm². The mesh drop is then
3.03 µA/µm² × 2.0 Ω × 1,710 µm² ≈ 10.4 mV. Solving the same 50 µm cell
directly as a 5 × 5 mesh of 4 Ω segments with 303 µA drawn at each node
gives 10.9 mV, which is used below.

Rails and via stacks
--------------------

A VDD rail serves one row height (0.27 µm) of cells, so it carries
3.03 µA/µm² × 0.27 µm ≈ 0.82 µA per µm. The M1 and M2 rails together have
about 28 Ω per µm (from the kit's layer resistances). Between via stacks
10 µm apart, fed from both ends, the drop is 0.82 µA/µm × 28 Ω/µm × (10 µm)²
/ 8 ≈ 0.3 mV. Each stack carries 8.2 µA through about 98 Ω of single cuts
(V1 to V8), a further 0.8 mV.

.. list-table:: Static drop per rail (estimate)
   :header-rows: 1
   :widths: 60 40

   * - Part
     - Drop
   * - M8/M9 mesh, one feed node per site
     - 10.9 mV
   * - M1/M2 rail between stacks
     - 0.3 mV
   * - via stack M1 to M9
     - 0.8 mV
   * - total
     - 12.0 mV of 21 mV

The 9 mV left cover the SRAM groups, which draw more than the average. The
largest, the four child SRAMs (10 mW in about 2,100 µm²), draws about 8 mA
more than the uniform estimate gives it, which adds roughly 4 mV by the same
model, about 16 mV in all. Of the uniform part, about 7.6 mV comes from the
standard cells, so their power can exceed the estimate by about 65% before
the budget is reached. A feed spread over a bump's footprint, rather than
one node, lowers the mesh term further. The sign-off drop analysis uses the real sites and the
workload's power, and its figure replaces this estimate.

Derived sizes and margins
=========================

Sort time
---------

The keys alone fill the read-return port for exactly 2L cycles (L/2 encode
sectors and 6 · L/4 key sectors). Each build also pays a fixed overhead for
the table reads, the drains and the pipeline fills, so the sort time is
stated as 2 cycles a key plus a fixed overhead per build. A pass is counted
from the first cycle in which ``rr_ready`` is high to the cycle in which its
last request transfers.

.. list-table:: Fixed overhead per build, lanes always ready
   :header-rows: 1
   :widths: 60 20 20

   * - Part
     - Cycles
     - Passes
   * - table sectors, 32 a sort pass
     - 192
     - 1 to 6
   * - drain in encode (32 words)
     - 32
     - 0
   * - drain in sort passes (256 words each)
     - 1,280
     - 1 to 5
   * - pipeline empty and drain tail, about 13 a pass (estimate)
     - 78
     - 0 to 5
   * - pipeline fill of the last requests (t to t+5)
     - 5
     - 6
   * - total
     - about 1,590
     -

Pass 6 has no drain. The zeroing stores of a pass go out in lanes that no key
request can use at that moment (see `Lane queues and rr_ready`_), so they add
no cycles when P is 2 or more. The two limits are a marginal rate of at most
2.0 cycles a key, measured between the workload's two block sizes, and an
overhead of at most 2,048 cycles for the larger block, which leaves about 460
cycles of margin. Because the drain length does not depend on the data, the
overhead is the same for both block sizes and the marginal rate is 2.0 when
nothing stalls. A drain that visited only the written words would not hold
this. In the workload's cases the drains of the 512-key block send 998 adds
and those of the 2,048-key block 1,149, and that difference alone would put
the marginal rate at about 2.1. At 16 bins the rate becomes 2.5 cycles a key, the overhead
grows by two sort passes, and the limits are restated.

Pre-accumulators and the stall level
------------------------------------

A pre-accumulator can gain at most 4 in a cycle (four keys of one sector with
the same block and digit). The flush engine removes 64 every two cycles,
which is eight times the intake, so a pre-accumulator climbs past 64 only
while the engine serves lower indices. The stall must stop intake before
any pre-accumulator can overflow.

The stall flag and ``rr_ready`` are both registered. Let a pre-accumulator
first reach the stall level at edge E, from the sector that transferred at
E−5 (its events are registered at t+4 and added at t+5). The flag is set at
E+1 and ``rr_ready`` falls at E+2, so the sectors that transfer at E−4 to
E+2 still arrive, seven sectors in all. The level is chosen to absorb eight,
which leaves room for one more register stage.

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
a stall level of 32 or less (32 − 1 + 4 + 7 × 4 = 63), no higher than the
flush threshold, so intake would stop every time a pre-accumulator reached
it. The level of
80 is decoded from two bits (v[6] and (v[5] or v[4])). In the workload, every
word receives on average L/256 counts a pass, so it does not stall, and
flushes occur only with clustered digits.

Lane queues and rr_ready
------------------------

Each lane queue holds 8 requests. A sector brings at most one request to
each lane, and in the encode and sort passes the datapath write is never
refused, because ``rr_ready`` only admits a sector whose requests are sure to
fit. ``rr_ready`` is registered and the lane's free count is itself a
register, so when ``rr_ready`` is decided for a transfer at edge T from the
free count after edge T−2, the sectors that transfer at T−5 to T have not yet
been written. The rule is therefore:

* ``rr_ready`` is high for a key or centroid sector only if every lane has at
  least 6 free entries.

Six sectors fit even if no lane accepts a request meanwhile. The histogram's
requests (zeroing stores and drain atomics) must not take an entry that a
key in flight may need. In encode they use lanes 2 and 3 at any time and
lanes 0 and 1 only after the last key has been written. In a sort pass they
go out before the first key sector transfers and after the last key has been
written, never in between. The tree writes a node's 16 stores only when
every lane has at least 4 free entries, and a FADD64 needs one free entry in
lane 0. When several writers target one lane in one cycle, the datapath is
served first, then the histogram, then the tree.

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
append. The close sequencer spends more than the floor. It steps through the
bounds, the chunk, the address and the scale before the first child read,
reads each child record twice (minima, then maxima, through one quantizer)
and then sends the stores, so a written close of n children takes about
16 + 2n cycles and a one-child close about 4.

.. list-table:: Tree rate, cycles a primitive
   :header-rows: 1
   :widths: 52 16 16 16

   * - Codes
     - Floor
     - Sequencer
     - Case
   * - consecutive codes, every node full
     - 2.0
     - 5.6
     - best
   * - every node half full (four children)
     - 3.4
     - 9.0
     - typical
   * - stride 8 (0, 8, 16 …), one-child closes at level 0
     - 5.1
     - 9.6
     - sparse
   * - every node with two children
     - 8.5
     - 21
     - worst

In the typical case, four primitives cost 4 appends and a level-0 close with
its append above (4 + 4 + 2 = 10 cycles at the floor, 4 + 24 = 28 in the
sequencer), every 16 primitives add a level-1 close (11 and 24 cycles), and
the levels above add a third of that again. In the worst case there is
about one written node for every primitive. One primitive can also cost more
on its own. A prefix change in bits 27 to 29 closes levels 0 to 8, with up to
144 stores and about 290 cycles in the sequencer. A close that waits for a
chunk adds the memory's fetch-and-add latency. A simulation of the tree
builder alone, with the lanes always ready and returns after one cycle,
measured 5.6 cycles a primitive with full nodes, 10.8 with stride-8 codes,
16.1 with 2,000 sorted random 30-bit codes and 279 cycles for one nine-level
cascade. The tree runs of the testbench print the measured rate (FIGURE
tree_cycles and tree_primitives), and the run record compares it with this
table.

Latency
-------

The partition's store-ordering window requires a key accepted at the west
port to present its store request at the east port within 6 cycles, without
back-pressure. The pipeline gives 5 (edge t to edge t+5) for every key of a
sector. The figure is measured from a sector's transfer to the valid cycle of
the request of the sector's last valid key, with the lanes always ready. Any
zeroing store ahead of the keys has left before the first key sector, so the
queues are empty when keys arrive.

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
     - two builds back to back (encode and six sorts), block of 512 then 2,048 keys, P = 8, lanes always ready, one sector every cycle
   * - idle
     - clocks running, no pass started, no valid input
   * - quarter
     - a sort build with one valid sector in four
   * - backpressure
     - a full build with random lane stalls and random gaps in the source
   * - reset_core
     - core reset alone in mid-sort, in mid-tree with a fetch-and-add in flight (its late return must count as stray) and between passes, including a four-cycle reset, with an APB access and a START in the first cycle after each, then the pass rerun and checked in full
   * - reset_apb
     - APB reset alone in mid-pass (the pass completes, core_active is seen) and between passes, with an access in the first cycle after it
   * - fp_special
     - encode with NaN, infinities, negatives, −0, subnormals, huge and tiny centroids and extreme scales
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
     - ≤ 2.0 cycles a key
   * - fixed overhead, sort_cycles_large − 2 · sort_keys_large
     - workload
     - ≤ 2,048 cycles
   * - sort_latency_max
     - workload
     - ≤ 6 cycles
   * - tree_cycles / tree_primitives
     - tree runs
     - recorded
   * - idle power / sustained sort power
     - idle, workload
     - ≤ 15%
   * - quarter-load power / sustained sort power
     - quarter, workload
     - ≤ 40%
   * - flip-flops behind a clock gate
     - netlist
     - ≥ 90%
   * - SLVT cells
     - netlist
     - ≤ 32% of cells
   * - static drop per rail
     - sign-off
     - ≤ 3% of the supply

The workload run prints the window (power_from_ns, power_to_ns) of the
sustained sort, and the idle and quarter runs print theirs. Standard-cell
power is taken at TT, 0.70 V, 25 C from the activity of each window.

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
  orientation, scan chains and routing layers.

No testbench run reaches the tree-too-deep error, because it needs far more
primitives than a run can stream. Only a directed simulation of the tree
builder alone exercises it.

RTL freeze
==========

RTL freeze: not yet declared.
