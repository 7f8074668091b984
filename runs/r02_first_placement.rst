Run r02: first placed design
============================

The whole RTL, synthesized at 73,407 cells (14,099 um2 with the SRAMs), went through floorplan, grid, scan
replacement, global placement, scan stitching and detailed placement in 1.5 minutes on 8 threads.

Floorplan
---------

The core is sized from the synthesized cells (10,518 um2) grown by 10% for scan, 3,200 BUFx2 hold buffers
(233 um2) and the seven SRAMs (3,703 um2), at 53% utilization: 29,257 um2, which gives a core of 216.4 x 136.1 um
(4,007 sites by 504 rows) and a die of 220.7 x 140.4 um (1.57:1). After placement and repair the cells,
taps and SRAMs fill 53.9% of the core.

Results
-------

==========================  ==================
Figure (SS, func, ideal)    Value
==========================  ==================
WNS                         -64.5 ps
TNS                         -2,448.5 ps
Worst hold                  +6.8 ps
Cells                       78,383 (18.2% SLVT)
Routing estimate            18 tracks over 115% of easy fill, no area over 100%
==========================  ==================

The late paths, from the detailed placement's timing report::

  u_encode.stage2_difference[105]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)  853.4  917.9  -64.5 (VIOLATED)
  u_encode.stage2_difference[69]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)   843.8  907.0  -63.1 (VIOLATED)
  u_scatter.ev_bin[6]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)              842.6  885.4  -42.9 (VIOLATED)

The encode path runs from ``u_encode.stage1_small`` through 25 gates of the FP32 subtraction (792 ps of logic,
53 ps of wire), so it is bound by logic, not by placement. The ``ev_bin`` path from ``u_scatter.element_index``
compares the element index with the block boundaries over 83 um.

Unchecked: clock tree, routing, hold at FF, IR drop.
