r53: why the spare cells moved release 1.4's figures
====================================================

Run r48's layout (release 1.3, commit 9d343ff) was rebuilt from a clone with an empty build folder, and its final
DEF equals the release's (md5 5c777897…). Run r49's layout (commit 051fe4a) was taken from the clean-checkout build
of a4eea5a, whose base layers are byte-equal to it (md5 daf76bd1…). Make found every stage of that copy up to date,
and it wrote the netlist and TT parasitics of the views again only because the clone's flow files were newer than
the copy. Both came out byte-equal. ``make check-power``, ``make power-breakdown``, ``make check-vt``,
``make check-unit-power`` and ``make hold-repair-report`` ran at 909 ps on both layouts and gave the recorded
figures to the digit. Excerpts are in ``r53_spare_figures.txt``.

The two runs differ by more than the spares stage. The revision ties change the RTL of the APB registers and the
synthesis script, and synthesis then gives a different netlist in every unit (60,673 cells against 60,561, and
an estimated worst slack of -173 ps against -288 ps). Every stage from global placement on works on that
netlist. Global placement comes before the spares stage, and there run r49 already ends 12 ps short where run r48
met timing, with 1,852 more SLVT cells. Between the two final layouts the flops of u_encode moved by 6.2 µm
(median) and those of u_tree by 16.7 µm. The mean distance of the flops from their centroid went from 39.4 to
42.7 µm in u_encode and from 49.7 to 48.0 µm in u_tree, so neither unit spread out by much. Legalization after the
spares stage moved cells no further than in run r48 (2,632 cells by more than 2 µm, against 2,884).

.. list-table:: Figures at 909 ps, TT for power, and where each change comes from
   :header-rows: 1
   :widths: 46 18 18 18

   * - Figure
     - r48
     - r49
     - Change
   * - u_encode, sort window (mW)
     - 0.044
     - 0.055
     - +0.011
   * - of it, leakage
     - 0.023
     - 0.029
     - +0.006
   * - of it, drivers of the unit's isolation gates counted in the unit
     - 50 cells, 0.020
     - 55 cells, 0.025
     - +0.005
   * - u_tree, sort window (mW)
     - 0.033
     - 0.058
     - +0.025
   * - of it, leakage
     - 0.028
     - 0.032
     - +0.004
   * - of it, drivers of the unit's isolation gates counted in the unit
     - 1 cell, 0.001
     - 20 cells, 0.025
     - +0.024
   * - u_encode, u_tree with shared fanout charged to its source (mW)
     - 0.034, 0.032
     - 0.038, 0.033
     - +0.004, +0.001
   * - SLVT cells, share of cells
     - 5,853, 8.94%
     - 7,094, 10.65%
     - +1,241
   * - SLVT cells after global placement, before any spare
     - 4,238, 6.58%
     - 6,090, 9.56%
     - +1,852
   * - SLVT cells of u_encode, u_tree
     - 1,550, 1,640
     - 2,015, 1,983
     - +465, +343
   * - hold-repair cells
     - 947
     - 1,302
     - +355
   * - of them on scan hops to or from a spare flop
     - 0
     - 181
     - +181
   * - of them on west inputs
     - 794
     - 942
     - +148
   * - west registers' mean clock arrival against all registers' (SS, routed)
     - 7.8 ps early
     - 2.4 ps early
     - 5.4 ps later
   * - idle window, standard cells (share of sort)
     - 0.528 mW (4.72%)
     - 0.618 mW (5.47%)
     - +0.090 mW
   * - clk and pclk trees up to the first gates, buffers and power
     - 31 and 38, 0.275 mW
     - 49 and 56, 0.352 mW
     - +0.077 mW
   * - spare cells in the idle window
     -
     - 0.0001 mW
     -

Isolation gates and the unit figures
------------------------------------

