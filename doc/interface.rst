======================================
Kookaburra-BVH interface specification
======================================

``kookaburra`` takes its input on a read-return port on the west edge, sends
every result as a request on four lanes on the east edge, and is controlled
through APB registers on the south edge. The rules that decide which keys,
counts and nodes it produces are given in the Kookaburra-BVH specification.

Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 20 7 8 10 55

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - clk
     - in
     - 1
     -
     - core clock, 1.1 GHz
   * - rst_n
     - in
     - 1
     - async
     - core reset, active low
   * - pclk
     - in
     - 1
     -
     - APB clock, 200 MHz, asynchronous to clk
   * - presetn
     - in
     - 1
     - async
     - APB reset, active low
   * - rr_valid
     - in
     - 1
     - clk
     - read-return beat valid
   * - rr_ready
     - out
     - 1
     - clk
     - the unit takes a data sector, registered and forced low in core reset
   * - rr_data
     - in
     - 256
     - clk
     - one 32-byte sector, byte b at rr_data[8b+7:8b]
   * - rr_atomic
     - in
     - 1
     - clk
     - the beat is a fetch-and-add return, old value in rr_data[63:0]
   * - st0_valid .. st3_valid
     - out
     - 1
     - clk
     - request valid on lane K, registered and forced low in core reset
   * - st0_ready .. st3_ready
     - in
     - 1
     - clk
     - lane K accepts
   * - st0_req .. st3_req
     - out
     - 112
     - clk
     - request {opcode[3:0], address[43:0], data[63:0]}, driven from registers
   * - psel, penable, pwrite
     - in
     - 1
     - pclk
     - APB control
   * - paddr
     - in
     - 12
     - pclk
     - byte address, bits 1:0 ignored
   * - pwdata
     - in
     - 32
     - pclk
     - write data
   * - pstrb
     - in
     - 4
     - pclk
     - byte strobes, used by the descriptor registers
   * - prdata
     - out
     - 32
     - pclk
     - read data
   * - pready
     - out
     - 1
     - pclk
     - low during APB reset and for one pclk cycle after it, high otherwise
   * - pslverr
     - out
     - 1
     - pclk
     - error response
   * - irq
     - out
     - 1
     - pclk
     - interrupt, level, active high
   * - scan_en
     - in
     - 1
     -
     - scan shift enable and test enable of every clock gate
   * - test_mode
     - in
     - 1
     -
     - reset ports drive the domain resets directly
   * - scan_in
     - in
     - 8
     -
     - scan chain inputs, chain 0 on pclk, chains 1 to 7 on clk
   * - scan_out
     - out
     - 8
     -
     - scan chain outputs

A transfer on a valid and ready pair happens at a rising edge of its clock
with both high. The timing budgets of every port are derived in the
specification, section Port timing budgets.

Read-return port
================

Data sectors
------------

A data sector transfers at a rising clk edge with rr_valid and rr_ready high
and rr_atomic low. The unit takes the sectors of a pass in the order given
in the integration notes, one per transfer. rr_ready is driven from a
register and is low while the core is in reset, outside a pass, in a tree
pass while the builder's input buffer is full, and in the encode and sort
passes whenever a sector might not fit (see the specification, section Lane
queues and rr_ready) or the histogram stalls. In a sort pass it is also low
for key sectors until the pass's table zeroing has gone out. The source must
keep a presented data sector until it transfers, except as stated below.

Fetch-and-add returns
---------------------

A return is a beat with rr_valid and rr_atomic high. It carries the old
counter value in rr_data[63:0], and the other bits are ignored. The unit
takes a return at any rising edge outside core reset whatever rr_ready shows,
because it keeps room for its one outstanding fetch-and-add.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - a FADD64 of the unit is outstanding
     - the return answers it, and the outstanding state clears
   * - nothing outstanding, core out of reset
     - the return is taken and dropped, and the stray count is raised by one (saturating at 0xFFFF)
   * - core in reset
     - the return is not taken, and the source counts it as discarded

