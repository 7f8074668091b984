Run r14: synthesis effort on the finished RTL
=============================================

The package was set to 16 bins and the RTL finished. With the floorplan of run r13 and synthesis at its default
effort it placed at -137.5 ps, the FP32 subtracters of the encoder and the scatter engine's boundary compare at
the top::

  u_encode.stage2_exponent  from u_encode.stage1_small    -137.5 ps  24 gates
  u_scatter.block_reached   from u_scatter.element_index  -135.3 ps  18 gates
  u_encode.stage2_mantissa  from u_encode.stage1_large    -124.5 ps  24 gates

Three syntheses of one copy of that RTL, each placed with the same flow:

=============================  ==========  ==========  ==========  =======
Synthesis                      WNS         TNS         SLVT share  Cells
=============================  ==========  ==========  ==========  =======
default effort                 -137.5 ps   -8,224 ps   10.2%       67,939
3% more late derate            -1.1 ps     -1.1 ps     10.1%       68,197
high effort                    +6.6 ps     0           19.6%       64,285
=============================  ==========  ==========  ==========  =======

Decision: synthesis runs at high effort, which takes about a minute. It had lost 335 ps on the first integrated RTL
(run r03), so the choice holds for this RTL and wants checking after any large RTL change.

Result
------

=============================  =================================
Figure                         Value
=============================  =================================
WNS, TNS (SS, func, ideal)     +6.6 ps, 0
Worst hold (ideal clocks)      +8.6 ps
Synthesized cells              59,810 (13,881 registers)
Placed cells                   64,285, 19.6% SLVT
Design area                    14,393 um2, 53.9% of the core
Die                            210.3 x 133.9 um
Routing estimate               0 tracks over 115%, worst spot 101%
=============================  =================================

The floorplan: 9,196 um2 of cells, grown by 10% for scan, plus 233 um2 of hold buffers and 3,703 um2 of SRAMs,
come to 14,051 um2, so a core of 26,512 um2 at 53% (206.0 x 129.6 um, 3,815 sites by 480 rows).

The ends nearest the clock, all with 6.6 to 7.5 ps to spare, run from ``u_scatter.u_bin_pointers.bin_pointer``
to itself (the pointer add), from ``u_encode.stage1_large`` and ``stage1_small`` to ``stage2_exponent`` and
``stage2_mantissa``, from ``u_tree.g_plane[*].u_plane.aligned_small`` to ``added_exponent`` and
``added_mantissa``, and from ``u_ingress.block_len`` to ``u_ingress.sector_sum``.

Not run: clock tree, routing, hold at FF, IR drop, equivalence.
