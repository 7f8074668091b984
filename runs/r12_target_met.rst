Run r12: first placement within the target
==========================================

With the RTL as it stood after the scatter engine's boundary compare and the histogram's flush selection had
been shortened, and with the operators rebuilt in synthesis (run r11), detailed placement came to a WNS of
-24.8 ps at SS in the functional mode, inside the target of -45 ps. The file list was taken from the RTL folder,
because the design's list still lacked one new module.

===========================  ==========  ==========
Figure (SS, func, ideal)     Run r11     Run r12
===========================  ==========  ==========
WNS                          -327.1 ps   -24.8 ps
TNS                          -3,364 ps   -113.4 ps
Worst hold                   +4.6 ps     +15.0 ps
Failing register groups      2           5
===========================  ==========  ==========

The worst ends that remain are all in FP32 subtracters::

  u_encode.stage2_ones                      from u_encode.stage1_large                  -24.8 ps  22 gates
  u_tree.g_plane[1].u_plane.added_exponent  from u_tree.g_plane[1].u_plane.aligned_small  -15.1 ps  25 gates
  u_encode.stage2_exponent                  from u_encode.stage1_small                  -14.1 ps  25 gates

The next edit of the encoder, minutes later, placed at -182.9 ps with ``u_scatter.block_reached`` from
``u_scatter.element_index`` at the top (18 gates over 46 um), so the figure holds for that RTL alone.
