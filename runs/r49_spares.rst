r49: release 1.4's base layers with spare cells and revision ties
=================================================================

Run r49 is the development build of release 1.4 at commit 051fe4a, the layout that run r50 rebuilt from a clean
checkout byte for byte (final DEF md5 daf76bd1…). It adds the spares stage after global placement and the tie
pairs of ID's revision field (specification, sections Spare cells and Revision ties). Two earlier builds of the
stage were judged and not kept.

The first gave every one of 50 groups a clock gate of its own on clk. The gates and their tree drew about 0.4 mW
in every window and put quarter load at 40.33% of the sort window. Behind the unit gates it was 40.16%, over the
limit of 40%, because the tree builder still gave 45 of the gates a leaf buffer of their own (0.141 mW at quarter
load). Hanging the gates on the finished tree brought quarter load to 39.55% but spread the spare flops' arrivals
by up to 140 ps (skew at SS 36 to 149 ps) and left the hand-off models' port hold at -9.4 ps, so it was backed out.
Run r49 has one spare clock gate for each unit region, five in all, behind the unit gates. The tree behind them
switches only in reset and shift.

The review of the spare plan (design review, rows 58 to 62) found flops out of reach, groups too poor for a flop
fix and long scan hops. Run r49 places groups only off macros, halos and channels, adds groups for flops still out
of reach, gives each group a high tie, a third NOR2 and a third INV, and stitches each spare flop in front of its
nearest flop.

.. list-table:: Release 1.3 (run r48) against run r49, layout tool at 833 ps and own checks
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - r48
     - r49
   * - standard cells, area (µm²)
     - 65,448, 10,399.6
     - 66,617 placed, 10,551
   * - spare cells, groups, area
     -
     - 1,179 in 69 groups, 136.2 µm² (1.3%)
   * - worst flop's distance from a group
     - 54.2 µm (first build)
     - 17.4 µm (limit 20)
   * - hold-repair cells
     - 947
     - 1,302
   * - final func_ss setup, func_ff hold (ps)
     - 16.3, 9.4
     - 22.6, 8.2
   * - sort window at 909 ps, idle, quarter
     - 11.198 mW, 4.72%, 38.11%
     - 11.298 mW, 5.47%, 38.75%
   * - sort window at 833 ps, idle, quarter
     - 12.198 mW, 4.49%, 37.94%
     - 12.298 mW, 5.27%, 38.69%
   * - u_encode, u_tree at 909 ps (limit 0.060 mW)
     - 0.044, 0.033 mW
     - 0.055, 0.058 mW
   * - flops gated, SLVT
     - 97.41%, 8.94%
     - 97.44%, 10.65%

The spares draw 0.1 µW of leakage and 1.4 µW in all in the 1.1 GHz sort window. The floorplan now expects 1,350
hold buffers and keeps 138 µm² for spares, and the routed layout uses 1,302 of them, so the hold budget has
little room left. The testbench is release 1.3's (empty diff against commit 9d343ff). The growth of u_encode and
u_tree (0.011 and 0.025 mW) was not traced to its cause. The hop length of the spare flops' scan wires is
reported by the stitch but held by no check.
