================================
Kookaburra-BVH integration notes
================================

One ``kookaburra`` macro sits in each of the eight memory partitions. The
copies never talk to each other. A build is run by the driver, which starts
the same pass in every partition that takes part, waits for all of them, and
fences memory before the next pass. The read engine of each partition feeds
its unit, and the unit's requests go to the partition's memory like any
other client's. Ports, registers and formats are specified in the
Kookaburra-BVH interface specification.

Memory layout
=============

The driver places the following regions so that none overlaps another.

.. list-table::
   :header-rows: 1
   :widths: 22 34 44

   * - Region
     - Size
     - Alignment and use
   * - key array (key_base)
     - 8·N bytes
     - 8 bytes. Keys after encode and after every even sort pass.
   * - alternate array (alt_base)
     - 8·N bytes
     - 8 bytes. Keys after every odd sort pass.
   * - histogram tables (table_base)
     - 3 × 1,024 bytes, of which the first 512 of each are used
     - 32 bytes. Three tables that rotate by pass.
   * - level counters (counter_base)
     - 16 × 8 bytes
     - 8 bytes. One counter a tree level, shared by all partitions.
   * - node pool (node_base)
     - 128 bytes a node
     - 128 bytes. Nodes of every partition's subtree.

The pool must hold every node of the build plus the chunks that are reserved
and left unused. A node has at least two children, so a build writes at most
N − 1 nodes, and each partition can leave up to two chunks unused on each of
its 16 levels. A pool of N + 32·P·chunk_nodes nodes is therefore enough for
one build. The unit does not check alignment or overlap.

The scale of each axis is chosen by the driver. The largest s with
(max − min)·2^s < 1024 uses the full 10 bits without clamping.

Running a build
===============

Every partition p of the P taking part gets the same descriptor except for
p. A partition whose block is empty still runs every pass, because it zeroes
its share of the tables and reads the table sectors of each sort pass like
the others.

1. Read STATUS in every partition and wait for core_ready.
2. Write the descriptor (N, S, PART, CHUNK, the five bases, the scene minimum
   and SCALE).
3. Zero table 1 and set each of the 16 level counters to the first free index
   of the node pool.
4. Encode. Set up each read engine for the encode stream, write START = 0 in
   every partition, wait until all show done, and fence memory.
5. Sort. For k = 1 to 8, set up the read engines for pass k, write START = k,
   wait until all show done, and fence memory.
6. Tree. Set up the read engines for the tree stream, write START = 9, wait
   until all show done, and fence memory.
7. Join the roots (see below).

A partition shows done when every request of the pass has transferred on its
lanes, and not when the memory has applied them, so the fence after each
barrier is what makes one pass's stores and adds visible to the next pass's
reads. The descriptor stays in the registers for the whole build and need
not be written again between passes. The passes must be started in the order
above.

Barriers and fences
-------------------

Every barrier is in software. No partition may start pass k+1 before all P
have finished pass k and the fence has completed, because pass k+1 reads the
table that all partitions added into in pass k, and its key stream comes from
the array that all partitions scattered into. The barrier also keeps a
partition's late zero store of pass k away from another partition's first
adds of pass k+1 into the same table.

Table zeroing
-------------

Each of the three tables must be zero before the pass that adds into it.
The driver zeroes table 1 before the encode pass. From then on, during pass
k (k = 0 to 7) partition p zeroes every sector c (0 to 15) of table
(k+2) mod 3 with c mod P = p, so the P partitions together zero the whole
table. Empty blocks take their share too. Pass 8 neither adds nor zeroes, so
after a complete build table 1 still holds the counts added in pass 6, and
the driver must zero it before every build.

Counters and chunks
-------------------

The tree pass takes node indices in chunks of chunk_nodes from the counter
of each level, with a FADD64 whose return comes back on the read-return port.
The driver sets the counters before the tree pass and does not touch them
while it runs. A small chunk_nodes keeps the pool small but makes closes wait
for returns more often, and a chunk of 1 is legal. chunk_nodes = 0 is refused
for the tree pass.

Joining the roots
-----------------

After the tree pass each partition with a non-empty block reports a root in
ROOT_REF and the root bounds, with root_valid set. The roots cover the blocks
in order, and so contiguous ranges of the Morton order. The driver writes one
top node over them in the node format of the interface specification, with
the roots as children in block order. A root may be a leaf (bit 63 set) when
its block holds one primitive. With a single non-empty block its root is the
root of the hierarchy.