The power breakdown charges a cell to the unit of the nearest flop or SRAM that it feeds. Each bit of the ingress
register (u_ingress.data_q) feeds an isolation gate of u_tree or u_encode and the digit logic of u_scatter, often
through one shared inverter or buffer that toggles with the key. Here an isolation gate is a cell of the unit whose
output stays still in the sort window while an input toggles, and u_tree has 169 of them in both runs. Whichever
load is fewer cells from a flop takes the shared driver. In run r48, 168 of the 169 drivers of u_tree's isolation
gates were counted in u_scatter. In run r49, 20 of them (0.025 mW) are counted in u_tree, and u_scatter's logic fell
by 0.058 mW. For example, u_ingress.data_q[244] drives rebuffer365 (INVx2, SLVT), which feeds u_tree's gate _100045_
and u_scatter's adder _076847_. In run r48 the same bit's gates stood behind a second inverter after a buffer
counted in u_scatter. All 20 drivers stand in the layout after global placement, before the spares stage (8 from
synthesis, 12 from the placement's repair), so they follow from the changed netlist. The energy is real, but the
same gate input pins load the same nets in both runs, and the isolation works as before. With every buffer or
inverter whose loads lie in more than one unit charged to the register that drives it, the two units read 0.038
and 0.033 mW on run r49.

SLVT cells
----------

Of the 1,241 added SLVT cells, 465 are in u_encode, 343 in u_tree, 193 in u_lanes and 148 in u_scatter. The gap
already stands after global placement (1,852 cells), and the later stages' repairs narrowed it. No spare cell is
SLVT, and without the 1,179 spares the share would be 10.84%. The leakage of u_encode and u_tree in the sort window
grows with their SLVT count, at about 12 nW a cell, which gives their +0.006 and +0.004 mW.

Hold repair
-----------

Each spare flop is stitched in front of its nearest design flop. It hangs on its region's spare clock gate, whose
tree parts from the design flops' tree at the unit gate, so both hops of every spare flop lose most of the pessimism
removal. Before the clock tree stage's repair, 147 scan inputs were below the margin against 10 in run r48. Of
them, 136 were hops from or into a spare flop with a median of 18.9 and 16.0 ps removed, against 29.7 ps for the
design's own hops. The worst was spare_g48_sdfh_0 into u_ingress.table_count[4] at -20.8 ps (FF). 181 hold cells
stand on these hops, on 144 scan inputs.

The west inputs took 148 more cells for the same 256 bits. The 559 registers that they feed stand 2.4 ps ahead
of the mean clock arrival of all registers at SS, against 7.8 ps in run r48. Port budgets count from that mean, and
the spare flops do not move it, because their own mean (411.9 ps) lies within 1.3 ps of it. Before the clock tree
stage's repair the median west end had 4.1 ps less slack at FF. The 148 cells over 5.4 ps come to about 27 cells a
picosecond on this port. The register-to-register class grew by 28 cells, mostly at 18 ends from
u_scatter.decode_key to index_key, whose clock paths part at the unit's finer gates (15 ps removed).

Idle window
-----------

The spares add 0.0001 mW to the idle window. Their five clock gates hang behind the unit gates, and their 33 buffers
and 138 flops switch only in reset and shift. The idle figure grew by 0.090 mW (0.094 mW in the breakdown), of which
0.077 mW is in the two clock trees above the first gates. These trees have the same sinks in both runs (52 on clk,
340 on pclk) but 18 more buffers each, and the mean clock arrival at the flops rose from 403.5 to 413.2 ps (SS).
pclk carries no spare cell, so this growth is the tree builder's answer to the new placement, not a load of the
spares. The rest is leakage in the units.

For the derivative's flow
-------------------------

Every proposal below leaves release 1.4's layers as they are at its default.

.. list-table:: Changes that the causes support
   :header-rows: 1
   :widths: 22 30 48

   * - Change
     - Derivative's value
     - Expected effect and evidence
   * - hold_buffer_count in the derivative's settings
     - 1,500 (the base keeps 1,350)
     - The budget then holds run r48's 947 cells, the 181 cells of the spare hops and about 150 cells for a 5 ps
       shift of the west registers' arrival (27 cells a picosecond). Run r49 used 1,302 of 1,350. The 150 more
       BUFx2 add 11 µm² to the floorplan's count.
   * - A report of the west registers' mean clock arrival against the mean of all registers, written by the clock
       tree stage
     - on in both flows (a report file only)
     - The stage's DEF is unchanged. The offset prices about 27 hold cells a picosecond, and it moved by 5.4 ps
       between runs r48 and r49 with no change to the west ports.
   * - An option of the power breakdown that charges a buffer or inverter with loads in several units to the
       register that drives it
     - reported beside the present figure
     - u_tree reads 0.033 mW instead of 0.058 mW and u_encode 0.038 mW instead of 0.055 mW on run r49. The present
       rule's margin of 0.002 mW is decided by which unit takes a shared inverter.
   * - A setting for the spare flops' chain order (present order the default, or the spare flops of one region
       gate in a row)
     - present order
     - Grouping would save most of the 181 cells but would add about 1.8 mm of scan wire (a hop of about 15 µm
       between groups), and a spare flop that a fix uses would drive that wire. It is not justified while the hold
       budget has room, and the derivative's chains are to be built as the base's.

No setting is proposed for SLVT or for the idle window. Their changes appear before the spares stage or in the pclk
tree, which carries no spare cell.

Not checked
-----------

No layout was built that separates the spares from the changed netlist, for example 051fe4a without the spares
stage. So the west registers' later arrival, the extra root buffers and the register-to-register ends are laid to
the tree builder on a changed placement, but not proved to be free of the spares. The clock arrivals were read at
SS on the routed layouts, and the hold figures at FF come from the stages' own reports. Nothing was run at 1.2 GHz.
None of the proposed changes was built or tried, and their effects are estimates from run r49's layout. The scan wire
lengths are Manhattan distances between cell origins. The power breakdown's cell total differs from the power
check's by 0.030 mW on run r48 and by 0.003 mW on run r49. The unit figures are the breakdown's, as in the unit
power check.
