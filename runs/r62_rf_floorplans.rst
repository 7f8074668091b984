r62: floorplans of the register-file derivative
===============================================

The register-file derivative (release 1.6) keeps release 1.5's slot and function and takes the kit's two-port
register file for its four child memories. Its synthesized netlist (9,260 µm² of cells at 833 ps) was laid out from
the base's stage scripts with the settings of ``flow/compact_rf.tcl`` and a trial file each
(``make compact-groute DERIVATIVE=compact_rf COMPACT_VARIANT=compact_rf_b`` and so on), at 833 ps with 8 threads, and
each floorplan was judged at global route against release 1.5's floorplan C before any detailed route. Edges are the
gcell edges over the adjusted capacity that global route counts after its repair, and the maps give the tracks over
it in 20 µm tiles (``make compact-groute-review``, ``scripts/congestion_map.py``). From one run to the next on
nearly the same floorplan, the edge count moved by up to a third (2,114 to 3,159 for R1 as the clock tree's handling
of the port gates changed), so the maps' pattern weighed more than the totals.

.. list-table:: Floorplans at global route, 833 ps
   :header-rows: 1
   :widths: 8 40 14 14 12 12

   * - Name
     - SRAMs
     - Edges, tracks over
     - Setup SS, hold FF (ps)
     - Spare groups
     - Detailed route
   * - C
     - release 1.5: children 2 × 2 from 18.6 µm, bounds to 121.3 µm, histogram pair south at 136.8 µm
     - 1,410, 1,609
     - +5.4, +6.9
     - 57
     - clean (r57)
   * - R1
     - children in one row of two facing pairs from 18.6 µm, bounds to 140.1 µm, pair south at 144.3 µm
     - 2,873, 3,180
     - +0.9, +9.0
     - 61
     - 314 violations
   * - R2
     - R1 from the west edge (``tree_group_left`` 0)
     - 3,485, 3,677 *
     - +4.2, +6.9 *
     - 58
     - not routed
   * - R3
     - R1 with child channels of 10.8 µm
     - 3,368, 3,587 *
     - +5.6, +6.2 *
     - 60
     - not routed
   * - R4
     - R1 with the pair at 0.81 of the width (155.3 µm)
     - 3,079, 3,278
     - +10.4, +4.0
     - 61
     - 330 violations
   * - R5
     - R4 with each register file set on the M5 track phase that routed clean
     - 2,533, 2,673
     - +12.1, +3.5
     - 61
     - clean

\* R2 and R3 ran with the first handling of the port gates' clock (one buffer between the two child channels, 30 ps
counted for the gate), whose hold at FF before global route's repair was up to −21 ps at the register files' write
inputs. The others ran with the final handling.

::

    C, release 1.5 (its build at this commit)     R1, children in a row
     80    0    0    0    0    0    0    1    0    5    0    0      80    0    0    0    0    0    0    0    0    3    1    0
     60    0    0   85   18    1    2    2   16   15    4    0      60    0    1   18  253  105   16   26  106   43   10    0
     40    0   13  176  491  199  158   91   66    4    2    0      40   27   37  189  282  515  294  172  461  123    6    0
     20    1    8   11  102   78   17   31    0    0    0    0      20    0    2   11   12  107  128   21  105   17    1    0
      0    0    0    1    0    4    7    0    0    0    0    0       0    0    0    0    0    3    8    2   74    0    1    0
           0   20   40   60   80  100  120  140  160  180  200            0   20   40   60   80  100  120  140  160  180  200

    R2, from the west edge                        R5, pair at 0.81, pins on track
     80    0    0    0    0    0    1   10    0    5    6    0      80    0    0    0    0    0    1    7    1    1    3    0
     60    0    5  106  178   39   77   92   33   30    5    0      60    0    5   35  354  197   33   43   45   37    6    0
     40    5   12  115  635  599  459  460  179  178    7    0      40   31   40  167  381  539  211  125  198   47    5    0
     20    1   29   15   40  128  165   52    2    9    0    0      20    0   17   45   28   14   25   11   20    0    0    0
      0    0    0    0    0    0    0    0    0    0    0    0       0    0    0    0    0    1    0    0    0    0    0    0
           0   20   40   60   80  100  120  140  160  180  200            0   20   40   60   80  100  120  140  160  180  200

