Run r13: tree SRAMs west, histogram SRAMs east
==============================================

With the RTL complete and every unit's long logic shortened, the floorplan of the earlier runs (histogram pair at
40% of the width, tree group against the east edge) placed at -65.5 ps. One register group failed::

  u_scatter.block_reached  from u_scatter.element_index  -65.5 ps  19 gates, 87 um apart

The scatter engine's registers were pulled apart: the histogram logic settled at x = 36 um, west of its own SRAMs
(80 to 107 um) and next to the ingress, while the request lanes and the bin pointers sat east of x = 150 um. The
tree builder, which reads the ingress and writes the lanes, had its SRAMs against the east edge.

Fix
---

The tree group now starts at 8% of the core's width, over the tree builder, and the histogram pair stands at 72%,
over the scatter engine and the histogram logic, which the placer puts between the tree builder and the lanes.
The same netlist, placed again:

=======================  ==================  ==================
Figure (SS, func)        Histogram west      Histogram east
=======================  ==================  ==================
WNS                      -65.5 ps            -8.3 ps
TNS                      -244.1 ps           -23.3 ps
Worst hold (ideal)       +15.0 ps            +13.3 ps
Failing register groups  1                   3
Cells (SLVT share)       78,732 (16.4%)      77,710 (18.8%)
Routing, over 115%       0 tracks            0 tracks
=======================  ==================  ==================

Unit centres after placement (x in um): ingress 42, encode 50, registers 71, tree 71 (SRAMs 20 to 122),
lanes 135, scatter 141, histogram 183 (SRAMs 146 to 173).

Floorplan arithmetic
--------------------

Synthesized cells 10,825 um2, grown by 10% for scan, plus 3,200 BUFx2 hold buffers (233 um2) and the seven SRAMs
(3,703 um2), come to 15,844 um2. At 53% that is a core of 29,894 um2, and at 1.6:1 a core of 218.8 x 138.2 um
(4,051 sites by 512 rows, less the two edge rows). The die is 223.1 x 142.6 um (1.56:1). After placement and
repair, cells, taps and SRAMs fill 53.7% of the core.

The remaining ends::

  u_histogram.work_index   from u_histogram.drain_valid   -8.3 ps  14 gates, 5 buffers, 257 um of wire
  u_scatter.block_reached  from u_scatter.block_boundary  -7.5 ps  16 gates, 36 um
  u_encode.stage2_exponent from u_encode.stage1_small     -0.9 ps  23 gates

The floorplan check passed (eight chains, chain 0 with the 759 pclk flops, channels 10.8 to 21.6 um), and the
early sign-off passed lock, taps (77,710 cells), constrained (19), exceptions (3) and sdc (23) on this DEF.
Not run: clock tree, routing, hold at FF, IR drop, equivalence.