A FADD64 counts as outstanding from the cycle it leaves the tree builder for
lane 0 until its return arrives. The unit cannot tell an old return from a
new one. After a core reset the driver must therefore fence memory before it
starts any pass, as described in the integration notes.

Rules for the source
--------------------

1. A return is presented for exactly one cycle.
2. When a return and a data sector are both waiting, the return is presented
   first.
3. A data sector that has not transferred may be withdrawn in favour of a
   return. The same sector is presented again after it, in its place in the
   stream.
4. A core reset ends the stream. Returns that meet it are discarded, and a
   data sector presented then is dropped.

Rules 3 and 4 are the only exceptions to the valid and ready rule. Rule 3
keeps a tree pass that waits for a chunk from blocking the stream, since the
tree builder stops taking primitives while it waits. Rule 4 keeps a sector of
the aborted pass from being taken as the first sector of the next.

Request lanes
=============

Format and opcodes
------------------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Bits of stK_req
     - Field
   * - 111:108
     - opcode
   * - 107:64
     - byte address
   * - 63:0
     - data

.. list-table::
   :header-rows: 1
   :widths: 10 14 76

   * - Code
     - Name
     - Operation
   * - 4'h1
     - STORE64
     - store data[63:0] at an 8-byte aligned address
   * - 4'h2
     - ADD32
     - atomic add of data[31:0] to the 32-bit word at a 4-byte aligned address, no return, data[63:32] = 0
   * - 4'h3
     - FADD64
     - atomic add of data[63:0] to the 64-bit word at an 8-byte aligned address, old value returned on the read-return port

No other code is sent. A request stays on its lane, unchanged, until it
transfers. Within a lane requests leave in the order they were written.
Requests on different lanes are unordered with respect to each other, and
the memory may apply them in any order.

Lane assignment
---------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Request
     - Lane
   * - encode key in sector slot i (0, 1)
     - lane i
   * - sort key in sector slot i (0 to 3)
     - lane i
   * - table zeroing store, encode pass
     - lane 2 or 3, whichever has room
   * - table zeroing store, sort pass
     - any lane with room. No key sector is taken until the pass's last zeroing store has left the histogram.
   * - drain ADD32
     - any lane with room, after the last key request of the pass has been written
   * - node store m (0 to 15)
     - lane m mod 4
   * - FADD64
     - lane 0

Each lane queue holds 8 requests and takes one write a cycle. When several
writers want one lane in the same cycle, the datapath (encode or scatter)
goes first, then the histogram, then the tree, and a writer that is not
served waits.

Requests that meet
------------------

Within one pass the unit never has two requests to one address outstanding,
except ADD32s to a histogram table word. Every place where requests or
returns can meet on one address or resource is listed below.