Read-engine streams
===================

Each pass streams the sectors below in order, one transfer each. An empty
block (L = 0) takes only the table sectors of the sort passes.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Pass
     - Sectors, in order
   * - 0
     - ceil(L/2) centroid sectors, sector j holding centroids p·S + 2j and p·S + 2j + 1
   * - k = 1 to 8
     - the 16 sectors of table k mod 3 in bin order 0 to 15, then ceil(L/4) key sectors holding positions p·S to p·S + L − 1 of key_base (k odd) or alt_base (k even)
   * - 9
     - L primitive sectors, sector j holding the box of the primitive named by key p·S + j of the sorted array at key_base, followed by that key

The slots past the end of a block in its last sector may hold anything. The
read engine must also deliver the fetch-and-add returns of the tree pass on
the same port, by the source rules of the interface specification. Each
return is presented for one cycle and ahead of any waiting data sector, and
a data sector is withdrawn in its favour when necessary.

Recovery after a core reset
===========================

A core reset aborts the running pass. Requests that had transferred before
the reset remain in memory, and so does a fetch-and-add that is still on its
way. The unit cannot tell an old return from a new one, so the driver
recovers as follows.

1. Wait until STATUS shows core_ready in the reset partition.
2. Fence memory, so that every earlier request has been applied and every
   earlier fetch-and-add return has been delivered or discarded before any
   START. A return that arrives after the reset with nothing outstanding is
   dropped and counted in STRAY_RETURNS.
3. Rerun the build in every partition from the encode pass, with table 1
   zeroed and the level counters reset. A rerun of the aborted pass alone
   would add its counts into the next table a second time, since part of the
   aborted pass's adds are already there.

An APB reset leaves a running pass alone. After one, the driver waits until
core_active reads 0, writes the descriptor again and goes on with the next
pass. A tree pass that was running has written its nodes but lost its root
registers, so it must be run again. Either that partition reruns it alone
with the counters as they are, which takes fresh chunks and leaves its first
nodes unused in the pool (which must have room for them), or every partition reruns it with the counters
reset.

Clocks, resets and test pins
============================

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Pin
     - Connection
   * - clk
     - the partition's L2 clock, 1.1 GHz. In shift mode 100 MHz.
   * - pclk
     - the APB clock, 200 MHz, asynchronous to clk. In shift mode 100 MHz.
   * - rst_n
     - core reset, active low, asynchronous. It is synchronized inside and may be of any length, a few clk cycles included.
   * - presetn
     - APB reset, active low, asynchronous, synchronized inside
   * - irq
     - the partition's interrupt input, a level
   * - scan_en
     - 0 in functional mode. Shift enable and clock-gate test enable in test.
   * - test_mode
     - 0 in functional mode, 1 in test, where the reset ports act directly
   * - scan_in, scan_out
     - the chip's scan network. Chain 0 is clocked by pclk, chains 1 to 7 by clk.

The two resets are independent. While rst_n is low the read engine must
expect no sector to be taken and must discard any return it presents.

Timing at the ports
===================

The budgets count from the mean clock arrival at the unit's port registers.
The partition must meet the outside share with a driver at least as strong
as a BUFx2 and at most 10 fF on each output, or time the boundary again.

.. list-table::
   :header-rows: 1
   :widths: 34 12 54

   * - Ports
     - Clock
     - Outside the unit
   * - rr_valid, rr_data, rr_atomic
     - clk
     - at most 410 ps from the clock to the pin
   * - rr_ready
     - clk
     - at most 410 ps from the pin to the read engine's register
   * - stK_valid, stK_req
     - clk
     - at most 365 ps from the pin to the lane's register
   * - stK_ready
     - clk
     - at most 365 ps from the clock to the pin
   * - APB and irq
     - pclk
     - 2.0 ns in and out
   * - all ports in shift mode
     - 10 ns
     - 2.0 ns in and out

The minimum delay outside is taken as zero, so the partition needs no hold
margin of its own at these pins. A key accepted on the west port presents
its store on the east port 5 cycles later with the lanes ready, inside the
partition's store-ordering window of 6 cycles.

The read-return port sits on the west edge and the request lanes on the east
edge, with APB, clocks, resets and scan on the south edge. The power grid
ends on M8 and M9 and expects its feed at the partition's bump sites, 50 µm
apart for each rail. The unit's own share of the static drop is 3% of the
supply, counting each SRAM at 2.5 mW, and the partition's drop adds to it.