The row of four register files is 10.6 µm lower than release 1.5's stacked children but 18.7 µm wider, since two
pairs need two channels where the stacked children shared one. The tree group then ran to 140.1 µm, and the pair's
place rule (east of the tree group by a gap) put the histogram pair 4.3 µm east of the bounds SRAM. Every
west-to-east wire then had to stay between the pair's top (44.2 µm) and the bounds SRAM's bottom (65.5 µm) over
both, which is R1's hot tile at 140 µm (461 tracks over, against C's 66). R2 moved the group west, which freed the
pinch but left no logic west of the children and crowded the band under them (635 and 599). R3's narrower channels
moved every SRAM 7 µm west and changed little. R4 put the pair at 0.81 of the width, 15.2 µm east of the bounds SRAM
as C's stands 15.4 µm east, and the tile at 140 µm fell to 219 and then 198.

What remains lies under the second pair and the bounds channel (60 to 100 µm, 40 to 80 µm), where the tree
builder's logic gathers the child words of two channels and the bounds of a third; C gathered the child words at one
channel. No floorplan with four register files had fewer edges over the adjusted capacity than C, and every edge
still had free tracks. The register files' lower height gives the band under them more rows, but their width spreads
the tree group's pins over three channels, and the horizontal demand under it grew more than the rows.

R1 and R4 routed with 314 and 330 violations, all on M4 at one register file's pin edge (child 0 in R1), between its
pins and its own M4 supply straps, which end 0.048 µm inside its edges. The files are 8.36 µm wide and their pins
fill every third M4 track, so the phase of the M5 tracks at the pin edge decides where the router's vias land. In R1
the first M5 track inside the edge stood 0.002 µm in for child 0 (violations), 0.018 µm for child 2 (MY), and
0.030 and 0.046 µm for children 3 and 1 (R0), which were clean. A first try with a track down the middle of every pin
column (0.012 µm in) left 1,570 violations on all four. R5 sets each file so that the first track inside its pin
edge lies 0.018 µm in for MY and 0.030 µm for R0 (``child_pin_track_layer``, ``child_pin_track_offset``), moving
children 0 and 1 by 0.016 µm, and routed with no violation. After the routing ECO, setup at SS is +9.3 ps and hold at
FF +7.2 ps in the layout tool's extraction, with 522,040 µm of wire against C's 533,990 µm.

.. list-table:: R5 against C, routed
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - C (r57, r59)
     - R5
   * - minimum feasible density at placement
     - 0.654
     - 0.659
   * - utilization at floorplan (own count)
     - 62.4%
     - 60.9%
   * - routed utilization (floorplan check, before fill)
     - 63.5%
     - 62.0%
   * - hold-repair cells, spare cells (µm²)
     - 1,670, 112.7
     - 1,498, 120.5
   * - wire
     - 533,990 µm
     - 522,040 µm

The lower utilization is the register files' smaller area (3,382 against 3,703 µm²): the second channel and the
longer halos leave fewer free rows, so the cells' need of the free area rose (0.659 against 0.654), and placement's
density of 0.75 was kept. Sign-off's routed utilization of R5 is in run r63.

The clock tree stage now hangs the register files' port gates, which clock no flop, on their unit's tree as it hangs
an SRAM. With one buffer between the two channels driven by the gate alone, the four clock pins came 520 to 568 ps
after the root against a target of 430 ps (the gate's output slew was 225 ps). A buffer beside the gate and one in
each channel, with 75 ps counted for the gate, put them at 429.6 ps against 430.2 ps in R1. Before hold repair,
R5 left 52 and 58 write inputs of children 2 and 3 under the 10 ps margin at FF and two of child 1, none of child 0.