.. list-table::
   :header-rows: 1
   :widths: 28 30 42

   * - Address or resource
     - Requests that can meet
     - Outcome
   * - key array slot
     - key STORE64s of one pass, from every partition
     - distinct addresses. Encode stores index p·S + j once, and a sort pass writes a permutation of 0..N−1.
   * - key arrays between passes
     - pass k's stores and pass k+1's reads of the same array
     - separated by the barrier and fence. Within a pass the source and destination arrays differ.
   * - word of the table being added into
     - ADD32s from the drains of all partitions
     - order free. The word ends as the sum of the adds.
   * - sector of the table being zeroed
     - zero STORE64s of all partitions
     - distinct, sector c is zeroed only by partition c mod P
   * - table being zeroed against the other two
     - zero stores of pass k to table (k+2) mod 3, adds of other partitions into (k+1) mod 3, reads of k mod 3
     - different tables within a pass. The zeroed table is next used in pass k+1, after the barrier.
   * - table 1 in pass 8, where pass 8 zeroes it
     - zero stores of pass 8 from all partitions, reads of table 2
     - distinct addresses, and pass 8 adds nothing. Table 1 is next used by the encode pass of the next build, after the barrier.
   * - zero stores against key stores of the same pass
     - a sort pass's zero stores and its key stores on one lane
     - every zero store leaves the histogram before the pass's first key sector is taken, so on each lane the zero stores come first. Across lanes the order is free.
   * - zero stores of one partition against adds of another
     - a late zero store of pass k and an early add of pass k+1 to the same table
     - separated by the barrier and fence, which the driver places between the passes
   * - node slot
     - node STORE64s of all partitions
     - distinct. Every node index is taken once, from a chunk that only one partition holds, and the levels' counters run through ranges of indices that do not overlap (integration notes, section Memory layout).
   * - level counter
     - FADD64s of all partitions
     - order free. Every return is a distinct chunk.
   * - the unit's fetch-and-add
     - a return against a new FADD64
     - one FADD64 outstanding at a time, so a return answers it. A return with nothing outstanding is dropped and counted.
   * - read-return port
     - a data sector and a return in one cycle
     - the return goes first, and the sector may be withdrawn and presented again
   * - lane queue write port
     - datapath, histogram and tree in one cycle
     - one write a lane a cycle, datapath first, then histogram, then tree
   * - lane queue entries
     - key requests in flight and histogram requests
     - histogram requests use only entries that no key in flight can need (specification, section Lane queues and rr_ready)

Registers
=========

The register port is APB with 32-bit registers. pready is low while the
synchronized APB reset is asserted and rises after the third rising pclk
edge at which presetn is sampled high, so the earliest access after an APB
reset completes at the fourth edge. Two edges go to the reset synchronizer
and one to the registered reply. The status synchronizers have no reset, so
core_ready and core_active are valid in the first cycle after it. An access
that meets the end of an APB reset therefore waits and then completes
normally, and pready is high at all other times. prdata and pslverr come from
registers loaded in the setup phase. An access to an address not
in the map, a write to a read-only register, a descriptor write while busy
and a refused START end with pslverr high. Such an access changes nothing,
and its prdata is 0. prdata is also 0 for every write. Reading START or a
reserved bit gives 0.

Map
---

.. list-table::
   :header-rows: 1
   :widths: 12 22 10 16 40

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x4B42_0001 in revision 0x01 (release 1.4), 0x4B42_0002 in revision 0x02 (release 1.4.1), 0x4B42_0101 in
       the compact derivative's base layers (release 1.5), 0x4B42_0201 in the register-file derivative's (release 1.6),
       0x4B42_0301 on the full-size base layers of issue 0x03, and in release 1.7 0x4B42_0302 (full size, revision
       0x02 of issue 0x03), 0x4B42_0401 (compact derivative) and 0x4B42_0501 (register-file derivative)
     - [31:16] block code 0x4B42, [15:8] base-layer issue (0x00, 0x01 in release 1.5, 0x02 in release 1.6, 0x03 to
       0x05 in release 1.7), [7:0] metal revision
   * - 0x004
     - START
     - WO
     - reads 0
     - [3:0] pass to start: 0 encode, 1 to 8 sort, 9 tree. Bits 31:4 are ignored.
   * - 0x008
     - STATUS
     - RO
     - see below
     - see below
   * - 0x00C
     - IRQ_ENABLE
     - RW
     - 0
     - [0] done, [1] aborted, [2] error
   * - 0x010
     - IRQ_STATUS
     - RW1C
     - 0
     - [0] done, [1] aborted, [2] error
   * - 0x014
     - STRAY_RETURNS
     - RO
     - 0
     - [15:0] stray fetch-and-add returns
   * - 0x040
     - N
     - RW
     - 0
     - [31:0] keys in the whole array
   * - 0x044
     - S
     - RW
     - 0
     - [31:0] block size
   * - 0x048
     - PART
     - RW
     - 0
     - [2:0] p, [11:8] P
   * - 0x04C
     - CHUNK
     - RW
     - 0
     - [15:0] chunk_nodes
   * - 0x050, 0x054
     - KEY_BASE_LO, _HI
     - RW
     - 0
     - key_base [31:0], [43:32] in bits [11:0]
   * - 0x058, 0x05C
     - ALT_BASE_LO, _HI
     - RW
     - 0
     - alt_base, as KEY_BASE
   * - 0x060, 0x064
     - TABLE_BASE_LO, _HI
     - RW
     - 0
     - table_base, as KEY_BASE
   * - 0x068, 0x06C
     - NODE_BASE_LO, _HI
     - RW
     - 0
     - node_base, as KEY_BASE
   * - 0x070, 0x074
     - COUNTER_BASE_LO, _HI
     - RW
     - 0
     - counter_base, as KEY_BASE
   * - 0x080, 0x084, 0x088
     - MIN_X, MIN_Y, MIN_Z
     - RW
     - 0
     - scene minimum, FP32
   * - 0x08C
     - SCALE
     - RW
     - 0
     - [7:0] s_x, [15:8] s_y, [23:16] s_z, signed
   * - 0x0C0, 0x0C4
     - ROOT_REF_LO, _HI
     - RO
     - 0
     - root reference [31:0], [63:32]
   * - 0x0C8 .. 0x0DC
     - ROOT_MIN_X .. ROOT_MAX_Z
     - RO
     - 0
     - root bounds, FP32, in the order min x, y, z, max x, y, z

