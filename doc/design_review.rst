============================
Kookaburra-BVH design review
============================

The plan was reviewed before design work by working concrete cases through it
and recomputing its budgets. Rows 1 to 9 are the faults that review showed,
and rows 10 to 14 are cases found in a later reading of the fixed plan. Every
fix is part of the Kookaburra-BVH specification.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 34 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Fetch-and-add returns carry no tag. Levels 2 and 3 send one each on different lanes, level 3's return comes back first and is given to level 2, and two partitions write the same nodes. A return can also arrive in a later build or during a core reset.
     - high
     - One FADD64 outstanding in the unit at a time. The tree pass is done only after its last return. Nothing transfers in reset, and a return with nothing outstanding is dropped and counted.
     - bench runs tree_sparse and tree_deep (random and late returns, lane stalls), reset_core (reset with a fetch-and-add in flight)
   * - 2
     - The toggle that carried a start fires on either reset alone. An APB reset returns the toggle to 0 in mid-pass and the core starts a pass from the reset descriptor (stores to address 0). A core reset alone restarts the aborted pass.
     - high
     - Four-phase request and acknowledge. Each reset clears its own side, and the APB side drops a pending request while the core is in reset.
     - bench runs reset_apb and reset_core, each in mid-pass and between passes, checking that no request leaves the unit unasked
   * - 3
     - A status read straight after START shows done from the previous pass, because the core's cleared done takes two pclk cycles to return. With P = 1 the driver starts the next pass too early.
     - high
     - An accepted START sets busy and clears done in the APB domain at once, and only the core's completion clears busy.
     - bench run apb (status read in the access after START, for every pass)
   * - 4
     - The synchronous reset does not reach flip-flops behind a closed clock gate. A pre-accumulator holding 11 keeps it through a core reset, the rerun's table totals N + 11, and 11 keys are stored past the end of the array.
     - high
     - The domain's synchronized reset is ORed into the enable of every clock gate.
     - bench run reset_core (mid-sort reset, then a build checked bit for bit), four-state reset check on the netlist
   * - 5
     - Blocks that end inside a sector. N = 1001, P = 8, S = 128 leaves block 7 with 105 keys, but S/2 sectors were streamed and 23 centroids past N were encoded and counted. S = 125 starts block 1 inside a sector. N = 9, S = 2 leaves blocks 5 to 7 empty with a stale root.
     - high
     - N is in the descriptor and L = min(S, max(0, N − p·S)). S must be a multiple of 4 or START is refused. The unused slots of the last sector are masked, and an empty block reports no root.
     - bench runs blocks and apb (refused descriptors)
   * - 6
     - N keys cannot be sorted in exactly 2N cycles. The keys alone fill the port for 2N cycles, and each pass adds 32 table sectors, a drain and a pipeline fill. A check of the marginal rate alone would hide any fixed cost.
     - high
     - The sort time is 2 cycles a key plus a fixed overhead per build, both bounded (at most 2.0 cycles a key and 2,048 cycles). Pass 6 has no drain, tables are zeroed during the table read, and the drain length does not depend on the data.
     - bench run workload (FIGURE sort lines), locked goals on both bounds
   * - 7
     - The tree pass cannot take one primitive a cycle and can overflow the lane queues. Codes 0, 8, 16 … close a one-child node at level 0 for every primitive, 16 stores each, and a prefix change in the top bits closes nine levels, 144 stores from one sector.
     - high
     - The tree builder stops its intake unless every lane has 4 free entries. A one-child close writes nothing and its child moves up. The rate is derived from the close budgets and measured.
     - bench runs tree_sparse, tree_deep and backpressure, FIGURE tree_cycles
   * - 8
     - Choosing 16 bins for the lower cell count fails the 2.0 cycles-a-key bound, because 16 bins need eight sort passes (2.5 cycles a key).
     - medium
     - The rate bound follows the radix, 2.0 at 32 bins and 2.5 at 16, and the limit is restated if 16 bins are chosen.
     - trial synthesis record in runs/ with the cell counts of both radixes
   * - 9
     - The SRAM inputs need about five hold buffers each. 647 inputs make some 3,200 cells that no unit budget held.
     - medium
     - Counted in the area estimate and placed in the SRAM pin channels, which are at least 14 µm wide.
     - placement and routing records, hold at FF in sign-off
   * - 10
     - An empty block skipped its share of table zeroing. With P = 2, S = 8, N = 8, block 1 is empty, the odd sectors of the next table keep old counts, and later sort passes scatter keys to wrong addresses.
     - high
     - An empty block still zeroes its share in the encode and sort passes and takes the 32 table sectors of every sort pass.
     - bench run blocks
   * - 11
     - After a core reset, a fetch-and-add return from before the reset is taken as the answer to a new FADD64. The unit cannot tell an old return from a new one.
     - high
     - After a core reset the driver fences memory before any START. A return with nothing outstanding is dropped and counted in STRAY_RETURNS.
     - bench run reset_core (a return that arrives after the reset must count as stray)
   * - 12
     - A core reset left busy set for ever, and a START during a core reset was accepted.
     - high
     - The synchronized core_ready clears busy and sets aborted. START is refused with pslverr while core_ready is low.
     - bench runs reset_core and apb
   * - 13
     - A core reset shorter than a pclk period repeated the start, because the core saw the request still high when it left reset.
     - high
     - After a reset the core keeps core_ready low until it has seen the request low.
     - bench run reset_core (four-cycle reset)
   * - 14
     - The latency figure checked only the first request of a sector, so a late key in the same sector could miss the window unseen.
     - medium
     - The latency is measured to the request of the sector's last valid key, with the lanes always ready.
     - bench run workload (FIGURE sort_latency_max)
