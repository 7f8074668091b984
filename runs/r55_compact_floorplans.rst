r55 to r57: floorplans of the compact derivative
================================================

The derivative's slot is 210.384 × 115.020 µm, and its core 206.064 × 110.16 µm (408 rows), 15% less than the
base's. Three floorplans were built from the derivative's synthesized netlist (release 1.4.1's function with ID
0x4B42_0101, 60,433 cells at 833 ps) through placement, the clock tree and global route, each in a build folder of
its own (``make compact-groute COMPACT_VARIANT=compact_a``, ``compact_b``, and the derivative's own settings for
C), at 833 ps with 8 threads. Each was judged by global route's edges over the adjusted capacity, the congestion
report's map, and the worst setup and hold, before any detailed route. The floorplan section of the specification
(Compact derivative) describes the three.

The first placement, at a density of 0.75, stopped in the spares stage: a flop of u_tree that global placement had
left over child SRAM 2 was moved to that SRAM's top edge, which lies inside the halo of child SRAM 0 stacked above
it, and no group fits within 8 µm of a point inside an SRAM. The stage now steps such a point out of every blocked
box. Floorplan B then stopped in detailed placement with ``ports without a buffer: {scan_in[0]}``: its chain 0
started on ``u_registers.u_apb.u_sync.meta[0]``, and the synchronizer's stages are dont_touch, so the port buffer
was refused. A chain no longer starts on a synchronizer stage. With both changes the base's spares and stitched
DEFs rebuild byte for byte.

.. list-table:: Floorplans at global route, 833 ps
   :header-rows: 1
   :widths: 34 16 16 16 18

   * - Figure
     - A (r55)
     - B (r56)
     - C (r57)
     - Base (r49)
   * - SRAMs
     - north, as the base
     - north, children in a row
     - north, histogram pair south
     - north
   * - minimum feasible density
     - 0.654
     - 0.656
     - 0.654
     - 0.523
   * - placement HPWL (µm)
     - 420,706
     - 414,629
     - 438,735
     -
   * - spare groups
     - 58
     - 59
     - 57
     - 69
   * - edges over the adjusted capacity
     - 2,510
     - 3,256
     - 1,410
     - 112
   * - tracks over, horizontal share
     - 2,807, 99.9%
     - 3,380, 99.9%
     - 1,609, 99.3%
     - 112, 100%
   * - setup at SS, hold at FF (ps)
     - +5.3, +2.6
     - +14.5, +8.2
     - +5.4, +6.9
     - +15.9, +5.9

Every edge keeps free tracks beyond the adjustment, so global route reports no overflow in any of them. The maps
give the tracks over the adjusted capacity in each 20 µm tile, from the congestion report after repair:

::

    A, all SRAMs on the north edge
     100    0    0    0    0    0    0    0    0    0    0    0
      80    0    0    0    0    0    0    0    0    4    0    0
      60    0    0  102   72    9    2    8    7    8    1    0
      40    1   17  253  532  357  177  220  260   86   16    0
      20    4   26   70  211  181   35   77   59    1    0    0
       0    0    0    0    1    5    3    0    1    1    0    0
            0   20   40   60   80  100  120  140  160  180  200

    B, child SRAMs in one row, bounds SRAM and histogram pair further east
     100    0    0    0    0    0    0    0    0    0    0    0
      80    0    0   13   27   60    5    1    0    0    0    0
      60    0    6   74   87   72   19    0   17   22    0    0
      40    4   10   40  296  286  405  357  381  217    8    0
      20   18   29   42  230  107  251  167   68   31    5    0
       0    0    0    1    4    2    9    4    4    1    0    0
            0   20   40   60   80  100  120  140  160  180  200

    C, histogram pair on the south edge
     100    0    0    0    0    0    0    0    0    0    0    0
      80    0    0    0    0    0    0    1    0    5    0    0
      60    0    0   82   12    0    2    2   15   15    4    0
      40    0   12  196  470  183  154   89   66    4    2    0
      20    1    9   17  106   94   21   33    1    0    0    0
       0    0    0    1    0    5    7    0    0    0    0    0
            0   20   40   60   80  100  120  140  160  180  200

In A the congestion runs along the whole band under the SRAMs, at 40 to 60 µm, under the tree group and the
histogram pair alike. B lowers it under the child SRAMs but moves the bounds SRAM to 126 to 159 µm and the pair to
163 to 191 µm, and the band under them overflows most, from 60 to 180 µm. C takes the pair off the north edge, so
the east half has no SRAM over its band, and what remains lies under the tree group (40 to 80 µm), where the base
has its own, about fifteen times as much of it. B has the best setup, from its shorter placement,
but the most congestion. C was chosen.

C was then routed (``make compact-route COMPACT_VARIANT=compact_c``). The detailed router ended clean after five
passes (6,251, 1,364, 412, 146, 61 and then 0 violations), with 533,990 µm of wire against the base's 531,588 µm.
After the routing ECO, setup at SS is +12.4 ps and hold at FF +7.7 ps in the layout tool's extraction. The whole
derivative then built from its own settings (``make compact-layout``) gave the same routed DEF byte for byte.

.. list-table:: Floorplan C through the routing ECO
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - C (r57)
     - Base (r49)
   * - setup at SS, before and after the ECO (ps)
     - +16.4, +12.4
     - +22.6, +22.6
   * - hold at FF, before and after the ECO (ps)
     - +6.5, +7.7
     - +5.8, +9.1
   * - hold-repair cells
     - 1,670
     - 1,302
   * - of them, west port
     - 1,392
     - 942
   * - sort window at 909 ps, own check (mW)
     - 11.698
     - 11.298
   * - u_encode, u_tree (mW)
     - 0.056, 0.035
     - 0.055, 0.058
   * - idle, quarter load
     - 6.31%, 38.62%
     - 5.47%, 38.75%
   * - SLVT share of cells
     - 11.82%
     - 10.65%

The hold-repair cells rose by 368 against the base, nearly all on the west inputs (942 to 1,392). The west pins
stand 4 to 16 µm lower and closer together, and the registers they feed lie in a band 20 µm lower, but the cause was
not traced further. The count is within the 3,500 of the targets.

Not done: A and B were not routed, and no floorplan other than C reached sign-off. The A and B figures come from
global route alone. The power, SLVT and hold figures of C are the project's own checks at 909 ps on the routed
layout (build folder of the derivative), not sign-off's.