ID is a constant. Its metal revision field comes from tie cells that a change
of metal and via alone can turn over, bit by bit, and its base-layer issue
changes only with a new set of base layers.

Registers 0x040 to 0x08C form the descriptor. They honour pstrb, and the
unused bits of PART, CHUNK, SCALE and the _HI registers read 0. START,
IRQ_ENABLE and IRQ_STATUS act on pwdata whatever pstrb shows. The descriptor
is held unchanged while busy is set, and the core copies it when it takes
the start.

STATUS
------

.. list-table::
   :header-rows: 1
   :widths: 10 16 12 62

   * - Bit
     - Name
     - Reset
     - Meaning
   * - 0
     - busy
     - 0
     - set by an accepted START at once, cleared by the pass's completion or by an abort
   * - 1
     - done
     - 0
     - the last started pass completed. Cleared by an accepted START.
   * - 2
     - aborted
     - 0
     - a core reset ended the started pass or kept the core from taking it. Cleared by an accepted START.
   * - 3
     - core_ready
     - 0
     - the core is out of reset, has cleared both histogram SRAMs and has seen the start request low since the reset (synchronized from the core)
   * - 4
     - refused
     - 0
     - the last START write was refused. Every START write updates it.
   * - 5
     - error
     - 0
     - the last completed pass ended with an error (tree too deep)
   * - 6
     - root_valid
     - 0
     - the last completed tree pass produced a root
   * - 11:8
     - last pass
     - 0
     - the pass of the last accepted START
   * - 16
     - core_active
     - 0
     - a pass is running in the core (synchronized from the core)

A status read in the access straight after an accepted START shows busy set
and done clear, so the driver never takes the previous pass's completion for
the new one.

START checks
------------

A START write is refused, with pslverr and refused set and nothing else
changed, when any of the following holds:

* busy is set,
* core_ready is clear,
* core_active reads 1,
* S is not a multiple of 4,
* P is 0 or greater than 8,
* p ≥ P,
* N > P·S,
* the pass is the tree pass and chunk_nodes is 0,
* the pass number is greater than 9 (SORT_PASSES + 1 at 16 bins).

An accepted START clears done, aborted and refused, sets busy, records the
pass and raises the start request to the core. START does not check the
order of passes within a build.

Completion, results and interrupts
----------------------------------

When a pass ends in the core, the core loads its result registers (error,
the stray count, root_valid, the root reference and the root bounds) and
raises its acknowledge. It writes them at no other time, and a core reset
leaves them as they are. On seeing the acknowledge, the APB side clears busy,
sets done, captures error and STRAY_RETURNS, and after a tree pass captures
root_valid, ROOT_REF and the root bounds, then drops the request. The core
drops its acknowledge when it sees the request low. After a sort or encode
pass root_valid and the root registers keep their values. Without a root,
ROOT_REF and the root bounds read 0.

STRAY_RETURNS shows the core's count of stray returns when the last
completed pass ended in the core, one cycle before its acknowledge rose. The
core counts from its last reset and saturates at 0xFFFF, so a return that
arrives after a core reset is seen in the register at the next completion.

IRQ_STATUS bit 0 is set on every completion, bit 2 on a completion with
error and bit 1 on an abort. Writing 1 to a bit clears it, and an event in
the same cycle wins over the clear. irq is the registered OR of the bits
that are set in both IRQ_STATUS and IRQ_ENABLE, one pclk cycle after either
changes.

Resets
======

Each reset port is synchronized into its own domain by two flip-flops, so the
domain reset (core_rst or apb_rst) follows the port by two rising edges of
the domain's clock, at assertion and at release. In test_mode the ports drive
the domain resets directly. Each reset clears only its own domain, and the
start handshake is built so that neither reset alone can create or repeat a
start.

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - Reset
     - In mid-pass
     - Between passes
   * - core
     - The pass is aborted. The lane queues are emptied, rr_ready and every stK_valid are low from the first edge of core_rst, and an outstanding FADD64 is forgotten. Requests that had already transferred stay in memory. The APB side sees core_ready low while busy, and then clears busy and the request and sets aborted and IRQ_STATUS bit 1.
     - busy is already clear, so only core_ready falls. No flag is set.
   * - APB
     - The running pass continues and completes, and its memory effects are complete when core_active falls. The APB side loses the request, so the core sends no acknowledge, and no completion, result or interrupt of that pass is recorded. START is refused until core_active reads 0, so no start request waits on the running pass.
     - The registers return to their reset values. The core is not affected.

After a core reset the core clears both histogram SRAMs (256 cycles) and
waits until it has seen the start request low. Only then does core_ready
rise, and START is refused until STATUS shows it. A START in the first pclk
cycle after a core reset is therefore refused. After a reset shorter than the
synchronizer delay (two pclk cycles) the APB side may not yet show
core_ready low, and the START is then accepted and aborted as soon as it
does. In neither case does the core run it. A core reset returns the core's
stray count and its copy of the descriptor to 0. A core reset shorter than a
pclk period still keeps core_ready low for at least the 256 cycles of the
clear, which the APB side always sees.

A core reset that comes after a pass has ended in the core, but before the
APB side has seen its acknowledge, is recorded in one of two ways. Either
STATUS shows done with that pass's own results (error, STRAY_RETURNS, and
after a tree pass root_valid, ROOT_REF and the root bounds), or it shows
aborted.

A START in the first cycle after an APB reset is refused by the reset
descriptor (P = 0). An APB access in the first cycle after presetn rises
waits on pready and then completes normally.

Memory formats
==============

Every address is a 44-bit byte address and every multi-byte value is little
endian. Word w of a sector is rr_data[32w+31:32w].

Centroid sector (encode input)
------------------------------

Centroid i of the block occupies 16 bytes: x, y, z as FP32 and a pad word.
Sector j holds centroids 2j and 2j+1 of the block, the first in words 0 to 2
and the second in words 4 to 6. Words 3 and 7 are ignored, and so is the
second centroid of a last sector when L is odd.

Key
---

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - 63:62
     - 0
   * - 61:32
     - Morton code [29:0]
   * - 31:0
     - primitive index

A key sector holds four keys, key i in rr_data[64i+63:64i]. Slots past the
end of a block are ignored. Key j of block p is first stored at
key_base + 8·(p·S + j). Sort pass k stores to alt_base in odd passes and to
key_base in even ones, at 8 times the element index.

Histogram table
---------------

Table t (0, 1, 2) starts at table_base + 1024·t. Sector c (0 to 15) at
offset 32·c holds G[q][c] for q = 0 to 7 as 32-bit words at offset 4·q,
where G[q][c] is the number of keys of block q of the pass that reads the
table with digit c. Only the first 512 bytes of a table are used. Words
q ≥ P are 0. The drain of pass k adds into table (k+1) mod 3 at 32·c + 4·q.
Zeroing of sector c is four STORE64 of 0 at 32·c + 8·m, m = 0 to 3.

Pass k (0 to 7) zeroes table t = (k+2) mod 3. Pass 8 sends no zero store in
revision 0x01 of the full-size base layers (ID 0x4B42_0001 and 0x4B42_0301),
and zeroes table t = 1 under every other ID. A zeroing pass of partition p
sends exactly the stores to table_base + 1024·t + 32·c + 8·m for every sector
c (0 to 15) with c mod P = p and m = 0 to 3, each once.

.. list-table:: Zeroed sectors and STORE64s per partition and zeroing pass
   :header-rows: 1
   :widths: 10 45 20 25

   * - P
     - Partitions p
     - Sectors
     - STORE64s
   * - 1
     - 0
     - 16
     - 64
   * - 2
     - 0, 1
     - 8
     - 32
   * - 3
     - 0
     - 6
     - 24
   * - 3
     - 1, 2
     - 5
     - 20
   * - 4
     - 0 to 3
     - 4
     - 16
   * - 5
     - 0
     - 4
     - 16
   * - 5
     - 1 to 4
     - 3
     - 12
   * - 6
     - 0 to 3
     - 3
     - 12
   * - 6
     - 4, 5
     - 2
     - 8
   * - 7
     - 0, 1
     - 3
     - 12
   * - 7
     - 2 to 6
     - 2
     - 8
   * - 8
     - 0 to 7
     - 2
     - 8

In the encode pass the zero stores take lanes 2 and 3, and in a sort pass,
pass 8 included, any lane with room (section Lane assignment). A sort pass
takes no key sector until its last zero store has left the histogram, and
pass 8 sends no ADD32. The zero stores of pass 8 therefore go out while the
16 table sectors stream in. Where pass 8 zeroes table 1, it sends the STORE64s
of the table above in addition to its key stores, which are the same as without
the zeroing.

Primitive sector (tree input)
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Bits of rr_data
     - Field
   * - words 0 to 5
     - box min x, y, z, max x, y, z (FP32)
   * - 255:192
     - the key (code in 253:224, primitive index in 223:192)

Node
----

A node occupies 128 bytes at node_base + 128·index and is written as sixteen
STORE64, store m holding bytes 8m to 8m+7.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bytes
     - Field
   * - 0 to 11
     - origin x, y, z (FP32), the node's minimum
   * - 12 to 14
     - scale exponents e_x, e_y, e_z (signed 8 bits)
   * - 15
     - child count n (2 to 8)
   * - 16+6i to 21+6i
     - child i's quantized min x, y, z, max x, y, z (8 bits each)
   * - 64+8i to 71+8i
     - child i's reference

Children are in arrival order, and unused child slots are 0. A leaf
reference has bit 63 set and the primitive index in bits 31:0, other bits 0.
A node reference has bit 63 clear and the node's byte address in bits 43:0.
A child plane is recovered as origin + q·2^e. The decoded box encloses the
child's box, subnormal planes and origins included (specification, section
Tree).

Level counters
--------------

The counter of tree level L (0 to 15) is a 64-bit word at
counter_base + 8·L, holding the next free node index of the pool. Each FADD64
adds chunk_nodes and returns the first index of the reserved chunk, of
which the unit uses bits 36:0. A level reserves chunks only once a record
has been appended to it in the pass, and holds at most two, so a tree pass
may leave up to two unused chunks a level. The final counter values are not
part of the result.
